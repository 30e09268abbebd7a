Timed-issue quantum instruction unit
====================================

The timed-issue quantum instruction unit (``qiu``) runs RV32I programs that
also issue timed quantum operations for a 24-qubit control processor. Each
cycle it can issue one classical and one quantum instruction. Quantum
instructions put codewords, stamped with the cycle at which they must play,
into timing queues. Each queue drives one codeword port to the DAC interface
when the timeline reaches the stamp. Measurement results come back from the
readout discriminator into a feedback register file. The program can read them
into a register, and queued codewords can be predicated on them.

The unit is one flat block in IHP SG13G2. The core clock ``clk`` runs at
115 MHz (8.695 ns). The AHB-Lite host port runs on the fabric clock ``hclk``
at 50 MHz, asynchronous to ``clk``. The block is delivered in a base revision
and an I/O ECO revision. Each of them also comes as a metal revision
(``qiu_metal`` and ``qiu_eco_metal``), which adds the codeword port mask
described under `Codeword port mask`_ and otherwise behaves as the revision
it is made from.

The dual-issue instruction buffer follows the approach of S. I. Aryashev,
M. E. Barskikh and K. S. Bychkov, *Methods of increasing the performance of a
superscalar RISC processor* (section "Instruction buffer"), cut down to one
classical and one quantum slot.

Parameters
----------

=============== ===== =============================================
name            value meaning
=============== ===== =============================================
``NUM_QUEUES``  7     timing queues and codeword ports; 6 or 7 only
``QUEUE_DEPTH`` 256   entries of each timing queue; 512 in the
                      derivative ``qiu_q512``
=============== ===== =============================================

The unit is built with seven queues, the most that the plan allows, because
the planned size is about 31,000 cells and six queues gave about 20,000 at
the first synthesis against about 21,450 with seven. Bit 6 of a queue mask
selects queue 7. With six queues, bit 6 is ignored.

The queue depth is set by one define in ``rtl/qiu_config.svh``: each queue
holds 256 entries unless the design file defines ``QIU_QUEUE_DEPTH_512``, as
``design_q512.json`` does for the derivative (see `512-entry queue
derivative`_). Synthesis, simulation, coverage, mutants and equivalence all
read the define from the design file, and no tool sets a parameter.

Programming model
-----------------

State
~~~~~

================= ======= ====================================================
state             width   notes
================= ======= ====================================================
``x1`` to ``x31`` 32 bits integer registers, ``x0`` reads 0
PC                32 bits bits [12:2] address the instruction memory
timeline          32 bits counts every cycle while the unit is active
timing point (TP) 32 bits the stamp of the next codeword, moved by the program
result bits       24 bits last measurement result of each qubit
pending flags     24 bits set by a measure, cleared by its result (interlock)
predicate flags   24 bits set at a measure's stamp, cleared by its result
================= ======= ====================================================

Memories
~~~~~~~~

The instruction memory holds 2,048 instructions (8 KB) in two 512 x 64 SRAMs.
One 128-bit line holds four instructions: words 0 and 1 of a line are in the
first SRAM and words 2 and 3 in the second. PC bits [12:4] select the line and
bits [3:2] the word. PC bits [31:13] are ignored, so the program space wraps.

The data memory is 1 KB (256 x 32). Loads and stores use address bits [9:0]
and ignore the rest. A word access ignores address bits [1:0], a halfword
access ignores bit [0]. Byte and halfword stores write only their bytes.

Instruction set
~~~~~~~~~~~~~~~

All of RV32I is supported, with these exceptions:

* ``FENCE`` and ``FENCE.I`` do nothing.
* ``ECALL`` and ``EBREAK`` end the program: the unit halts (see
  `Run control`_) after every older instruction has completed.
* Any other opcode or variant, including the SYSTEM CSR instructions, is
  illegal. Decoding is strict: a wrong ``funct7`` or ``funct3`` variant, and
  any SYSTEM word other than the exact ``ECALL`` and ``EBREAK`` encodings, is
  illegal. The unit halts as for ``EBREAK`` and
  sets the ``ILLEGAL`` sticky flag. The illegal instruction has no effect.

There is no delay slot, no branch prediction and no exception or interrupt.
Branch and jump targets ignore address bits [1:0].

Quantum instructions
~~~~~~~~~~~~~~~~~~~~

Quantum instructions use the custom-0 opcode (``inst[6:0]`` = ``0001011``).
``funct3`` (``inst[14:12]``) selects the operation. Fields that a format does
not use must be 0, and are ignored.

========== ====== ========================== =============================================
mnemonic   funct3 fields                     effect
========== ====== ========================== =============================================
``qwait``  000    interval = ``inst[31:15]`` TP = TP + interval
``qcw``    001    cw, mask, pre              TP = TP + pre, then one entry with stamp TP
                                             into each queue that mask selects
``qpcw1``  010    cw, mask, pre, qubit       as ``qcw``, played only if result bit
                                             ``qubit`` is 1 at the stamp
``qpcw0``  011    cw, mask, pre, qubit       as ``qcw``, played only if result bit
                                             ``qubit`` is 0 at the stamp
``qmeas``  100    qmask, group, pre          TP = TP + pre, then the named qubits are
                                             measured with stamp TP
``qfbr``   101    qmask, group, rd           rd = named result bits (see below)
``qwaitr`` 110    rs1                        TP = TP + rs1[16:0]
``qcwr``   111    rs1, rs2, pre2             TP = TP + pre2, then one unconditional entry
                                             with codeword rs1[7:0] and stamp TP into each
                                             queue that rs2[6:0] selects
========== ====== ========================== =============================================

======== =============== ==============================================
field    bits            meaning
======== =============== ==============================================
interval ``inst[31:15]`` 0 to 131,071 cycles
cw       ``inst[31:24]`` codeword sent to the DAC interface
mask     ``inst[23:17]`` bit n-1 selects queue n; bits above NUM_QUEUES
                         are ignored
pre      ``inst[16:15]`` pre-interval, 0 to 3 cycles
qubit    ``inst[11:7]``  qubit 0 to 23; 24 to 31 make the entry
                         unconditional
qmask    ``inst[31:24]`` bit i names qubit 8 x group + i
group    ``inst[18:17]`` 0 to 2; group 3 names no qubit
rd       ``inst[11:7]``  destination register of ``qfbr``
rs1      ``inst[19:15]`` source register of ``qwaitr`` and ``qcwr``
rs2      ``inst[24:20]`` source register of ``qcwr``
pre2     ``inst[26:25]`` pre-interval of ``qcwr``, 0 to 3 cycles
======== =============== ==============================================

``qwaitr`` and ``qcwr`` let a program compute an interval, a codeword or a
queue mask at run time. They read their registers in RD through the quantum
slot's two read ports, with the same bypass as classical instructions.

``qfbr`` writes ``rd`` with zeros above bit 7, and in bit i the result bit of
qubit 8 x group + i where qmask bit i is 1, else 0. The result bits are taken
as they stand in the cycle the ``qfbr`` leaves EX. Its write happens in WB
like a classical one, and is bypassed like one.

A ``qcw`` with pre 1 every cycle moves TP at the pace of the timeline, so that
each queue can play a codeword every cycle. ``qwait`` covers longer
intervals. A codeword with an empty mask writes no entry but still moves TP.

Pipeline
--------

The stages are F1 (next line address to the instruction SRAMs), F2 (SRAM read
into the line buffer), IS (issue decision), RD (register read and bypass), EX
(ALU, branch, address), MEM (data SRAM read, load alignment) and WB. Both
slots go through RD, EX, MEM and WB in step.

Issue
~~~~~

IS looks at the instruction at PC and the next one, when both are in the line
buffer. In one cycle it issues:

* both, when one is classical and the other quantum, in either order, and
  neither waits for the other;
* otherwise the older one alone.

The younger instruction issues alone in a later cycle when the pair straddles
a line end (PC bits [3:2] = 3), when both are classical or both quantum, or
when it reads a register other than ``x0`` that the older instruction of the
pair writes. When both instructions of a pair write the same
register, the younger value is the one that remains.

IS stalls an instruction while:

* an operand is a register other than ``x0`` that a load in RD or EX writes
  (a load's value reaches the consumer two cycles after the load issued);
* it is a ``qmeas`` or ``qfbr`` and one of its qubits is pending, or is named
  by a ``qmeas`` between IS and the end of EX;
* it is a quantum instruction that can move TP (``qwait``, a codeword or
  ``qmeas``), and either TP leads the timeline by 131,040
  (2\ :sup:`17` - 32) cycles or more, or a ``qwait`` is between IS and the
  end of EX (run-ahead limit);
* it is a ``qcw``, ``qpcw0`` or ``qpcw1`` and a queue that it selects is
  nearly full, or it is a ``qcwr`` and any queue is nearly full (see `Queue
  fill`_).

``qwaitr`` counts as a ``qwait`` for the run-ahead limit. An ending
instruction (``ECALL``, ``EBREAK`` or an illegal word) waits at IS while a
branch or jump is in RD or EX, then stops issue without issuing. If it is the
younger of a pair, the older issues alone. A host ``HALT`` stops issue in the
cycle it arrives. A ``HALT`` in the cycle in which an ending instruction would
stop issue wins: the ending instruction has no effect and sets no
``ILLEGAL``.

An instruction issued in cycle i is in RD in i+1, EX in i+2, MEM in i+3 and
WB in i+4, and a quantum instruction takes effect at the end of i+2. Branches
and jumps resolve in EX. A taken branch or jump flushes every younger
instruction in both slots, including the younger instruction of its own
pair, and costs four cycles. A branch that is not taken costs nothing. A quantum instruction changes nothing
outside its slot (TP, queues, flags, registers) until it leaves EX, so a
flushed quantum instruction has no effect.

Throughput
~~~~~~~~~~

An aligned stream of classical and quantum instructions in alternate order,
with no stalls, issues two instructions a cycle. Loops pay four cycles
for the taken branch, so a loop body needs 72 instructions to keep 1.8
instructions a cycle (72 / (36 + 4)). The host takes the data memory only in
a cycle with no load or store in EX.

Timeline and stamps
-------------------

The timeline is 0 in the first cycle after a start and counts every cycle
while the unit is active (running or draining). The first instruction issues
in the cycle whose timeline is 2. TP is 0 after a start. Each
quantum instruction updates TP when it leaves EX. The stamp of an entry is the
TP value after the instruction's pre-interval. Queue entries keep the low
18 bits of the stamp.

Because TP is moved only by the program, the program must keep it ahead of
the timeline. A program normally begins with a ``qwait`` of some tens of
cycles. When a codeword instruction is in EX, the timestamp unit compares the
full stamp with the timeline of that cycle:

* lead of 4 cycles or more: the entry is written with its stamp;
* less than 4 cycles: the entry is written as late, with the stamp
  (timeline - 1) mod 2\ :sup:`18`, so that the queue head drops and counts it
  (see `Queue heads`_).

The run-ahead limit keeps every stored stamp less than 2\ :sup:`17` cycles
ahead of the timeline: when an instruction issues, TP leads by less than
131,040, and at most two instructions between IS and the end of EX can add
their pre-intervals (3 each) before it adds its own. A head therefore reads an entry as

* due, when its stamp equals the low 18 bits of the timeline;
* late, when (timeline - stamp) mod 2\ :sup:`18` lies between 1 and
  2\ :sup:`17` - 1;
* future, otherwise.

Timeline and TP differences are computed modulo 2\ :sup:`32`. TP must never
fall behind the timeline by 2\ :sup:`31` cycles (18.7 s).

Timing queues
-------------

Queue n (1 to NUM_QUEUES) drives codeword port n. Each queue is a FIFO of
32-bit entries in a two-port SRAM, with a four-entry head in flip-flops that
port B fills ahead of the compare. A queue holds ``QUEUE_DEPTH`` entries in
all (see `Queue fill`_).
Into an empty queue an entry goes straight to the head, one cycle after it
leaves EX. Four head entries are needed so that a burst of one codeword a
cycle, at the least lead of 4 cycles, plays at one a cycle while later
entries come back from the SRAM, which takes four cycles.

======== ======= =============================================
field    bits    meaning
======== ======= =============================================
stamp    [31:14] low 18 bits of the stamp
codeword [13:6]  codeword
polarity [5]     1: play if the result bit is 1; 0: if it is 0
qubit    [4:0]   qubit 0 to 23; 24 to 31: unconditional
======== ======= =============================================

``qcw`` writes polarity 1 and qubit 31. Each queue accepts one entry and
plays one codeword a cycle. Drops in several queues in one cycle all count.

A queue takes one entry for each stamp. A codeword with pre-interval 0 is not
written into a queue that already holds an entry with the same TP, written
since TP last moved, whether played yet or not. It is dropped and counted as
late (``LATE`` set, late count + 1) in the cycle in which it would have been
on the write bus, and never reaches the head. The stamps in each queue
therefore rise from one entry to the next.

Queue fill
~~~~~~~~~~

Each queue counts its entries from the cycle after an entry is on its write
bus until the entry plays or is dropped, and IS reads that count, registered,
in the cycle it issues. A queue is nearly full when the count is more than
``QUEUE_DEPTH`` - 4, and IS then holds every codeword instruction for it. A
codeword issued in cycle i is on the write bus in i+3 and counts from i+4, so
up to three writes are in flight behind IS and not yet counted. The last
codeword that issues therefore finds a count of ``QUEUE_DEPTH`` - 4 and three
writes in flight, and the queue peaks at exactly ``QUEUE_DEPTH`` entries
(256, or 512 in ``qiu_q512``). It never holds more. Issue resumes in the
first cycle in which the count that IS reads is ``QUEUE_DEPTH`` - 4 again,
as entries play.

================================= ============ ============
figure                            256 entries  512 entries
================================= ============ ============
count at which IS stalls          253 or more  509 or more
writes in flight behind IS        at most 3    at most 3
peak entries in the queue         256          512
SRAM address and pointer bits     8 and 9      9 and 10
count bits                        9            10
================================= ============ ============

A register stage added between EX and the write bus would add a write in
flight, and the stall count would then have to fall by one to keep the peak
at ``QUEUE_DEPTH``.

Queue heads
~~~~~~~~~~~

In each cycle the head entry of each queue is judged against the timeline:

================================ ========================================
head entry                       outcome
================================ ========================================
future                           waits
late                             dropped, ``LATE`` set, late count + 1
due, unconditional               played
due, predicate flag of qubit set dropped, ``PRED_PENDING`` set, count + 1
due, predicate holds             played
due, predicate fails             dropped silently
================================ ========================================

A played codeword appears on ``cw_codeword`` with ``cw_trigger`` high for
exactly one cycle, in the cycle after the one whose timeline equals the
stamp. ``cw_codeword`` keeps the last played codeword between triggers.

The head judges one entry a cycle, and a drop delays no entry that was
written with a lead of 4 cycles or more: such an entry is judged in the cycle
of its stamp, whatever was dropped ahead of it. Every entry ahead of it has a
lower stamp, so between two entries written in time there are fewer late
entries than cycles between their stamps, and each late entry takes one
cycle at the head.

Codeword port mask
~~~~~~~~~~~~~~~~~~

The metal revisions add the register ``CW_MASK``, with which you can mute a
codeword port without changing the program, for example while its DAC
channel is calibrated. Bit n-1 mutes port n. A muted port holds its
``cw_trigger`` low for every codeword that plays, predicated or not, and
nothing else changes: its queue plays, drops and counts its entries as
before, ``cw_codeword`` is loaded with every codeword that plays, and the
timeline, the counts, the sticky flags and the end of draining are the same
as without the mask. This holds with every port muted as well. The one
exception is a readout that a muted port would start (see `Muted readout`_).

A new value applies to the triggers registered from the first ``clk`` edge
after the one at which the core does the write. The trigger registered at
that edge still follows the old value. So, if the write is done at the edge
that ends the cycle whose timeline is w, an entry with stamp w follows the
old value and an entry with stamp w+1 the new one. *Interface of the
quantum instruction unit* gives the edge at which the core does a register
write.

The core reset clears ``CW_MASK``. A fabric reset alone, ``START``, ``HALT``,
``ABORT``, the end of a program (``ECALL``, ``EBREAK`` or an illegal
instruction) and the end of draining leave it as it is. Apart from the core
reset, only a host write to offset 0x28 changes it.

``qiu``, ``qiu_eco`` and ``qiu_140`` have no mask, and every codeword that
plays raises its trigger.

Muted readout
^^^^^^^^^^^^^

A muted port triggers nothing outside the unit. When its codeword would
start a readout at the discriminator, no readout happens and no result
comes back. In the testbench and the model, a codeword with bit 7 set on
port 6 measures qubit ``codeword[4:0]``. A qubit measured through a muted
readout therefore stays pending. Its pending flag is cleared only by a
result for the qubit at ``meas_valid``, by ``ABORT`` or by a core reset, and
until then the interlock treats the qubit as it treats any pending qubit.

=============================================== ===================================================
instruction after the muted readout             effect
=============================================== ===================================================
``qmeas`` or ``qfbr`` that names the qubit      issue stalls at it. Every older instruction issues
                                                and no younger one, the unit stays running and the
                                                timeline counts
``qpcw0`` or ``qpcw1`` on the qubit             issues. Its entry finds the predicate flag set and
                                                is dropped and counted as ``PRED_PENDING`` when its
                                                stamp is 2 or more cycles after the measure's
any other instruction                           issues as usual, including ``qmeas`` and ``qfbr``
                                                that name other qubits only
``ECALL``, ``EBREAK`` or an illegal word, with  the unit drains and never reaches idle
no ``qmeas`` or ``qfbr`` of the qubit before it
=============================================== ===================================================

``HALT`` stops issue, and the unit then stays draining, because draining
waits for the pending flag. Clearing the port's ``CW_MASK`` bit does not
help, because the readout codeword has already played and does not play
again. You must give ``ABORT`` or reset the core. ``ABORT`` clears the
pending flags and enters idle, and the next ``START`` runs as usual. To
avoid the stall, do not mute the readout port while a program that measures
through it runs.

Feedback
--------

Each qubit k has a result bit, a pending flag and a predicate flag.

* When a ``qmeas`` leaves EX, the pending flag of each named qubit is set. If
  its stamp has already been reached (timeline at or past the stamp), the
  predicate flag is set at once. Otherwise the stamp is stored, and the
  predicate flag is set in the cycle whose timeline equals the stamp.
* When ``meas_valid[k]`` is high, ``meas_result[k]`` becomes the result bit,
  both flags are cleared and a stored stamp is dropped.

A result for a qubit that is not pending updates its result bit. When a
``qmeas`` leaves EX in the same cycle that a result for one of its qubits is
written, the result bit takes the new result and the flags are set (the
measure wins). The interlock keeps a later ``qmeas`` of a qubit from issuing
until the earlier one's result has arrived, so a predicate always belongs to
the latest measure that has reached its stamp.

Feedback bound
~~~~~~~~~~~~~~

A result at the measurement port in cycle c (``meas_valid[k]`` high at the
clock edge that ends cycle c) is registered for cycle c+1, written into the
feedback file for c+2, copied to each queue head for c+3, and used by the
output register, which drives the trigger in c+4. So, for an entry
predicated on qubit k with stamp s (the timeline of cycle s is s):

* a result in cycle s-3 or earlier decides the entry, and a played codeword
  appears in cycle s+1, 4 cycles after the result;
* a result in cycle s-2 or later is too late for it: the entry finds its
  predicate flag set, and is dropped and counted as ``PRED_PENDING``. If the
  predicate flag had not been set (no measure reached its stamp), the entry
  uses the old result bit.

Heads see the feedback file as it stood one cycle earlier. A predicate flag
is set at the end of the cycle whose timeline equals the measure's stamp m, so
an entry with stamp s sees it when m is s-2 or earlier. A predicated entry
should therefore have a stamp at least 2 cycles after its measure's, and in
practice it follows the result by far more.

Run control
-----------

The unit is in one of three states, shown in ``STATUS``.

======== =================================================================
state    meaning
======== =================================================================
idle     after reset, after draining and after an abort; timeline stopped
running  fetching and issuing from PC
draining issue has stopped, the timeline counts, queues play their entries
======== =================================================================

* ``START`` (in idle only; ignored otherwise) clears the timeline, TP, the
  queues, the pending, predicate and stored-stamp state, the counts and the
  sticky flags, loads PC from ``START_PC`` and enters running. Registers,
  result bits and ``CW_MASK`` keep their values.
* ``HALT``, ``ECALL``, ``EBREAK`` or an illegal instruction stop issue.
  Instructions that issued before it complete, younger ones are discarded. The
  unit drains: the timeline keeps counting until every queue is empty and no
  qubit is pending, and then the unit is idle. ``HALT_PC`` holds the PC of the
  first instruction that was not issued. A qubit whose readout was muted
  keeps the unit draining until ``ABORT`` or a core reset (see `Muted
  readout`_).
* ``ABORT`` (any state) stops issue at once, discards the instructions in RD
  and EX (those in MEM and WB complete, so the register state stays precise),
  empties the queues, clears pending, predicate and stored-stamp state and
  enters idle. TP keeps its value until the next ``START``. A result that
  arrives later only updates its result bit. The timeline does not count in
  the ``ABORT`` cycle, and ``HALT_PC`` holds the PC at IS in that cycle,
  after the instructions that ``ABORT`` discarded.

The cycle of a ``START``, a ``HALT`` or an ``ABORT`` is the one that follows
the ``clk`` edge at which the core does the ``CTRL`` write (see *Interface of
the quantum instruction unit*). In the cycle of a ``START`` or an ``ABORT``
no entry plays or is counted, and after a ``START`` the timeline is 0 in the
next cycle.

Draining ends once issue has stopped, the pipeline is empty, every queue is
empty and no qubit is pending, for 4 cycles in a row. Issue counts as stopped
from the second cycle after the one in which it stops, and the pipeline is
empty when RD, EX, MEM and WB hold no instruction. A queue counts as empty
from the second cycle after the one in which its last entry is played or
dropped. An entry with stamp s plays in the cycle whose timeline is s,
whether its port is muted or not, so its queue counts as empty from cycle
s+2, which on a port that is not muted is the cycle after its trigger. A
qubit stops pending in cycle c+2 for a result at the port in cycle c. In
idle, ``TIMELINE`` reads one past the last draining cycle: s + 6 when the
drain ends on an entry with stamp s, and c + 6 when it ends on a result in
cycle c.

A queued codeword therefore plays even after the program has ended, and a
new program starts with empty queues and no pending qubit.

Host port
---------

The host loads programs, controls the unit and reads its results through the
AHB-Lite slave port. Its memory map, registers and transfer timing are given
in *Interface of the quantum instruction unit*.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB front end. Both are
active low and can be asserted at any time. ``rst_n`` reaches the core
through a two-flop synchronizer whose first stage falls at once with it. The
second stage, which resets the core, takes the fall at the next ``clk`` edge,
so that every core register and SRAM pin changes only at a ``clk`` edge. The
release also takes both stages, and the core leaves reset at the second
``clk`` edge after ``rst_n`` rises. ``hresetn`` resets the AHB front end
directly and at once, and its release must be synchronous to ``hclk``, as
AHB-Lite requires.

Each domain sees the other's reset through a synchronizer whose output
changes only at an edge of its own clock, so that no register that the other
reset does not clear sees it change between edges. As for the host port's
counts (*Interface of the quantum instruction unit*), the edges below hold
where each synchronizer takes a new level at its first edge. In silicon a
fall close to an edge can be taken one edge later.

Core reset alone
~~~~~~~~~~~~~~~~

* From the ``clk`` edge after ``rst_n`` falls, the core state is reset: idle,
  timeline and TP 0, queues empty, all flags, result bits, counts and sticky
  bits 0, ``START_PC`` and ``CW_MASK`` 0, registers ``x1`` to ``x31`` 0,
  ``cw_trigger`` and ``cw_codeword`` 0. Until that edge the core runs on, and
  the cycle that ends there completes, its SRAM accesses included. While
  ``clk`` is stopped the core keeps its state until ``clk`` runs again.
* Memory contents are kept. A write of the host or of the program that is in
  the cycle that ends at the core's reset edge is done, and no other word
  changes.
* The AHB side takes the fall of ``rst_n`` at the next ``hclk`` edge, with or
  without ``clk``, and acts on it from the edge after. It ends a transfer
  into the core that is in flight then, or whose address phase ends at the
  first edge, with an ERROR response, and answers every later transfer into
  the core with ERROR at once while the core is in reset and until its
  release has crossed to ``hclk``. The core's own
  reset rises at the second ``clk`` edge after ``rst_n``, and the ``hclk``
  side takes it at the second ``hclk`` edge after that. A transfer whose
  address phase ends at that edge still gets ERROR, and the first that is
  done is the one whose address phase ends at the third ``hclk`` edge. A
  transfer answered with ERROR while the core was in reset has no effect. An
  access that the core had already done, or does before its reset edge,
  stays done.
* Transfers with no target (IDLE, ``hsel`` low) still get a zero-wait OKAY.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* The AHB front end is reset: ``hreadyout`` 1, ``hresp`` OKAY, ``hrdata`` 0, no
  transfer in progress. The address, data and direction holding registers
  have no reset: they load only when a transfer is accepted, and never while
  ``hresetn`` is low. Only word transfers reach the core, so no size is held.
* The core keeps running, and ``CW_MASK`` keeps its value. A core access has
  started once the core has taken its request, at the third ``clk`` edge after
  the ``hclk`` edge that raised it, with ``hresetn`` still high at that edge.
  It completes from the core's own copy of address, data and direction,
  exactly once. Its read data are discarded. The core then drops its
  acknowledge and takes the next request as a new one.
* The core sees the fall of ``hresetn`` through a synchronizer whose first
  stage falls at once and whose output register takes it at the next ``clk``
  edge. A request that the core takes at a later edge, which it can still see
  for up to two edges, is dropped without the access and without an
  acknowledge.
* The first transfer after ``hresetn`` rises, including one whose address
  phase ends at the first ``hclk`` edge, is accepted normally. Its request to
  the core waits two ``hclk`` edges, then until the acknowledge of an access
  started before the reset has fallen. A register access whose address phase
  ends at the first ``hclk`` edge after ``hresetn`` rises therefore takes 7 to
  9 ``hclk`` cycles, and one that ends at the second edge 6 to 8. An access that the core had not taken
  before ``hresetn`` fell is never done.

Scan
----

The unit has full scan with eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 hold ``clk`` flops and chain 7 ``hclk``
flops. With ``scan_en`` high the chains shift on their clocks, and clock gates
are open. ``scan_mode`` high bypasses both reset synchronizers, so the resets
come straight from their pins. In functional use both are 0, and
``scan_out`` shows the last flop of each chain, which carries no functional
data.

Physical plan
-------------

The block is placed and routed flat. The floorplan script sizes the die and
places the macros from the synthesized netlist, so the figures below move a
little with each synthesis. They are those of the seven-queue netlist
(21,449 cells, 390,141 um\ :sup:`2` of cells and 1,023,560 um\ :sup:`2` of
macros).

Outline
~~~~~~~

The outline is sized so that standard cells and macros fill 52% of the core
less the PLL keep-out. Scan
flops and repair add about a quarter to the synthesized cell area, so the
usable core must hold (390,141 x 1.25 + 1,023,560) / 0.52 = 2.906
mm\ :sup:`2`. A 3:2 die of width W with a 20 um core margin and a keep-out of
(W/5)\ :sup:`2` gives (W - 40)(2W/3 - 40) - (W/5 - 20)\ :sup:`2` = 2.906
mm\ :sup:`2`, so W = 2,203.20 um on the site grid. The height is rounded
up to whole rows, so the die is 2,203.20 x 1,470.42 um, 1.498:1. The keep-out is a 440.65 um square in the north-east corner,
blocked for placement, routing and the grid.

The quarter was the estimate at the RTL freeze, and the outline stays as it
was sized from it. On the routed base of release 1.5 (route 9) the
standard cells take 525,637 um2, 1.35 times the synthesized area of
389,259 um2, of which the spare cells are 18,770 um2, and cells and macros
fill 53.3% of the core less the keep-out (52.7% without the spares).

The 52% is thus the figure that the outline is sized for, and the layout's
own figure moves with each run, since placement, repair and the clock tree
add cells after the outline is fixed. ``make check-floorplan`` and ``make
check-final`` hold the placed and the routed figure, standard cells and
macros without fill and decap over the core less the keep-out, within 3
points of 52%, and the die's width over its height within 0.01 of 1.5.

=============== ===== ============================================ =============
macro           count use                                          size (um)
=============== ===== ============================================ =============
512 x 64        2     instructions, one 64-bit half of a line each 784.5 x 191.3
256 x 32        1     data memory                                  416.6 x 118.8
256 x 32 2-port 7     timing queues                                702.8 x 137.0
=============== ===== ============================================ =============

Floorplan
~~~~~~~~~

The floorplan follows the data flow. Instructions enter at the north-west,
issue and the timestamp unit sit between the instruction memories and the
queues, and codewords leave through the queues in the south-east to the east
edge.

========================== =================================================================
object                     place (um, die origin at the south-west corner)
========================== =================================================================
IMEM 0                     north-west corner, R0, pins facing south, x 20.16 to 804.64,
                           y 1254.96 to 1446.30
IMEM 1                     below it, MX, pins facing north, y 971.46 to 1162.80; the line
                           buffer sits in the 92.16 um channel between the two
DMEM                       south-west corner, MX, pins facing north
queues                     two columns, x 732.48 and 1469.76, each queue MX with an 82.27 um
                           head channel above its pins; the channels line up across both
                           columns and open to the east edge
queue rows, from the south queues 1 and 2 (y 22.68), 3 and 4 (y 241.92), an empty west slot
                           and queue 7 (y 461.16), queues 5 and 6 (y 680.40)
classical pipe, feedback   west-centre and south, with the empty queue slot in the middle
========================== =================================================================

Two columns of three cannot hold seven queues, and a third column does not
fit beside the instruction memories, so the queue block has four rows. Queue
7 takes the east slot of the third row, so that its channel opens straight
onto port 7, and the west slot is left to standard cells. Queues 5 and 6 stay
in the top row, nearest the keep-out. The block tops out at y 897.37, 92 um
below the ECO corridor.

The AHB and scan pins are on the west edge, the measurement pins on the south
edge and the codeword pins on the east edge. Codeword pins 1 to 4 and 7 face
their head channels. Pins 5 and 6 sit at the top of the east edge, just below
the keep-out, and their output registers are placed south-west of the
keep-out corner, about as far from these pins as from the north-edge sites
that the ECO revision uses. A corridor 40 um wide along the keep-out's south
and west sides stays free of macros for that route.

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a late functional change can be made
in metal alone. They are placed in clusters after global placement and
before the scan stitch (``make spares``), and every later stage keeps them.

Every point of the standard-cell area lies within 150 um of a cluster's
planned point in a straight line, the reach of the cluster grid. The
clusters stand on lines 225 um apart, with points 260 um apart along a line
and every other line shifted by half a pitch, so that the farthest point of
each triangle of clusters lies exactly 150 um from its corners (a pitch of
1.73 times the reach and lines 1.5 times the reach apart). A grid point on a macro, its 2 um halo or the keep-out is dropped
where the standard cells nearest it are within reach of other clusters, and
otherwise moves to the nearest legal point from which it reaches them. Where
moved points still leave cells out of reach, most of them in the channels
between the SRAMs, a cluster is added at the legal point that brings the
most of them within reach. A cluster's point keeps 10 um from the core edge,
the halos and the keep-out along y and 25 um along x, since its cells fill
four rows about 40 um long. On the base, 27 of the 66 grid points stay on
the grid, 32 move, 7 are dropped and 6 clusters are added, which gives 65
clusters. Measured along x and along y only, 150 um would take 43 clusters,
and points would lie up to 212 um from a cluster in a straight line.

The kit follows the change that a late fix usually needs: a register of up
to 8 bits with a write enable (a flop and a 2:1 mux a bit), its address
decode (a few NAND, NOR and inverters), a read-back term a bit (an AND-OR or
OR-AND inverting gate into the read data) and repeaters on a net that
crosses the block (one every 500 um, four across the die). Such a register
must fit in a few clusters near the logic that it serves, so every cluster
holds two flops, two muxes, two inverters and two buffers, and one of each
other gate. With one flop, mux and buffer a cluster, the seven bits of the
codeword port mask spread over seven clusters around the host registers,
and the repeaters there ran out (*Runs*, metal 1).

=========== ================== ============ ===================================
kind        cell               per cluster  inputs
=========== ================== ============ ===================================
flop        sg13g2_sdfrbpq_1   2            D low
mux         sg13g2_mux2_1      2            A0, A1 and S low
nand        sg13g2_nand2_1     1            A and B high
nor         sg13g2_nor2_1      1            A and B low
inv         sg13g2_inv_1       2            A low
xor         sg13g2_xor2_1      1            A and B low
aoi         sg13g2_a21oi_1     1            A1 and A2 high, B1 low
oai         sg13g2_o21ai_1     1            A1 and A2 low, B1 high
buffer      sg13g2_buf_4       2            A low
diode       sg13g2_antennanp   1            unconnected
tielo       sg13g2_tielo       3            drives at most 8 inputs
tiehi       sg13g2_tiehi       1            drives at most 8 inputs
hclk_flop   sg13g2_sdfrbpq_1   2            D low, only in the two clusters
                                            nearest the ``hclk`` pin
=========== ================== ============ ===================================

That is 1,174 cells, 4.3% of the 27,191 other cells of the routed base
(route 9), and 18,770 um\ :sup:`2`, which raises the placed utilization by
0.6 points. The count is over the first estimate of about 2% (500 to 600
cells). The reach rule sets the number of clusters, since the macros cut
the standard-cell area into channels that need clusters of their own.

The flop is the one that the scan swap makes for nearly every register. The
buffer is the smallest that drives 500 um of wire (0.087 pF at 0.173 fF/um,
about 0.1 pF with its loads) at the slow corner with an output slew no
worse than its input's, 0.17 ns for 0.2 ns in, so that repeaters 500 um
apart can follow each other. ``sg13g2_buf_2`` gives 0.31 ns there.

A spare is named ``spare_<cluster>_<kind><n>``, with the clusters numbered
from the south-west in two digits (``spare_07_mux0``), and its tie nets
``spare_<cluster>_low<n>`` and ``spare_<cluster>_high<n>``. The stage writes
``spares.clusters`` beside its database, a line a cluster with its number,
its planned point in um and its cells. The checks read it.

Each input rests on a tie cell of its own cluster at the value that lets the
gate's other inputs through, so that an ECO can take one input and leave the
rest on their ties. A tie drives at most 8 inputs, the constraints' fanout
limit. Outputs stay open, and the diodes are left for an ECO's antenna
repair, since a metal-only change cannot add cells. Gates, ties and diodes
are marked dont_touch in the database, so that repair, the clock tree and
routing leave them as placed.

The flops are not dont_touch, so that the tree builder takes them. A core
spare has its clock pin on the ``clk`` port net, from which the register
tree is built, and its reset on the core's synchronized reset, on the
branch of the nearest core flop. An ``hclk`` spare takes ``hclk`` and
``hresetn`` directly, as every other ``hclk`` flop does. Every spare flop
has D tied low and its scan enable on ``scan_en``, and the stitch puts it
into a chain of its own clock by location (``clk`` spares into chains 0 to
6, ``hclk`` spares into chain 7). A spare never ends a chain, because its D
comes from a tie. In functional use a spare flop holds 0 from reset on.

``make check-floorplan`` and ``make check-final`` hold the layout to these
rules. They sample the standard-cell area as the stage does, on every third
row at the row's middle, every 10 um from 5 um inside the row's west end,
and measure each sample's distance in a straight line to the nearest
cluster. Three figures are judged:

* From the planned points of ``spares.clusters``, every sample must lie
  within 150 um, with 0.01 um for the list's rounding.
* The middle of each cluster's placed cells must lie within 10 um of its
  planned point.
* From those middles, every sample must lie within 160 um.

The reach of 150 um is the planned points'. Legalization moves a cluster's
cells among the placed cells, so their middle stands a few microns off the
planned point and reaches a sample that much further, and the placed reach
is judged at 150 um plus the 10 um that the middle may move. In the
layouts of release 1.5 (route 9, g140 10 and q512 4, by ``make
check-final``) the middles stand up to 6.8 um off their points on the base
and the grade and 8.3 um on the derivative, and the placed reach is
151.3 um, 152.3 um and 152.6 um.

Every spare must also lie within 30 um of its cluster's point. The cells
and their count by kind must be as listed and as the settings give them,
no spare may lie in a halo or the keep-out, the inputs must rest on their
cluster's ties with the outputs and diodes open, and each spare flop must
be on a chain of its own clock. ``make check-spares-bad`` shows the
check failing on a layout with a cluster missing, two clusters that reach
too little and a spare flop left out of the chains, and on the same layout
with a cluster's point moved 15 um from its cells.

Timing budgets
~~~~~~~~~~~~~~

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV.

================================== ===========================================================
path                               budget
================================== ===========================================================
clock period                       8.695 ns, 8.435 ns after 0.26 ns setup uncertainty
512 x 64 read into the line buffer 6.7 ns x 1.05 = 7.04 ns, leaving 1.4 ns for setup and wire;
                                   the SRAM clock 0.6 to 0.8 ns early adds as much
256 x 32 read into a register      5.4 ns x 1.05 = 5.67 ns, leaving 2.8 ns
AHB address decode to hreadyout    20 ns - 9 ns input delay - 0.26 ns = 10.74 ns
measurement input register         8.435 ns - 3.48 ns = 4.96 ns (4.09 ns after the ECO)
codeword output register to pin    8.435 ns - 3.91 ns = 4.53 ns (3.66 ns after the ECO)
================================== ===========================================================

Because every SRAM output goes straight into a register beside its pins, and
every port has its own register, no budget above crosses more than one
placement region.

Clocking
~~~~~~~~

``clk`` enters on the north edge beside the keep-out. A trunk of six
``buf_8`` runs down the west side of the ECO corridor and along the head
channel of queue 5 to a split just north of the die centre, which falls on
queue 5. There the tree divides into a register root and an SRAM root. The
SRAM clock pins hang on a branch whose insertion delay the clock tree stage
sets 0.6 ns below the registers' on estimated wires, which helps the SRAM
read paths and the SRAM input hold together. The routed balancing below
delays early register branches, which raises the registers' mean by up to
0.17 ns. The routed lead has a setting of its own, 0.75 ns: a buffer goes in
ahead of the SRAM branch while the lead is over 0.83 ns, and the clock report
takes 0.60 to 0.90 ns. The longer lead needs fewer hold cells at the SRAM
inputs and leaves the reads more setup for the sizing recovery, and the
paths into the SRAMs lose as much. The 140 MHz grade sets 0.95 ns for both,
and the 512-entry derivative 0.5 ns for both. The tree uses ``buf_2`` to ``buf_8`` and aims at a slew of 0.18 ns
at the slow corner, about 0.10 ns at the typical one, under sign-off's
0.15 ns. It leaves out ``buf_16``, whose internal power cost 0.6 mW on the
ungated branches of release 1.2.

The tree is balanced on estimated wires, but the routed wires of its upper
nets go round the SRAM rows, which left the registers' arrivals 0.27 to
0.37 ns apart at the slow corner on the routed layout. On the extracted
layout, a branch whose earliest register arrives more than 0.14 ns before
the latest register of the clock gets a buffer at its input, a quarter of its
own drive, where its own latest register stays 0.12 ns clear of that one.
Branches are tried from the register root down, so one buffer serves every
leaf below it. The repaired layout is extracted again and balanced once more
while its registers still spread over 0.17 ns, in up to three passes. Each
pass takes out the hold cells of the last one, which were sized against the
tree before it, and repairs hold anew. The aim is 0.2 ns of ``clk``
skew at the slow corner in the clock report. Address and data hold into
the SRAMs (0.3 to 1.4 ns at the slow corner, up to 0.64 ns at the fast one)
is closed with delay cells. ``hclk`` enters on the west edge with the AHB pins
and reaches only the AHB half of the bridge.

Clock gates (``sg13g2_slgcp_1``, with ``scan_en`` as test enable) sit on the
register file's write enables, the line buffer, the pipeline stage enables,
the queue heads and the bridge's holding registers. The measurement input
and codeword output registers have no clock gate.

Hold floors
~~~~~~~~~~~

The constraints keep a hold uncertainty of 0.05 ns and 5% OCV, and sign-off
must read at least +0.03 ns of hold in every mode and corner. The flow
extracts the routed layout with sign-off's extractor and reads sign-off's
corners, so its hold can be compared with sign-off's on one layout. On
route 7 of release 1.2 the two agreed within 0.002 ns at the fast corner in
both modes (functional +0.158 against +0.157 ns, scan shift +0.159 against
+0.159 ns). On the balanced layouts of release 1.3 they agreed within
0.005 ns in the functional mode. In scan shift, sign-off times the
``scan_in`` ports from the register nearest the mean clock arrival, which
the balancing moves, and read up to 0.022 ns less than the flow there. The
floors follow from these figures. On route 9 of release 1.5 the flow and
sign-off both read +0.099 ns at the fast corner in both modes.

======================================= ======== ======== ============
item                                    func     shift    repair aims
======================================= ======== ======== ============
sign-off's bar                          0.030    0.030
last reroute, wires not yet extracted   0.020    0.020
``scan_in`` ports against the mean      --       0.015
floor on the routed layout (ns)         0.050    0.065    floor + 0.01
stages before routing (ns)              0.050    0.050
======================================= ======== ======== ============

The stages before routing repair to the functional floor alone, because the
routed repairs take every end to its floor on extracted wires. Once the tree
is balanced, the routed repair takes out the hold cells of the earlier
stages, which were sized against the unbalanced tree, and puts back what
the extraction needs. The floors of release 1.2 (0.15 ns before routing,
0.1 and 0.12 ns on the routed layout) cost about 2,600 hold buffers, most of
them on scan links that met 0.12 ns without them.

Grades
~~~~~~

The block comes in two grades of the same RTL. The base grade runs ``clk``
at 115 MHz (8.695 ns). The 140 MHz grade (``qiu_140``) runs it at 7.142 ns
and bounds the clock crossings and the asynchronous reset at 7.0 ns instead
of 8.0 ns; everything else of this specification holds for it unchanged:
outline, keep-out, pins, supply straps and their feed, SRAM places, the port
budgets in nanoseconds (3.48 ns on measurement inputs, 3.91 ns on codeword
outputs, 9 ns on AHB-Lite, 20 ns in scan shift at 25 MHz), every latency in
cycles and every throughput. Its LEF is the base's, so either grade takes the
same place on the chip. The I/O ECO revision is made on the base grade only.

Synthesis times each grade against its own period, and the carry network of
each sum follows from the time left to it: a small, ripple-like network where
there is time, a wide, parallel-prefix network where there is none. The
synthesis report lists each operator with its form (``small`` or ``for
speed``):

===================================== ===================== =====================
sums                                  base grade            140 MHz grade
===================================== ===================== =====================
two words of 30 to 32 bits (ALU,      1 wide, 5 small       6 wide
addresses, branch target, lead), 6
two words of 18 bits, one a queue, 7  7 small               7 wide
three words of 9 bits, one a queue, 7 7 small               7 wide
a word and a constant, and the rest   small                 small
===================================== ===================== =====================

The forms were chosen on the routed layouts of base route 5 and grade run
6, with extracted wires. In the base grade the longest path ran from the
instruction register through the ALU's ripple-like carry into the
fixed-function result, 42 cells with +1.136 ns at the slow corner, so wider
networks would buy nothing but area. At 7.142 ns such chains would be
short, so the grade's synthesis builds twenty sums with wide networks for
0.3% more synthesized cell area, and the same path had 28 cells and
+0.63 ns.

In the 140 MHz grade the instruction SRAMs' read into the line buffer binds:
6.76 ns from the SRAM clock to the data at the slow corner, with the
derate, against the 7.142 ns period. The SRAM clock pins there lead the
registers by about 0.95 ns in place of 0.5 ns, which the paths into the
SRAMs can spare. Both grades check scan shift again on the extracted
routed layout, and time and repair the routed layout as sign-off times it,
with 1.12 times the nominal capacitance at the slow corner and 0.88 times at
the fast one, to the hold floors of `Hold floors`_. Placement gives the SRAM
clock pins the lead that the tree will give them, so that placed timing
reads the SRAM paths as routed timing does. The base drops the buffers that
timing-driven placement adds, which were 7.8% of its cell area on paths
with over 1.3 ns of slack. The grade keeps them, since without them its
routed registers spread over 0.376 ns and two rounds of balancing left
0.224 ns.

512-entry queue derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``qiu_q512`` gives each of the seven timing queues 512
entries, so that a program can run twice as far ahead of the timeline before
a queue fills and quantum issue stalls. It differs from the base in the queue
depth alone, with the SRAM, address, pointer and count widths that follow
from it (see `Queue fill`_). Its function, instruction set, register map,
ports and their names, clocks, modes, resets, the 115 MHz period, the
uncertainties, the port budgets, full scan and clock gating, the 4-cycle
feedback bound, the routing layers, the 3% drop and the spare cells are the
base's. There is no I/O ECO or metal revision of the derivative.

=============== ===== ================================== ============= ===================================
macro           count use                                size (um)     read at the slow corner
=============== ===== ================================== ============= ===================================
512 x 32 2-port 7     timing queues, write on port A,    685.5 x 219.8 6.45 to 6.86 ns over the table,
                      read on port B                                   about 1.3 ns more than 256 x 32
=============== ===== ================================== ============= ===================================

The instruction and data memories are the base's, so the macros take
1,404,244 um\ :sup:`2` (base 1,023,560 um\ :sup:`2`). The queue's read data
still go straight into the head's fetch register beside the SRAM pins. With
the 5% derate, 0.26 ns of uncertainty, setup and the SRAM clock lead of about
0.5 ns, that path has 1.4 to 1.6 ns left for its wire, against about 3 ns in
the base.

The derivative has its own outline by the rule of `Outline`_: a 3:2 die,
wider east-west, with a 20 um core margin, whose core less the PLL keep-out
holds the standard cells and macros at 52%. It is sized from the base's
routed standard-cell area, since the derivative's logic is the base's but
for three more pointer and count bits a queue. With route 8's 525,779
um\ :sup:`2` the core less the keep-out must hold (525,779 + 1,404,244) /
0.52 = 3.712 mm\ :sup:`2`, and on the site grid the die is 2,485.44 x
1,659.42 um (4.124 mm\ :sup:`2`), with a keep-out of 497.09 um square in the
north-east corner, from x 1988.35 and y 1162.33, blocked for placement,
routing and the grid. ``clk`` and
``rst_n`` enter on the north edge beside the keep-out. The AHB-Lite and scan
pins are on the west edge, the measurement pins on the south edge and the
codeword pins on the east edge below the keep-out, in the base's order. The
flow settings (``flow/settings_q512.tcl``) are read after the base's, and
``make q512`` builds the derivative in ``build/flow_q512``.

The instruction memories and the data memory are placed as in the base,
and the queues in two columns in the south-east:

========================== =================================================================
object                     place (um, die origin at the south-west corner)
========================== =================================================================
IMEM 0                     north-west corner, R0, y 1443.96 to 1635.30
IMEM 1                     below it, MX, y 1160.46 to 1351.80, with the 92.16 um line
                           buffer channel between the two
DMEM                       south-west corner, MX
queues                     two columns, x 1050.24 and 1769.76, rows 302.4 um apart from
                           y 22.68, each queue MX with an 82.63 um head channel above its pins
queue rows, from the south queues 1 and 2, 3 and 4, 7 (west) and 5 (east), queue 6 alone in
                           the west column
codeword pins              1 to 5 and 7 face their head channels, 6 at y 1150 to 1157 just
                           below the keep-out
========================== =================================================================

Four rows of queues with their channels reach y 1229.65, and the keep-out
begins at y 1162.33. The west column ends at x 1735.7, 253 um west of the
keep-out, so it takes the fourth row, and the east column stops at three.
Queue 6 stands there alone. Its head channel runs east along the keep-out's
south side to pin 6, so the codeword pins keep the base's order 1 2 3 4 7 5
6 from the south. Row pieces shorter than 40 um are cut, which removes the
30 um gap between the columns and the 8 um strip east of them: beside macros
220 um tall they lie farther than the spares' 150 um reach from any point
where a cluster fits.

The fetch register of each queue stands at its macro's pins, and with the
0.5 ns SRAM clock lead the read keeps +1.50 to +1.56 ns at the slow corner
on the routed layout of release 1.5 (*Runs*, q512 4), in the flow's timing
with extracted wires.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and vertical TopMetal1 straps, which are the
block's supply pins. TopMetal2 is left to the chip. Signals route on Metal1
to Metal5. The limit of 3% static drop on each rail holds for the chip's
grid and the block together, since their drops add. The block's part is
taken with each TopMetal1 strap fed only at its ends, which any chip grid
can match, so that nearly all of the 3% is left to the chip.

Decap cells go into the free row space before detailed routing, about ten
times the capacitance that switches in a cycle at the workload's power.
They stay out of the top rows west of the ECO corridor, where an I/O ECO
places the buffers of moved north pins.
