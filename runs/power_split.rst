Power split of releases 1.1 and 1.2
===================================

This draft record splits sign-off's power on the workload, at the typical
corner, into the clock network, the flops, the hold and delay cells and the
rest, and counts the hold and delay cells by cause, for the base and the
140 MHz grade of both releases. Release 1.1 is route 5 and grade run 7, and
release 1.2 is route 7 and grade run 8. Every figure was read from the
layouts and sign-off outputs that the two release runs left, and nothing was
rebuilt.

How the power is split
----------------------

``scripts/power_split.py`` reads each instance's power from sign-off's
``power/instances.tsv``, the routed DEF for the clock connections and the
kit's LEFs for cell sizes, and sorts the instances into four groups.

============== ============================================================
Group          Cells
============== ============================================================
clock network  clock buffers (``clkbuf_*``, ``clk_*``), clock gates, spare
               flops and their share of the leaves
sequential     every other flop, apart by whether its clock passes a clock
               gate
hold and delay ``hold*`` instances and every other delay cell
rest           logic, repair buffers, port buffers, SRAM macros, spare
               gates, ties, decap and fill
============== ============================================================

A clock buffer that drives spare flop clock pins gives the spare flops'
row a share of its power and area equal to their share of its sink pins.
Its switching power includes the wire and the pins that it drives. Buffers
higher up the tree are not shared. The script stops when the parts differ
from sign-off's ``power_mw`` by more than 0.1%, and on a line or column that
it cannot read. In all four runs the difference was 0.0000%, and the split's
standard-cell area without decap and fill equals sign-off's
``cell_area_um2``.

Power by group
--------------

=============================== ======= ======= =========== ===========
Power (mW)                      route 5 route 7 grade run 7 grade run 8
=============================== ======= ======= =========== ===========
clock buffers                   4.895   5.346   5.801       6.155
clock gates                     0.185   0.185   0.224       0.223
spare flops' share of leaves    --      0.397   --          0.445
spare flops                     --      0.653   --          0.792
**clock network**               5.080   6.581   6.025       7.615
flops behind clock gates        0.377   0.368   0.400       0.400
flops on ungated clocks         6.824   6.838   8.282       8.291
**sequential**                  7.201   7.206   8.683       8.691
hold buffers                    0.009   0.071   0.043       0.030
other delay cells               0.003   0.044   0.056       0.088
**hold and delay**              0.012   0.115   0.099       0.119
logic                           0.131   0.126   0.135       0.135
repair buffers                  0.090   0.092   0.098       0.101
port buffers                    0.072   0.008   0.045       0.005
SRAM macros                     1.447   1.447   1.577       1.577
decap, ties, scan enable, spare 0.019   0.019   0.019       0.019
gates and fill
**rest**                        1.759   1.692   1.874       1.836
**total** (sign-off power_mw)   14.052  15.594  16.680      18.261
=============================== ======= ======= =========== ===========

============================ ====== ======= ====== ======= ====== ======= ====== =======
\                            route 5        route 7        grade run 7    grade run 8
---------------------------- -------------- -------------- -------------- --------------
Cells and area               cells  area    cells  area    cells  area    cells  area
============================ ====== ======= ====== ======= ====== ======= ====== =======
clock buffers and gates      1,299  25,238  1,171  25,111  1,059  23,885  1,170  24,222
spare flops                  --     --      134    8,510   --     --      134    8,510
leaves shared with spares    --     --      62     710     --     --      63     648
flops behind clock gates     3,300  209,837 3,300  209,756 3,300  209,812 3,300  209,777
flops on ungated clocks      1,462  92,924  1,462  92,919  1,462  92,932  1,462  92,894
hold buffers                 475    5,269   3,106  26,087  4,035  30,168  2,969  22,921
other delay cells            38     566     126    1,989   77     1,227   88     1,393
spare gates and diodes       --     --      1,040  10,260  --     --      1,040  10,260
standard cells without decap 28,805 525,848 32,703 567,862 32,604 552,133 32,907 565,206
and fill (sign-off)
============================ ====== ======= ====== ======= ====== ======= ====== =======

The area of a shared leaf is counted with the spare flops in proportion to
their pins, and the leaf itself stays in the clock buffers' count.

What the split shows
--------------------

From release 1.1 to 1.2 the base rose 1.542 mW, and the clock network
carried 1.501 mW of it. The spare flops took 0.653 mW and their share of the
leaves 0.397 mW, and the other clock buffers took 0.451 mW more although
there were 128 fewer of them. The grade rose 1.581 mW, and its clock network
carried 1.591 mW (0.792, 0.445 and 0.354 mW in the same parts). The flops of
the design did not change. The hold and delay cells added 0.103 mW in the
base and 0.020 mW in the grade, since they switch only with scan data, so
the 2,719 more of them in the base cost 22,241 um2 but little power.

A spare flop takes what any flop on an ungated clock takes (4.87 against
4.68 uW in the base, 5.91 against 5.67 uW in the grade), because its clock
toggles every cycle. The mean of 1.5 uW for a working flop mixes 1,462
ungated flops with 3,300 flops behind clock gates, which take 0.11 uW on
average.

Hold cells by cause
-------------------

``scripts/hold_cells.tcl`` follows each hold or delay cell forward through
buffers and delay cells to the pins that its chain feeds, and back to its
first driver that is not a buffer. A cell counts under ports when its chain
starts at an input port or its buffer, or ends at an output port. It
otherwise counts under scan links when the chain ends on a flop's ``SCD``
pin, under SRAM inputs when it ends on a macro pin, and under other in the
remaining cases. Each cell is counted once. Between 3 and 52 cells in each
run feed endpoints of more than one cause and are counted by that order.

================ ====== ======= ====== ======= ====== ======= ====== =======
\                route 5        route 7        grade run 7    grade run 8
---------------- -------------- -------------- -------------- --------------
Cause            cells  area    cells  area    cells  area    cells  area
================ ====== ======= ====== ======= ====== ======= ====== =======
scan links       89     682     2,249  17,199  3,642  26,967  2,385  18,349
SRAM inputs      327    4,275   735    8,266   195    1,646   363    2,858
ports            82     769     151    1,892   158    1,932   140    1,829
other            15     109     97     719     117    849     169    1,279
all              513    5,835   3,232  28,076  4,112  31,395  3,057  24,315
================ ====== ======= ====== ======= ====== ======= ====== =======

Areas are in um2.

Scan links under a hold floor
-----------------------------

Every ``SCD`` pin is timed for hold in scan shift (``constraints/qiu_shift.sdc``,
in the grade ``constraints/qiu_140_shift.sdc``) at the fast corner, on the
flow's extraction with 0.88 times its capacitance. A link's bare slack is its
slack less the cell delays of the hold and delay cells on its path. Its skew
is the capture clock's arrival, less the reconvergence pessimism, less the
launch clock's early arrival, so that the bare slack at zero skew is the bare
slack plus the skew. A link under the floor is skew-held when it would meet
the floor at zero skew, and cell-held when it would miss it even there. The
eight links from the ``scan_in`` ports are left out.

=================================== ======= ======= =========== ===========
Links under the floor               route 5 route 7 grade run 7 grade run 8
=================================== ======= ======= =========== ===========
0.15 ns, skew-held links            308     677     649         731
hold cells on them                  62      1,215   1,419       1,321
their area (um2)                    486     9,631   10,832      10,612
0.15 ns, cell-held links            0       0       0           0
0.15 ns, links that meet it bare    4,446   4,211   4,105       4,157
hold cells on them                  27      1,034   2,224       1,064
their area (um2)                    196     7,568   16,143      7,737
0.12 ns, skew-held links            37      139     145         233
hold cells on them                  27      360     354         503
their area (um2)                    205     3,061   2,905       4,478
0.12 ns, cell-held links            0       0       0           0
0.12 ns, links that meet it bare    4,717   4,749   4,609       4,655
hold cells on them                  62      1,889   3,289       1,882
their area (um2)                    477     14,138  24,070      13,871
least bare slack at zero skew (ns)  0.173   0.166   0.170       0.165
least skew (ns)                     -0.029  -0.133  -0.034      -0.067
greatest skew (ns)                  0.111   0.220   0.121       0.168
=================================== ======= ======= =========== ===========

No link is held down by its cells. The flops' own clock-to-output and hold
give every link at least 0.165 ns at zero skew, over both floors. In route 7,
677 links miss 0.15 ns because the capture clock arrives later than the
launch clock, and they carry 1,215 hold cells (9,631 um2). Another 1,034 hold
cells (7,568 um2) sit on links that meet 0.15 ns without them, at this
corner and in this mode. At 0.12 ns only 139 links are skew-held, and 1,889
of the 2,249 scan link cells sit on links that do not need them.

Commands
--------

Each command took between 1.2 and 1.9 s, on four threads for the timing.
You can repeat both on a later run with ``make power-split`` and ``make
hold-cells`` after ``make signoff`` (``make grade-140-power-split`` and
``make grade-140-hold-cells`` for the grade)::

    make power-split BUILD=/var/cache/qiu-release/flow SIGNOFF_OUT=/var/cache/qiu-release/signoff/qiu \
        SPLIT_FOLDER=build/split/route_5 SPLIT_LABEL="route 5"
    make power-split BUILD=/var/cache/qiu-release12/flow SIGNOFF_OUT=/var/cache/qiu-release12/signoff/qiu \
        SPLIT_FOLDER=build/split/route_7 SPLIT_LABEL="route 7"
    make power-split BUILD=/var/cache/qiu-release/flow_140 SIGNOFF_OUT=/var/cache/qiu-release/signoff/qiu_140 \
        SPLIT_FOLDER=build/split/grade_run_7 SPLIT_LABEL="grade run 7"
    make power-split BUILD=/var/cache/qiu-release12/flow_140 SIGNOFF_OUT=/var/cache/qiu-release12/signoff/qiu_140 \
        SPLIT_FOLDER=build/split/grade_run_8 SPLIT_LABEL="grade run 8"
    make check-power-split-bad BUILD=/var/cache/qiu-release12/flow SIGNOFF_OUT=/var/cache/qiu-release12/signoff/qiu \
        SPLIT_FOLDER=build/split/route_7

    make hold-cells BUILD=/var/cache/qiu-release/flow SPLIT_FOLDER=build/split/route_5
    make hold-cells BUILD=/var/cache/qiu-release12/flow SPLIT_FOLDER=build/split/route_7
    make hold-cells BUILD=/var/cache/qiu-release/flow_140 SPLIT_FOLDER=build/split/grade_run_7 \
        SETTINGS_FILE=flow/settings_140.tcl SHIFT_SDC=constraints/qiu_140_shift.sdc
    make hold-cells BUILD=/var/cache/qiu-release12/flow_140 SPLIT_FOLDER=build/split/grade_run_8 \
        SETTINGS_FILE=flow/settings_140.tcl SHIFT_SDC=constraints/qiu_140_shift.sdc

    make hold-cells BUILD=/var/cache/qiu-release12/flow SPLIT_FOLDER=build/split/route_7_slow HOLD_SCENE=slow
    make hold-cells BUILD=/var/cache/qiu-release12/flow SPLIT_FOLDER=build/split/route_7_func \
        SHIFT_SDC=constraints/qiu_func.sdc

The bad case stopped on each of its three copies::

    power split: FAIL build/split/route_7/bad/short_line.tsv line 100: 4 fields where the header has 6
    power split: FAIL build/split/route_7/bad/no_total.tsv has no column total_w
    power split: FAIL the parts add up to 16.8243 mW, sign-off gives 15.5936 mW (+7.893%)

What was not checked
--------------------

The link count is the flow's timer on the flow's extraction, not sign-off's.
Removing a hold cell takes out its own delay only, and the wire and the load
on the launching flop stay as routed. The slow corner and the functional
mode were counted on route 7 alone, with the last two commands above. At the
slow corner every link met both floors bare (at least 0.479 ns at zero
skew), and the functional mode gave the shift mode's counts within one
link. The split gives the spare flops no share of the clock buffers above
the leaves, so part of the other clock buffers' rise may also come with the
spares.
