Codeword port mask
==================

The metal revisions ``qiu_metal`` and ``qiu_eco_metal`` add the register
``CW_MASK`` at CSR offset 0x28, whose bit n-1 holds the trigger of codeword
port n low while its queue goes on as before. *Timed-issue quantum
instruction unit* (section Codeword port mask) and *Interface of the quantum
instruction unit* (sections Host port and Codeword port mask) specify it.

The mask is never applied to ``rtl/``, ``model/`` and ``tb/`` themselves, so
that make still rebuilds the released layouts from them. When one of the
three changes, the patches are rebased on the changed files (*Design
review*, T-5), and make applies them with no fuzz and no offset. The mask is kept here as three patches, which make applies to
copies in ``build/metal``:

================= ============================ ================================================
patch             copies                       change
================= ============================ ================================================
``rtl.patch``     ``qiu_host.sv``, ``qiu.sv``, the ``cw_mask`` register on ``clk`` with the
                  ``qiu_queue.sv``             core reset, its read-back, one bit to each queue,
                                               and ``cw_trigger <= play && !queue_clear && !mute``
``model.patch``   ``qiu_model.py``,            ``PortMask``, the mask at START and writes done
                  ``test_model.py``            at the end of a cycle, muted plays, the mask at
                                               idle, and their unit tests
``tb.patch``      ``qiu_tb.sv``                the ``mask`` run, a monitor of the host port, the
                                               time base from the START write, the expected
                                               mask in the port checker, and offset 0x28 in the
                                               ``ahb`` run
================= ============================ ================================================

The copies of the other RTL files are not made, and ``design_metal.json``
names the released ones. ``build/metal/tests`` points at ``tests/``, so that
the patched unit tests find the cases and generators.

Building and checking
---------------------

============================ =================================================
command                      result
============================ =================================================
``make metal-sources``       the patched copies. It stops when a hunk does not
                             apply exactly, with no fuzz and no offset
``make metal-sources-bad``   the same on a copy with a changed queue, which
                             must fail
``make metal-model``         the patched model's unit tests
``make metal-function``      lock, design, testbench, coverage and mutants of
                             ``signoff/qiu_metal.toml`` on the patched design
``make metal-bench``         every run of the patched testbench in the
                             simulator, in four states, one log each in
                             ``build/metal/bench`` (``METAL_RUNS=mask`` for one)
============================ =================================================

``make ci`` runs all of these but ``metal-bench``. ``signoff/qiu_metal.toml``
has the base's modes, macros, inserted scan ports, allowed inputs, crossings
and coverage exclusions, and so far none of the layout files.

The mask run
------------

The bench copy adds the run ``+test=mask`` and keeps every other run as it
was. A monitor on the host port follows every transfer into the unit by the
rules of the interface's Host port section. It finds the ``hclk`` edge that
raises each request, which waits for the end of the address phase (read) or
the first data-phase cycle (write), for the third edge after ``hresetn``
rises and for the third ``hclk`` edge after the previous acknowledge fell.
The core takes a ``CW_MASK`` write at the third ``clk`` edge after that edge
and does it at the fourth, and a fabric reset drops each write that the core
has not taken. The port checker holds the expected ``CW_MASK``, and the
trigger registered at the fifth edge is the first with the new value. A
trigger on a masked port fails the run. An entry due on a masked port must
load its codeword with the trigger low and counts as played for the
timeline. In a case that the host stops, a muted entry that leaves the
codeword unchanged is taken as never issued.

Every case started by the bench takes its time base from its START write
(timeline 0 in the cycle that ends at the sixth ``clk`` edge after the
request), not from its first trigger, so that a case with every port muted
is checked as closely as one that plays. The ``ahb`` run reads offset 0x28 as
``CW_MASK`` (all ones written read 0x7F) and checks the unused offsets from
0x2C.

============================ ========================================================
part                         what it checks
============================ ========================================================
read-back                    reset value 0, each of the 32 bits written alone, the
                             upper bits reading 0, two patterns
``codeword_burst``           every queue plays every cycle while the mask moves from
                             port 1 to port 7 and is cleared. At each write, each port
                             whose bit changes must have an entry in the cycle that
                             keeps the old value and in the first with the new one
``mask_burst``               port 3 muted from about stamp 130 to 500, across its
                             late, pended and failed entries. ``LATE``, ``PENDED``
                             and ``STICKY`` are read while it is muted, and counts,
                             codewords and the timeline at idle match the case
core reset                   port 3 muted, ``rst_n`` in mid-traffic, a ``CW_MASK``
                             write in the first ``hclk`` cycle after the release
                             (ERROR), ``CW_MASK`` 0 once accepted, and a whole run
                             with port 3 playing
fabric reset                 port 3 muted, ``hresetn`` in mid-traffic, a read at the
                             first edge after the release (OKAY, 4), then a second
                             fabric reset and a write of 0 at the first edge, which
                             must unmute port 3 at the edge the rule gives
other offsets                a write to each other offset from 0x00 to 0x3C leaves
                             ``CW_MASK`` 0x2B, a ``CW_MASK`` write leaves
                             ``START_PC``, and each read of ``CW_MASK`` follows a
                             write of other data, which the bridge still holds
every port muted             ``codeword_burst`` with ``CW_MASK`` 0x7F from START:
                             all 2,100 entries muted, none played, counts, sticky
                             flags and ``HALT_PC`` at idle as in the case, 0x7F
                             read after the end of draining
back to back                 15 ``CW_MASK`` writes with no idle cycle behind a read
                             or write of a register or the data memory, during
                             ``codeword_burst``. Each flips every bit, and every
                             port must have an entry on both sides of each change.
                             Requests one and two edges late must both occur
run control                  ports 1, 2 and 4 muted through ``host_loop``: START,
                             HALT, draining to idle, START again and ABORT while
                             running. The ports stay muted and ``CW_MASK`` reads
                             0x0B after each
predicated entries           ports 1, 5 and 7 muted through ``feedback``, whose 23
                             entries on them are all predicated: every one muted,
                             none played, counts as in the case
fabric reset cut             a ``CW_MASK`` write with ``hresetn`` falling 1.5 ns
                             after the 1st to 6th ``clk`` edge after its request
                             edge. It must be dropped for the 1st and 2nd and done
                             from the 3rd, by read-back and by the port checker
muted readout                port 6 muted under ``qwait 40; qmeas 0x08, 0, 0;
                             qcw 0x83, 0x20, 1; qfbr x5, 0x08, 0; sw x5, 64(x0);
                             ebreak``. ``STATUS`` must read running with
                             ``PENDING`` 0x08 and a counting timeline, draining
                             after ``HALT`` (``HALT_PC`` 0x0C) and after port 6 is
                             unmuted, and idle with ``PENDING`` 0 and a stopped
                             timeline after ``ABORT``. A second ``START`` must then
                             play the readout and store 8 at data word 16
============================ ========================================================

The run takes 1.4 s of the 21 s that all eleven runs take in Verilator, and
all eleven pass in ``make metal-bench`` as well, also with seeds 2 to 4 for
the ``mask``, ``ahb`` and both reset runs.

Results
-------

``make metal-function`` with the runs above gave:

======================== ==================================================
check                    result
======================== ==================================================
bench                    11 of 11 runs pass, ``FIGURE ipc`` 1.98,
                         ``queue_rate`` 1.00, ``feedback_cycles`` 4
coverage                 748 of 748 lines and 312 of 312 branches (the two
                         exclusions of ``qiu.toml``)
mutants                  30 of 30 and 20 of 20 caught
======================== ==================================================

No mutant of that draw lies in the mask logic. At the commit that added the
mask run, two other draws (``--seed 2`` and ``--seed 3``) caught 24 of 30 and
18 and 19 of 20. The two
mutants that they put into the mask's offset decode were caught, and every
survivor lies in the released logic: the released design with the released
testbench leaves the same eight survivors with ``--seed 2``.

The cases written since for the survivors of the released logic run in
``design_metal.json`` as well, as a twelfth run. With them, the released
design's draws leave four survivors, none of which a case program can
reach (*Mutant draws of the released logic*). The metal draws were run
again with them: ``--seed 2`` caught 28 of 30 and 20 of 20, ``--seed 3`` 29
of 30 and 20 of 20. Both put the four survivors of the released logic into
the patched copy as well. The mask run's fabric reset cut catches one of
them, the request synchronizer's output flop without its reset, and the
other three stay alive here too.

The run was also tried on nineteen changed copies of the patched RTL, each
of which it must fail:

======================================================== =================================================
change                                                   first error of the mask run
======================================================== =================================================
mute taken one ``clk`` edge late                         queue 1 played while its CW_MASK bit is set
new value used in the cycle of the write                 queue 1 codeword changed without a trigger
codeword not loaded while muted                          muted queue 1 loaded the old codeword
register reset by the fabric reset                       queue 3 played while its CW_MASK bit is set
register not reset by the core reset                     CW_MASK 4 after the core reset
late count stopped while muted                           LATE read 0 while port 3 is muted, expected 1
bit n-1 wired to port NUM_QUEUES-n+1                     queue 1 played while its CW_MASK bit is set
register cleared by START                                queue 3 played while its CW_MASK bit is set
register cleared by HALT                                 queue 4 played while its CW_MASK bit is set
register cleared by ABORT                                CW_MASK 0 after ABORT, expected 0x0B
register cleared at the end of draining                  CW_MASK 0 after the end of draining, expected 0x7F
register also written by a write to ``HALT_PC``          CW_MASK 0x54 after a write to offset 0x24
register also written by a read of 0x28                  queue 3 played while its CW_MASK bit is set
mute applied to unconditional entries only               queue 3 played while its CW_MASK bit is set
request synchronizer not cleared by the fabric reset     CW_MASK 0x70 after a fabric reset 1 ``clk`` edge
                                                         after the request, expected 0x0F
register write dropped when the request falls first      CW_MASK 0x0F after a fabric reset 3 ``clk`` edges
                                                         after the request, expected 0x70
request one ``hclk`` edge late after waiting for the     queue 2 codeword changed without a trigger
acknowledge
``ABORT`` does not clear the pending flags               PENDING after ABORT: read 00000008, expected 0
draining ends with a qubit pending while any port is     STATUS after HALT with qubit 3 pending: read
muted                                                    00000004, expected 00000002
======================================================== =================================================

The three copies of the request synchronizer, the dropped write and the late
request pass the mask run as it stood before the monitor, the back to back
writes and the fabric reset cut were added. Each of the ten new copies also
fails when only the parts from "other offsets" on are run. The last two copies
pass the mask run as it stood before the muted readout was added, and the
``ahb`` run as well.

Not run yet
-----------

The mask runs on the RTL only. The gate-level runs, equivalence and the
layout checks of the metal revisions need their layouts, which the ECO
script on the spare cells makes.
