Route 3: seven queues
=====================

This run took the design with ``NUM_QUEUES`` = 7 from synthesis to GDS and
through a whole sign-off. The seventh queue adds a two-port SRAM and a
codeword port, so the block has ten macros and seven codeword ports. The
flow is that of route 2 with three changes: the queue slots of the
floorplan, the split point of the clock trunk and the floorplan check.

Floorplan
---------

Synthesis reported 21,449 cells and 4,762 registers. The die, sized as before
for 52% of the core less the keep-out, grew from 2111.04 x 1409.94 um to
2203.20 x 1470.42 um, and the keep-out from 422.21 to 440.65 um::

    floorplan: cells 390141 um2 (x1.25 after scan and repair), macros 1023560 um2, needed core less keep-out 2906224 um2
    floorplan: die 2203.20 x 1470.42 um, keep-out 440.65 um square, usable core 2906482 um2

Two columns cannot hold seven queues in three rows, and three columns do
not fit beside the instruction SRAMs, so the queue block has four rows.
From the south they hold queues 1 and 2, queues 3 and 4, an empty west slot
beside queue 7, and queues 5 and 6. Queue 7 takes the east slot so that its
head channel opens straight onto codeword port 7 (y 598.1 to 678.1 um), and
the empty west slot is left to standard cells in the middle of the die,
next to the classical pipe and the feedback. The top row's head channel
ends at y 897.37 um, 92 um below the ECO corridor.

With four rows the die centre (1101.6, 735.2 um) lies on queue 5, where
the last two trunk buffers and both clock roots would have landed on the
SRAMs. The clock tree stage now moves the split north, out of every macro,
into the head channel of queue 5 (y 827.4 um), and the trunk's last leg
runs along that channel::

    clock tree: clk enters at x 1733.8 um, the trunk runs down x 1702.5 um to the split at 1101.6 827.4 um
    clock tree: 1551 register and gate pins, 17 SRAM clock pins

The floorplan check now counts the codeword ports against the queues,
reads each queue's row and column from its place, and checks that every
head channel opens to the east edge and lines up within its row, that
queues 5 and 6 alone fill the top row, that port 7 faces its channel and
that every macro lies inside the core. Each of these rules failed on a copy
of the floorplan with one object moved (queue 2 raised by 30 um, queue 7
raised by 60 um, queue 5 put in the third row, ``cw_trigger[6]`` removed),
and the check's bad case now also holds seven queues that break them.

Result
------

The flow passed equivalence, the early sign-off and the floorplan check on
the placed design, and the clock report and the routed floorplan check on
the final one. Global routing left no gcell edge without a free track, and
the detailed router left no violation. The layout on extracted wires needed
no repair after routing::

    eco: routed, slow setup WNS 1.136 ns TNS 0.000 ns, hold WNS 0.095 ns
    eco: routed, fast setup WNS 3.638 ns TNS 0.000 ns, hold WNS 0.069 ns
    eco: nothing to repair, the routed layout is final

The scan shift simulation passed on the final netlist (8 chains, 4,762
flops). The four-state reset check first failed to compile, because its
bench still declared six codeword ports::

    xcheck_tb.sv:37: error: the implicit connection of port cw_codeword would cut or pad

Its default queue count is now seven, and it passed on the RTL and on the
final netlist, and still failed on both without a core reset.

The whole sign-off ended in SIGNOFF FAIL with 28 checks passed. DRC (main
and extra rules, 1,544 s) found no marker, and LVS, routing, antennas, the
grid, static drop, the testbench on the routed netlist and the clock checks
passed. Two groups failed::

    FAIL  slack   fail pending/recovery/shift/slow_1p08V_125C: nothing fails under the pending row
                  qiu:slack:recovery/shift/slow_1p08V_125C: remove the row
    FAIL  record  fail synth_cells: 21439, recorded as 19851 (within 397)
                  fail die_area_um2: 3.2396e+06, recorded as 2.9764e+06 (within 5.95e+04)

The recovery items of the pending file passed at every corner (1.104 ns at
the slow one), because the scan shift constraints now bound ``hresetn`` as
the tester's direct reset. Their three rows were removed, and a sign-off
run of the slack group alone then passed all 39 items. The record check
compares the run with the six-queue figures in ``signoff.csv``, so it
fails on ten figures until the seven-queue run is recorded.

==========================================  ===============  ===============
Figure (sign-off)                           Route 2 (6)      Route 3 (7)
==========================================  ===============  ===============
Synthesized cells                           19,851           21,439
Macros                                      9                10
Die (um)                                    2111.04 x        2203.20 x
                                            1409.94          1470.42
Setup WNS, func, slow                       1.397 ns         1.137 ns
Hold WNS, all modes, fast                   0.063 ns         0.048 ns
Recovery WNS, shift, slow                   -14.832 ns       1.104 ns
Skew of port registers                      0.107 ns         0.070 ns
Power, workload, typical                    12.65 mW         14.03 mW
Cell area                                   487,665 um2      525,853 um2
Wire length                                 1,915,000 um     2,119,000 um
DRC markers                                 0                0
==========================================  ===============  ===============

What stays open
---------------

Hold is the thinnest margin. Sign-off's worst items are ``scan_in[1]``
into the register file in scan shift (0.048 ns) and a timestamp write bus
register into ``A_DIN`` of queue 4 in the functional mode (0.062 ns), both
at the fast corner. The flow's own extraction read 0.069 ns in the
functional mode, above the 0.05 ns floor, so the repair on extracted wires
did not run. The setup margin fell by 0.26 ns, and the worst path is now
``u_exec.read_insn[4]`` to ``u_exec.exec_fixed_result[31]`` in the execute
stage. The capacitance limit of the 512x64 SRAM's data outputs stays broken
in the flow's own report, as in route 2.

DRC did not check density, and DRC and LVS took the SRAMs as black boxes.
