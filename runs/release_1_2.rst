Release 1.2
===========

Release 1.2 puts spare cells into every layout that the base's scripts
build, rebuilds the base, the I/O ECO and the 140 MHz grade with them, and
adds the codeword port mask to both delivered revisions in metal alone. It
also takes in the review of release 1.1 (*Design review*, L-4 to L-6).

Spare cells
-----------

Spares 1 (``spares_1.rst``) placed 43 clusters whose reach was measured
along x and along y, which left points of the standard-cell area up to
212 um from a cluster in a straight line. Route 6 measured the reach in a
straight line, on a triangular grid 260 um along a line and 225 um between
lines, with clusters added where those that moved off a macro left cells
out of reach: 65 clusters of one flop, mux and buffer each, 849 cells.
Route 6 routed clean (setup +1.422 ns, hold +0.155 ns in the flow), but
metal 1 ran out of buffers by the host registers (``metal.rst``). Route 7
gives each cluster two flops, muxes, inverters and buffers, keeps cluster
points 25 um from macros along x and fills four rows, so that no spare
lands on the short rail beside the keep-out. A first trial of the larger kit
had left two tie cells there, cut off from VDD, and the route stage's grid
check stopped on them. Route 7 has 1,174 spares in 65 clusters.

Hold and the routed repairs
---------------------------

The base now takes the grade's reading of sign-off's corners (capacitance
x1.12 at the slow corner, x0.88 at the fast one) and its hold margin of
0.15 ns in the functional stages (L-4). On route 7 as first built, the
routed repairs then aimed at 0.15 ns (functional) and 0.18 ns (scan shift)
once any end fell under its floor, and inserted 1,380 and 1,915 hold
buffers, most of them on scan links between 0.1 and 0.18 ns. That left the
routed utilization at 55.1%, over the 55% that ``make check-final`` allows.
The routed repairs now aim 0.02 ns over their floors (0.12 and 0.14 ns),
which changed 105 nets and gave 54.8%. The flow extracts with sign-off's
extractor (L-6, ``grade_140_extraction.rst``), so its floors need no more
margin than that.

Hold by mode and corner, from sign-off (ns):

============= ====== ======= ======= ======= =================
level         mode   slow    typical fast    fast, release 1.1
============= ====== ======= ======= ======= =================
base          func   +0.441  +0.269  +0.157  +0.062
base          shift  +0.441  +0.269  +0.159  +0.048
I/O ECO       func   +0.441  +0.269  +0.157  +0.062
I/O ECO       shift  +0.441  +0.269  +0.159  +0.048
140 MHz grade func   +0.351  +0.256  +0.146  +0.173
140 MHz grade shift  +0.351  +0.255  +0.146  +0.180
============= ====== ======= ======= ======= =================

The grade's hold is lower than in release 1.1 because its routed repairs
now aim at 0.12 and 0.14 ns instead of 0.15 and 0.18 ns.

Placed timing
-------------

Placement now gives the SRAM clock pins the lead that the tree will give
them, as a negative latency (L-5). The instruction SRAM read into the fetch
line buffer, which showed -0.41 ns at placement in every grade run, reads
+0.518 ns in g140 8 and +1.730 ns in route 7 (``make path-groups
PATH_STAGE=placed``).

Against release 1.1
-------------------

Figures from sign-off unless the row says otherwise.

=================================== ============ ============ ============ ============
figure                              base 1.1     base 1.2     grade 1.1    grade 1.2
=================================== ============ ============ ============ ============
placed cells                        28,805       32,703       32,604       32,907
of them spares                      0            1,174        0            1,174
cell area (um2)                     525,848      567,862      552,133      565,206
utilization, routed                 53.3%        54.8%        54.2%        54.7%
utilization without spares          53.3%        54.1%        54.2%        54.0%
setup, functional, slow (ns)        +1.137       +1.361       +0.285       +0.411
setup, scan shift, slow (ns)        +1.104       +0.849       +0.314       +0.432
hold, worst (ns)                    +0.048       +0.157       +0.173       +0.146
power on the workload (mW)          14.05        15.59        16.68        18.26
static drop                         0.091%       0.110%       0.109%       0.113%
clock skew, slow (ns)               0.158        0.297        0.178        0.223
chain lengths, clk / hclk           667-668 / 91 685-686 / 95 667-668 / 91 685-686 / 95
=================================== ============ ============ ============ ============

The I/O ECO moved the same 18 cells and rerouted 36 nets in eco 3 as in
eco 2, and its clock tree is the base's cell for cell (``make eco-check``:
1,171 cells in the same places with the same 4,913 sinks). Its setup is
+0.848 ns and its hold +0.157 ns. The power rose with the 134 spare flops,
which are clocked, and with the hold buffers. The ``clk`` skew at the slow
corner rose to 0.276 ns in the clock report, whose latest sinks are queue 5
and 6 registers on leaves that also carry two spare flops; the cause was not
traced further.

Metal revisions
---------------

Metal 2 made ``qiu_metal`` from route 7 and ``qiu_eco_metal`` from eco 3
with the same 80 spares and 159 changed nets (``metal.rst``).

The release run
---------------

Release 1.2 is ``make signoff SIGNOFF_FLAGS=--release THREADS=4
ROUTE_THREADS=8`` on a clean clone of ``6ad8b95`` with an empty build
folder. It took 61 minutes on 15 cores and ended with exit status 0:

============== ============== ======== =====================================
level          verdict        checks   record
============== ============== ======== =====================================
qiu            SIGNOFF PASS   30       18 of 18 figures as in route 7
qiu_eco        SIGNOFF PASS   31       18 of 18 figures as in eco 3
qiu_140        SIGNOFF PASS   30       18 of 18 figures as in g140 8
qiu_metal      SIGNOFF PASS   31       18 of 18 figures as in metal 2
qiu_eco_metal  SIGNOFF PASS   31       18 of 18 figures as in metal 2
============== ============== ======== =====================================

Every own check passed and every bad case failed as it must
(``excerpts/release_1_2_checks.txt``): the prerequisites, the floorplan,
spare and routed checks of each layout, the clock reports, scan shift
through all eight chains and the four-state check on every final netlist,
the I/O ECO's clock tree and change count, the equivalence of the ECO with
the base and of the two metal revisions, and the views of all five levels.
The five final DEFs equal those of route 7, eco 3, g140 8 and metal 2 byte
for byte. The sign-off reports are in ``excerpts/release_1_2_base.txt``,
``release_1_2_eco.txt``, ``release_1_2_140.txt``, ``release_1_2_metal.txt``
and ``release_1_2_eco_metal.txt``.

Not checked
-----------

The extra DRC rules ran in the whole sign-off of route 7, eco 3, g140 8 and
metal 2, not in release mode. Density rules were not run, and the SRAMs are
black boxes to DRC and LVS.
