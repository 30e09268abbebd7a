Power and area recovery
=======================

Release 1.2 added the spare cells and rebuilt every level (route 7, eco 3,
g140 8). Against release 1.1 the base's power rose from 14.05 to 15.59 mW,
its standard-cell area from 525,848 to 567,862 um2 and its ``clk`` skew at
the slow corner from 0.158 to 0.297 ns in sign-off. Release 1.3 recovers
power and area with the RTL, outline, keep-out, pins, macro places, supply
grid, SRAM clock leads and spare plan unchanged. Route 8 is the recovered
base, g140 9 the recovered grade, eco 4 the I/O ECO on route 8, and metal 6
the two metal revisions made from route 8 and eco 4. The trials that led to
them are numbered apart.

The split
---------

``power_split.rst`` split route 7 and g140 8 by cell group. From release 1.1
to 1.2 the base rose 1.542 mW, and the clock network carried 1.501 mW of it:
the spare flops 0.653 mW, their share of the leaves 0.397 mW and the other
clock buffers 0.451 mW. The 2,719 extra hold and delay cells cost 22,241 um2
but only 0.103 mW, since they switch with scan data alone. So the clock tree
came first for power and the hold cells first for area.

Route 8 and g140 9, from sign-off's power report on the workload (``make
power-split``):

=============================== ======= ======= =========== ===========
Power (mW)                      route 7 route 8 g140 8      g140 9
=============================== ======= ======= =========== ===========
clock buffers                   5.346   3.768   6.155       4.373
clock gates                     0.185   0.183   0.223       0.222
spare flops' share of leaves    0.397   0.280   0.445       0.373
spare flops                     0.653   0.648   0.792       0.786
**clock network**               6.581   4.880   7.615       5.753
**sequential**                  7.206   7.144   8.691       8.630
**hold and delay**              0.115   0.008   0.119       0.082
**rest**                        1.692   1.839   1.836       1.884
**total** (sign-off power_mw)   15.594  13.871  18.261      16.349
=============================== ======= ======= =========== ===========

============================ ====== ======= ====== ======= ====== ======= ====== =======
\                            route 7        route 8        g140 8         g140 9
---------------------------- -------------- -------------- -------------- --------------
Cells and area               cells  area    cells  area    cells  area    cells  area
============================ ====== ======= ====== ======= ====== ======= ====== =======
clock buffers and gates      1,171  25,111  1,294  16,442  1,170  24,222  1,145  15,801
spare flops                  134    8,510   134    8,510   134    8,510   134    8,510
hold buffers                 3,106  26,087  704    6,893   2,969  22,921  419    3,085
other delay cells            126    1,989   36     530     88     1,393   39     586
logic                        --     --      15,561 143,650 --     --      15,164 140,725
repair buffers               --     --      3,823  25,839  --     --      4,821  32,543
ties and diodes              2,144  15,560  673    4,874   --     --      391    2,832
standard cells (sign-off)    32,703 567,862 28,743 525,779 32,907 565,206 28,554 522,750
============================ ====== ======= ====== ======= ====== ======= ====== =======

Areas are in um2. The spare flops still take 0.648 mW, as any flop on an
ungated clock does, and stay on that clock.

The clock tree
--------------

The tree is balanced on estimated wires. In route 7 the routed wires of its
upper nets go round the SRAM rows (``clknet_6_27__f`` took 1,188 um against
289 um of bounding box), which spread the registers' arrivals over 0.276 ns
in the clock report, although the same tree read 0.124 ns on the placement's
estimate. A tighter ``-max_skew`` and no non-default rule did not change
that (trials 3 to 5). The fix works on the extracted layout: each branch
whose earliest register arrives more than 0.14 ns before the latest register
gets a buffer at its input, tried from the register root down, so that one
buffer serves every leaf below it, and the repaired layout is balanced once
more on its own extraction.

The tree's power came from its slew and its cells. The libraries' own pace
gave 84 ps at the typical corner, and a bound of 0.18 ns at the slow corner
(about 0.10 ns typical, under sign-off's 0.15 ns) took the clock power
from 5.93 to 4.53 mW (trials 1 and 2, 14.075 mW in all, with the shared
ties). ``buf_16`` took 0.6 mW of internal power on
the ungated branches, and a tree of ``buf_2`` to ``buf_8`` with a ``buf_8``
trunk took another 0.2 mW off (trial 13).

Clock report of route 7 and route 8 (``make clock-report``)::

    route 7
    clock report: slow clk  registers  4801  insertion 2.046 / 2.138 / 2.323 ns  skew 0.276 ns (limit 0.300)
    clock report: slow clk  SRAM clocks  17  1.650 to 1.799 ns, lead on the registers 0.438 ns
    clock report: fast clk  registers  4801  insertion 0.979 / 1.022 / 1.184 ns  skew 0.205 ns (limit 0.300)
    clock report: fast clk  SRAM clocks  17  0.787 to 0.880 ns, lead on the registers 0.209 ns
    route 8
    clock report: slow clk  registers  4801  insertion 2.308 / 2.375 / 2.444 ns  skew 0.135 ns (limit 0.300)
    clock report: slow clk  SRAM clocks  17  1.735 to 1.828 ns, lead on the registers 0.575 ns
    clock report: fast clk  registers  4801  insertion 1.002 / 1.063 / 1.194 ns  skew 0.191 ns (limit 0.300)
    clock report: fast clk  SRAM clocks  17  0.796 to 0.841 ns, lead on the registers 0.244 ns

In g140 8 and g140 9 the slow-corner skew was 0.220 and 0.153 ns, the mean
insertion delay 2.477 and 2.621 ns, and the SRAM lead 0.949 and 0.879 ns.
The registers' mean insertion delay rose by 0.237 ns in the base and
0.144 ns in the grade at the slow corner, more than the 0.05 ns that a top
could take without a change, so the integration notes give the new figures.

Hold and the hold cells
-----------------------

The hold floors are derived in the specification (Hold floors) from the
flow's agreement with sign-off. Once the tree is balanced, the routed
repair takes out the hold cells of the earlier stages and puts back what
the extraction needs (trial 21, 448 taken out). Route 8's flow and sign-off
read hold as follows:

============== ====== =========== =============
mode           corner flow (ns)   sign-off (ns)
============== ====== =========== =============
functional     slow   +0.222      +0.206
functional     fast   +0.073      +0.0725
scan shift     slow   +0.223      +0.206
scan shift     fast   +0.073      +0.062
============== ====== =========== =============

Hold and delay cells by cause (``make hold-cells``):

================ ====== ======= ====== ======= ====== ======= ====== =======
\                route 7        route 8        g140 8         g140 9
---------------- -------------- -------------- -------------- --------------
Cause            cells  area    cells  area    cells  area    cells  area
================ ====== ======= ====== ======= ====== ======= ====== =======
scan links       2,249  17,199  170    1,252   2,385  18,349  162    1,176
SRAM inputs      735    8,266   489    5,463   363    2,858   149    1,081
ports            151    1,892   74     657     140    1,829   141    1,370
other            97     719     7      51      169    1,279   6      44
all              3,232  28,076  740    7,423   3,057  24,315  458    3,671
================ ====== ======= ====== ======= ====== ======= ====== =======

Scan links under the new floors, in scan shift at the fast corner:

===================================== ======= ======= =======
links under the floor                 route 7 route 8 g140 9
===================================== ======= ======= =======
0.05 ns, skew-held links              8       27      2
hold cells on them                    31      67      6
0.05 ns, cell-held links              0       0       0
0.065 ns, skew-held links             31      29      4
0.065 ns, cell-held links             0       0       0
least bare slack at zero skew (ns)    0.166   0.168   0.168
===================================== ======= ======= =======

No link is held down by its cells, and at the new floors only 27 links of
route 8 are held down by skew, with 504 um2 of hold cells. A restitch could
save at most that, so the chains keep their order.

Sizing recovery
---------------

The routed repair recovers power and area off the critical paths after
setup repair, while every functional path keeps 0.65 ns of setup. The metal
ECO's mask puts up to 0.48 ns ahead of each trigger register and host read
data register and can resize nothing, so 0.65 ns keeps its change's delay
and the 0.1 ns floor. Every buffer and inverter ahead of a reset pin is kept
as it is, because scan shift reads the reset trees 0.51 ns later than the
functional mode. A first try at placement (trial 7) left scan shift at
-0.146 ns and was dropped. The base also drops the buffers that
timing-driven placement adds (7.8% of cell area on paths with over 1.3 ns
of slack). The grade keeps them, since without them its routed registers
spread over 0.376 ns and two rounds of balancing left 0.224 ns (trial 18).

Trials
------

Figures from sign-off's slack, clock, electrical and power checks where a
trial had them, otherwise the flow's. Area is the standard-cell area without
decap and fill, skew the clock report's at the slow corner.

===== ============================================ ====== ======== ====== ====== ==========================
trial change                                       power  area     skew   setup  result
                                                   (mW)   (um2)    (ns)   (ns)
===== ============================================ ====== ======== ====== ====== ==========================
1     slew bound 0.18 ns, hold floors 0.05 ns      --     548,725  0.298  --     kept
2     tie cells shared within 30 um, fanout 8      14.075 531,525  0.251  --     kept, skew over the aim
3     no non-default rule on the tree              --     --       0.267  --     dropped
4, 5  tree -max_skew 0.06 and 0.10 ns              --     533,637  0.261  --     dropped
                                                          528,001  0.274
6     a buf_2 ahead of each early leaf             --     531,862  0.169  +1.227 kept
7     sizing recovery at placement                 --     --       --     -0.146 dropped, scan shift missed
8     sizing recovery on the routed layout, reset  --     530,079  --     +0.742 kept
      trees kept
9     one SRAM delay buffer out                    14.214 527,252  0.174  +0.769 kept
10    rows without a rail blocked, branches        14.219 --       0.169  +0.766 kept, electrical failed on
      balanced from the root with buf_1                                          two SRAM inputs
11    slew bound 0.22 ns                           14.199 --       0.314  --     dropped, balancing
                                                                                 overshot
12    grade with trial 10's code                   --     --       0.208  --     window narrowed to 0.14 ns
13    no buf_16, buf_8 trunk, balance cell a       13.995 --       0.166  --     kept, SRAM lead 0.659 ns
      quarter of the drive, repair after recovery                                over its window
14    SRAM lead set after the balancing            13.908 527,261  0.171  +0.886 kept
15    sizing recovery at placement, reset trees    --     527,041  0.239  --     dropped, routed spread
      kept                                                                       0.421 ns
16    balanced again on the repaired extraction    13.958 527,950  0.159  +0.886 kept, grade shift hold
                                                                                 +0.0325 ns
17    no timing buffers from placement             13.870 526,586  0.156  +0.696 kept
18    the same in the grade                        --     --       0.224  --     dropped for the grade
19    scan shift floor 0.065 ns                    --     526,586  0.156  +0.696 kept
20    buf_1 in the tree                            --     530,844  0.179  --     dropped
21    hold cells of the earlier stages taken out   13.871 525,779  0.135  +0.671 route 8
===== ============================================ ====== ======== ====== ====== ==========================

Trial 9's grade build put a clock buffer on a row whose rail the grid's
widened keep-out had cut, which stopped the route stage's grid check. Every
row stretch without a rail now gets a placement blockage (trial 10). Trial
13 mended trial 10's two SRAM input slews with a design repair after the
recovery. Trial 16's grade read +0.0325 ns of hold in scan shift, at a
``scan_in`` port, where the flow had read +0.055 ns, which set the shift
floor of trial 19.

Against releases 1.1 and 1.2
----------------------------

Figures from sign-off unless the row says otherwise.

=================================== ========== ========== ========== ========== ========== ==========
figure                              base 1.1   base 1.2   base 1.3   grade 1.1  grade 1.2  grade 1.3
=================================== ========== ========== ========== ========== ========== ==========
placed cells                        28,805     32,703     28,743     32,604     32,907     28,554
of them spares                      0          1,174      1,174      0          1,174      1,174
cell area (um2)                     525,848    567,862    525,779    552,133    565,206    522,750
utilization, routed                 53.3%      54.8%      53.3%      54.2%      54.7%      53.2%
utilization without spares          53.3%      54.1%      52.7%      54.2%      54.0%      52.6%
setup, functional, slow (ns)        +1.137     +1.361     +0.671     +0.285     +0.411     +0.464
setup, scan shift, slow (ns)        +1.104     +0.849     +1.631     +0.314     +0.432     +0.614
hold, worst (ns)                    +0.048     +0.157     +0.062     +0.173     +0.146     +0.085
power on the workload (mW)          14.05      15.59      13.87      16.68      18.26      16.35
clock skew, slow, sign-off (ns)     0.158      0.297      0.174      0.178      0.223      0.147
clock skew, slow, clock report (ns) 0.149      0.276      0.135      --         0.220      0.153
mean insertion, slow (ns)           --         2.138      2.375      --         2.477      2.621
mean insertion, fast (ns)           --         1.022      1.063      --         1.161      1.171
=================================== ========== ========== ========== ========== ========== ==========

Worst paths
-----------

============== ====== ======= ========================================= =============================================
level, mode    check  slack   from                                      to
============== ====== ======= ========================================= =============================================
base, func     setup  +0.671  ``u_exec.exec_forward_classical[0]``      ``u_exec.mem_result[30]``
base, shift    setup  +1.631  ``rst_n``                                 ``g_queue[0].u_queue.write_pointer[2]`` reset
base, func     hold   +0.073  ``g_queue[2].u_queue.fetch_entry[9]``     ``u_timestamp.g_bus[2].bus_entry[10]``
base, shift    hold   +0.062  ``scan_in[3]``                            ``u_regfile.g_register[2].value[31]``
grade, func    setup  +0.464  ``u_imem1.u_macro``                       ``u_fetch.line_buffer[75]``
grade, shift   setup  +0.614  ``rst_n``                                 ``spare_54_flop1`` reset
grade, func    hold   +0.085  ``haddr[11]``                             ``u_ahb.bridge_index[9]``
grade, shift   hold   +0.085  ``haddr[11]``                             ``u_ahb.bridge_index[9]``
============== ====== ======= ========================================= =============================================

What stays open
---------------

The base's cell area is 69 um2 under its goal, which leaves no room for a
change that adds cells. The balancing reads new buffers without extracted
wires, so its first round can miss by up to 0.05 ns, and the second round
on the repaired extraction is what brings the skew under its aim. The
registers' mean insertion delay is not held to release 1.2's. Release 1.1's
clock report skew of the base (0.149 ns) is from its own record.
