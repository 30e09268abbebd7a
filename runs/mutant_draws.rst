Mutant draws of the released logic
==================================

Sign-off's own draw of mutants (``signoff run signoff/qiu.toml --only
mutants``) is caught in full, but the draws of ``--seed 2`` and ``--seed 3``
left mutants alive in the released RTL. The RTL and the testbench were
frozen at release 1.3, so the answer was new case programs, written from the
specification and run by the released testbench. This record gives the survivors, the cases that
now catch them, the counts before and after, and the reasons for the four
that no case program can reach.

Each draw was run on its own, with four cores and its own output folder, on
the commit before the cases (before) and on the commit that adds their run
to ``design.json`` (after).

Survivors
---------

A mutant changes one bit, so a mutant in a per-qubit or per-slot expression
touches one qubit or one issue slot. The qubit is named where it matters.

===== ==== ================================================= ===================================
draw  no.  change                                            caught after by
===== ==== ================================================= ===================================
2     5    a store does not read rs1 at issue (younger       ``pair_hazards``: store whose base
           slot), so it pairs with the qfbr that writes its  is the qfbr of its own pair, and
           base and skips the load-use stall                 one a cycle after a load
2     14   ``u_ahb.u_acknowledge_sync.sync_out`` has no      open, equal at the ports (A below)
           reset
2     16   queue 6 near-full flag: ``occupancy_next[2]``     ``readout_fill``
           stuck at 1, so issue holds at 249 to 251 entries
2     21   no forward from a qfbr in EX                      ``pair_hazards``
2     26   ``u_exec.read_quantum_valid`` has no reset        open, equal at the ports (B below)
2     30   pending flag of qubit 17 cleared one cycle after  ``predicate_order``
           the measure sets it
2     102  a qfbr to x0 counts as a register write and is    ``pair_hazards``
           forwarded
2     109  stamp compare of qubit 11 stuck at 1, so its      ``predicate_order``
           predicate flag rises one cycle after the measure
           leaves EX
3     3    a load older in its pair is not seen to write     ``pair_hazards``
           its rd, so a qcwr or qwaitr that reads it pairs
           with it
3     6    ``START`` and ``ABORT`` arm the stored stamp of   ``predicate_restart``
           qubit 13 instead of clearing it
3     11   ``u_ahb.u_core_reset_sync.first_stage`` stuck at  ``reset_core`` run since release
           1                                                 1.4 (C below)
3     15   ``u_host.u_request_sync.sync_out`` has no reset   ``reset_fabric`` run since release
                                                             1.4 (D below)
3     17   ``bgeu`` never taken                              ``pair_hazards``
3     20   qcwr mask bit 6 (queue 7) lost                    ``pair_hazards``
3     109  qcwr not held on a nearly full queue (older       ``queue_hold``
           slot)
===== ==== ================================================= ===================================

Each new case was first run with the testbench binary that sign-off built
for each draw, once with no mutant and once with each survivor on
(``+signoff_mutant=N``). The run without a mutant passed, and each of the
eleven mutants marked above failed it, for example::

    seed 2, 16: ERROR readout_fill: data word 0: read 00000010 from 00004000 with  OKAY, expected 00000000
    seed 2, 30: ERROR predicate_order: data word 41: read 00000000 from 000040a4 with  OKAY, expected 00000002
    seed 2, 109: ERROR queue 4 codeword 4b with stamp 1092 did not play
    seed 3, 6: ERROR queue 2 codeword 4d with stamp 1862 did not play
    seed 3, 109: ERROR queue 3 codeword 04 with stamp 805 did not play

The cases
---------

The cases are written by ``tests/gen_cases.py`` and checked against the
reference model like the others. ``design.json`` and ``design_metal.json``
run them, in this order, as the testbench run
``+cases=pair_hazards,queue_hold,readout_fill,predicate_order,predicate_restart``,
which takes about one second in Verilator.

===================== ================================================================
case                  what it checks
===================== ================================================================
``pair_hazards``      A store follows the load of its base by one cycle, once older
                      and once younger in its pair, and another pairs with the qfbr
                      that writes its base. Loads pair with the qcwr and qwaitr that
                      read them. An add and a qcwr (codeword and mask) read qfbr
                      results in the next cycle, and readers of x0 follow a qfbr to
                      x0. A qcwr selects queue 7, and ``bgeu`` is taken on greater
                      and equal and not taken on less
``queue_hold``        300 qcwr into queue 3 stamped 800 cycles ahead, older and
                      younger in their pairs. Issue must hold at four free entries
                      until the queue plays, or entries are lost. Since release
                      1.4.1, 600 stamped two cycles apart from 1,600 cycles ahead
``readout_fill``      queue 6 filled to 251 entries stamped 1,900 cycles ahead, the
                      last three a few cycles apart. Issue must not hold, so the qfbr
                      behind them reads qubit 12 before its second readout changes it
``predicate_order``   every qubit measured twice with opposite results, read out 16
                      cycles apart and read back one at a time, so that each qfbr
                      waits for its own result. Then an entry on each qubit, due
                      after the group's next measure has left EX but before its
                      stamp, must play on the old result bit
``predicate_restart`` runs right after ``predicate_order``, which leaves every result
                      bit at 0 and the stored stamps 584, 1,196 and 1,808. An entry
                      on each qubit stamped after them must play
===================== ================================================================

``predicate_restart`` needs cleared result bits at ``START``, which a core
reset or ``predicate_order`` gives. The generator checks it against the model
from cleared result bits and random registers, where other cases are also
checked from random result bits.

The run passed sign-off's bench check (``--only design,bench,coverage``,
with lines and branches still at 100%), the four-state simulator on the
base with seeds 1 to 3 and on the metal bench (``make metal-bench``), and
``make ci THREADS=4``, whose six steps all passed, the metal revisions'
bench with the new run included (12 runs, 30 of 30 and 20 of 20 mutants).

Counts
------

The bars are 26 of 30 for the draw over all modules and 14 of 20 for control
logic. Before the cases, both other draws failed the first bar (80%). After
them every draw passes both, and each of the eleven mutants was caught by
the new run::

    seed 2: PASS  mutants      2 of 2 items passed, 278 s
            note: survivor 14 (all): rtl/qiu_sync.sv:14: u_ahb.u_acknowledge_sync.sync_out is never reset
            note: survivor 26 (all): rtl/qiu_exec.sv:508: u_exec.read_quantum_valid is never reset
    seed 3: PASS  mutants      2 of 2 items passed, 248 s
            note: survivor 11 (all): rtl/qiu_reset_sync.sv:14: u_ahb.u_core_reset_sync.first_stage stuck at 1
            note: survivor 15 (all): rtl/qiu_sync.sv:14: u_host.u_request_sync.sync_out is never reset

================= ================ ================ ================ ================
draw              all, before      control, before  all, after       control, after
================= ================ ================ ================ ================
default           30 of 30         20 of 20         30 of 30         20 of 20
``--seed 2``      24 of 30         18 of 20         28 of 30         20 of 20
``--seed 3``      24 of 30         19 of 20         28 of 30         20 of 20
================= ================ ================ ================ ================

Reasons for the survivors
-------------------------

A. ``u_ahb.u_acknowledge_sync.sync_out`` without a reset (seed 2, 14). Its
reset is ``core_ready``, the core reset as seen on ``hclk``. Without it, the
flop (``acknowledge``) keeps its value from the fall of ``core_ready`` to the
next ``hclk`` edge, where it loads the first stage, which ``core_ready``
holds at 0. ``core_ready`` is still low at that edge, because the reset
synchronizer's second stage rises only at the second edge after the release.
In that window ``acknowledge`` is read by ``launch_ready``, which counts only
in ``STATE_IDLE`` through ``accept`` (which needs ``core_ready``) and in
``STATE_DATA`` and ``STATE_LAUNCH`` after the test of ``!core_ready``; by
the ``STATE_WAIT`` branch, which also comes after that test; and by
``rdata_load``, which is ANDed with ``core_ready``. ``bridge_request`` is held
in reset by ``request_rst_n``. So every register that ``acknowledge`` feeds
loads the same value as in the design, and from that edge on the two flops
are equal. With ``scan_mode`` at 0 the mutant changes no port.

B. ``u_exec.read_quantum_valid`` without a reset (seed 2, 26). The core's
reset ``core_rst_n`` falls with ``rst_n`` and rises at the second ``clk``
edge after ``rst_n`` rises, so every core reset spans at least one ``clk``
edge. At that edge the flop loads ``issue_quantum && !redirect &&
!core_abort``, and ``issue_quantum`` needs ``core_running``, which the same
reset holds at 0. From there on the flop equals the design's. Before that
edge it can be 1, and it then drives the next values of ``exec_quantum_valid``
and ``pipe_empty`` (both held in reset), ``meas_in_flight`` and
``wait_in_flight`` (read only by issue, which issues nothing without
``core_running``), and the clock gate of the EX quantum registers
(``exec_quantum_insn``, ``exec_quantum_younger``, ``exec_quantum_rs1``,
``exec_quantum_rs2`` and the forward flags), which have no reset. Those may
load other values, but every reader of them is qualified by
``exec_quantum_valid``: ``q_commit``, the forward hit, the MEM quantum
clock gate, ``meas_in_flight`` and ``wait_in_flight``, and in the timestamp
unit and feedback file every register that takes ``q_insn`` or the quantum
operands loads only under ``q_commit``. ``exec_quantum_valid`` rises again
only after a new instruction has reloaded them. No port differs.

C. ``u_ahb.u_core_reset_sync.first_stage`` stuck at 1 (seed 3, 11). While
``core_rst_n`` is low the second stage is held at 0, so ``core_ready`` is low
as in the design. After the release it rises at the first ``hclk`` edge
instead of the second. In that one ``hclk`` cycle ``accept`` can be true, so
a transfer whose address phase ends at the second ``hclk`` edge after
``core_rst_n`` rises is done, where the interface requires ERROR until the
release has crossed (two ``clk`` edges, then two ``hclk`` edges). The mutant
is therefore seen at the host port, but only by a transfer in that cycle
after a core reset. A case program runs in the core after ``START`` and can
neither assert ``rst_n`` nor place a host transfer. The testbench's
``reset_core`` run expects ERROR at the first ``hclk`` edge after ``rst_n``
rises and then retries until OKAY, failing only an ERROR after the crossing,
so an OKAY one edge early passed. This was a gap of the testbench, which the
``reset_core`` run of release 1.4 closes: it places a transfer at the second
and at the third ``hclk`` edge after the core's release, and the mutant fails
it with ``ERROR write whose address phase ends at hclk edge 2 after the
core's release (rst_n up 0.4 ns after an hclk edge) ended with OKAY``.

D. ``u_host.u_request_sync.sync_out`` without a reset (seed 3, 15). Its reset
is ``rst_n & fabric_ready``, where ``fabric_ready`` is the fabric reset as
seen on ``clk``. In a core reset the host state machine is reset with it, so
the flop, which loads 0 from its first stage at the next ``clk`` edge, changes
nothing. In a fabric reset the design drops ``request_seen`` at once, while
the mutant keeps it to the next ``clk`` edge. When that edge is the one at
which the core takes the request (the third ``clk`` edge after the request
edge), the mutant copies the request and does the access, where the
interface says that an access is never done when ``hresetn`` falls before
the core has taken it. A cut read has no effect, but a cut write lands, so
the mutant is seen at the ports, and only through ``hresetn`` falling in the
one ``clk`` cycle before the take edge of a write. The same one-cycle delay
can keep ``bridge_acknowledge`` high one ``clk`` cycle longer when the reset
comes during the acknowledge, which can move the next request by one
``hclk`` edge. Every difference starts with a fabric reset. Case programs
cannot drive ``hresetn`` or the host port. The ``reset_fabric`` run cuts
reads at 120 points, and cuts a write only after the core has taken it. The
metal revisions' testbench sweeps a fabric reset across a ``CW_MASK`` write,
and its ``--seed 3`` draw, which puts this same mutant into the patched
copy, has it caught by the ``mask`` run, so the mutant is reachable at the
ports and the gap was one of the testbench. The ``reset_fabric`` run of
release 1.4 cuts writes after each of the first four ``clk`` edges after the
request edge, and the mutant fails it with ``ERROR data word after hresetn
fell 1.5 ns after clk edge 2 of its write's request: read 0b0b0034 from
000040d0 with OKAY, expected 0a0a0034``.

Release 1.4 testbench
---------------------

The testbench of release 1.4 adds the two reset edges above and the depth
case, which took the place of ``timeline_waits`` in the ``timeline`` run. The
draws were run again on the base with it, each on its own with four cores.
The draw of ``--seed 3`` then caught C and D, but drew mutant 31 in place of
mutant 13, which is set aside by rule (write enable of queue 6's SRAM stuck
at the pin while the SRAM is idle)::

    note: survivor 31 (all): rtl/qiu_queue.sv:60: g_queue[6].u_queue.predicate_copy[15] inverted

Queue 7's head keeps its own copy of the predicate flags, and no case had an
entry on queue 7 predicated on qubit 15, so the inverted bit could not show.
``predicate_restart`` now sends its entry for each qubit to all seven queues
(168 codewords instead of 24), which catches it. The counts below are those
of the final testbench, with the earlier figures for comparison.

================= ================ ================ ================ ================
draw              all, 1.3         control, 1.3     all, 1.4         control, 1.4
================= ================ ================ ================ ================
default           30 of 30         20 of 20         30 of 30         20 of 20
default,          not run          not run          30 of 30         20 of 20
``qiu_q512``
``--seed 2``      28 of 30         20 of 20         28 of 30         20 of 20
``--seed 3``      28 of 30         20 of 20         30 of 30         20 of 20
================= ================ ================ ================ ================

The survivors of the base's draws are now A and B alone (mutant 25 of the
``--seed 2`` draw is B, numbered 26 before). Both seeded draws were run
again once the depth case had its codeword for empty queues 2 and 3, with
the same counts and survivors (270 s and 200 s)::

    seed 2: PASS  mutants      2 of 2 items passed, 249 s
            note: survivor 14 (all): rtl/qiu_sync.sv:14: u_ahb.u_acknowledge_sync.sync_out is never reset
            note: survivor 25 (all): rtl/qiu_exec.sv:508: u_exec.read_quantum_valid is never reset
    seed 3: PASS  mutants      2 of 2 items passed, 202 s
            11,all,caught,test=reset_core,rtl/qiu_reset_sync.sv:14: u_ahb.u_core_reset_sync.first_stage stuck at 1
            15,all,caught,test=reset_fabric,rtl/qiu_sync.sv:14: u_host.u_request_sync.sync_out is never reset
            31,all,caught,"cases=pair_hazards,queue_hold,readout_fill,predicate_order,predicate_restart", ... predicate_copy[15] inverted

Not run
-------

Only the drawn mutants were run against the cases. The slots and qubits
that no draw picked are covered by the same programs (both issue slots in
``pair_hazards`` and ``queue_hold``, every qubit in ``predicate_order`` and
``predicate_restart``), but no mutant was run on them. The gate-level runs
of the new run (sign-off's ``gatesim``) need the netlists and were not run;
they run in ``make signoff``. For release 1.4 every run passed on the
synthesized netlists of both depths, from the three random starts and from
all ones, but the final netlists were not built and not run. The draws of
``--seed 2`` and ``--seed 3`` were not run on ``qiu_q512``.

The metal revisions' draws were run once after the cases. ``--seed 2``
caught 28 of 30 and 20 of 20 (survivors A and B), ``--seed 3`` 29 of 30 and
20 of 20 (survivor C), with D caught by the ``mask`` run. With the release
1.4 testbench only the default draw of ``qiu_metal`` was run (``make
metal-function``), which caught 30 of 30 and 20 of 20.

Draws on the derivative
-----------------------

The 512-entry derivative ``qiu_q512`` differs from the base in its queue
pointers, occupancy counts and nearly-full compares, and in the SRAM that
holds each queue. Both seeded draws were run on it, each on its own with
three or four cores (``signoff run signoff/qiu_q512.toml --only mutants
--seed N``), first with the release 1.4 testbench and then with the
testbench of release 1.4.1. The draws differ from the base's, because the
derivative's RTL gives other candidates. The base's draws were run again
with the release 1.4.1 testbench and gave the counts of release 1.4.

================= ================ ================ ================ ================
draw              all, 1.4         control, 1.4     all, 1.4.1       control, 1.4.1
================= ================ ================ ================ ================
``--seed 2``      27 of 30         20 of 20         27 of 30         20 of 20
``--seed 3``      30 of 30         19 of 20         30 of 30         20 of 20
================= ================ ================ ================ ================

::

    seed 3 (1.4): survivor 110 (control): rtl/qiu_issue.sv:81: 'funct3 == QOP_CWR' stuck at 0
                  in 'quantum[k] && funct3 == QOP_CWR', in the logic of u_issue.hold
    seed 3 (1.4.1): 110,control,caught,"cases=pair_hazards,queue_hold,readout_fill,predicate_order,predicate_restart"
    seed 2 (both): survivor 0 (all): rtl/qiu_queue_ram.sv:20: g_queue[0].u_queue.g_slot[0].u_slot_gate.clk
                   inverted at pin A_CLK of g_queue[6].u_queue.u_ram.u_macro
                   survivor 14 (all): rtl/qiu_sync.sv:14: u_ahb.u_acknowledge_sync.sync_out is never reset
                   survivor 25 (all): rtl/qiu_exec.sv:508: u_exec.read_quantum_valid is never reset

Mutant 110 of ``--seed 3`` makes issue ignore the nearly-full hold for
``qcwr``. ``queue_hold`` sent 300 ``qcwr`` into queue 3, which fills a
256-entry queue but not a 512-entry one, so the derivative never reached its
hold. It now sends 600, stamped two cycles apart from 1,600 cycles ahead, so
that issue holds at either depth until the queue starts to play and then
issues one ``qcwr`` for each entry played. The mutant then loses entries and
fails the run of the cases. The case takes about 2,100 cycles more.

Mutants 14 and 25 of ``--seed 2`` are A and B above. Mutant 0 is E below.

E. The write clock of queue 7's SRAM inverted (``--seed 2``, 0). Port A of
each queue SRAM only writes, and port B only reads. With the clock inverted,
port A takes the write of cycle k at the falling edge inside cycle k instead
of the rising edge that ends it. ``write_enable``, ``write_address`` and
``write_data`` come from registers and the timestamp unit, which change
only at rising edges, so the same word lands at the same address half a
cycle earlier. The queue reads its SRAM only while the write pointer differs
from the read pointer, and the read address is the read pointer, so a read
never addresses the word written in the same cycle. The two pointers' low
bits could be equal only with DEPTH words in the SRAM, which the queue never
holds, because it peaks at DEPTH entries and the head slots take entries
from the SRAM as soon as it holds any. A word is first
read in the cycle after its write pointer has moved past it, when both
writes have landed. A reset or a queue clear that comes between the two
edges can leave the early write in the SRAM, but it also resets both
pointers, and the word is written again before it is read. No port
differs. The same mutant was not drawn on the base.

Not run: the derivative's gate-level runs of the new cases ran in the
release 1.4.1 sign-off, not in these draws. The metal revisions' seeded
draws were not run again.
