Release 1.4
===========

Release 1.4 adds the 512-entry queue derivative ``qiu_q512`` as a sixth
level, with the base's RTL under one define, its own outline and the base's
scripts, and keeps the five released levels as they were. It also takes in
the review of the plan for this release (*Design review*, T-1 to T-5) and of
release 1.3 (S-1 and S-2). The derivative's runs are in ``q512.rst``.

What changed
------------

* One define sets the queue depth (``rtl/qiu_config.svh``), 256 unless a
  design file defines ``QIU_QUEUE_DEPTH_512``, and names the SRAM of that
  depth, which the queue wrapper instantiates as ``u_macro`` at either
  depth. Pointer and count widths follow the depth. Synthesis, the
  simulator, the four-state check and the equivalence reference read the
  design file's include folders and defines.
* The specification states the stall rule once (Queue fill): the count that
  IS reads, the three writes in flight behind it and the exact peak of 256
  or 512 entries.
* The testbench prints the depth it was built for and fails when it differs
  from the level's own. The model and generators take the depth, and the
  model now stalls as the RTL does. A depth case in the ``timeline`` run
  fills every queue to the exact peak after a pointer wrap and across the
  stamp wrap. The core and fabric reset runs check the exact edges of
  survivors C and D.
* The floorplan finds macros by role and the queues' slots from the
  settings, can size the die from a routed cell area and cut short row
  pieces, the repair stages put resized spare flops back, and the
  floorplan check reads each level's macros, slots and port order from its
  settings. The base's layouts come out as before.
* ``make signoff`` builds and signs off the derivative beside the other
  levels and builds and checks its views, and the test command runs its
  lock, design and testbench checks and its early sign-off.

The released levels
-------------------

The base's synthesized netlist equals release 1.3's. The five released
levels were rebuilt from the changed sources (at ``0ce5c86``) and again
after the changed flow scripts (by the derivative's work and in this
release run): every final DEF and LEF equals release 1.3's byte for byte,
as does the metal revisions' reference netlist. The GDS files differ only
in their time stamps (0 of 34 layers differ by XOR on the base). No
released level needed a new sign-off for a change, and all five were
signed off again in this run.

The release run
---------------

Release 1.4 is ``make signoff SIGNOFF_FLAGS=--release THREADS=4
ROUTE_THREADS=8`` on a clean clone of ``566ee93`` with an empty build
folder. It took 92 minutes on 15 cores and ended with exit status 0. The
derivative was built and signed off beside the other levels, and its
output was printed before the views. The first 20 minutes shared the
machine with a run of the test command.

============== ============== ======== =====================================
level          verdict        checks   record
============== ============== ======== =====================================
qiu            SIGNOFF PASS   29       every figure as in route 8
qiu_eco        SIGNOFF PASS   30       every figure as in eco 4
qiu_140        SIGNOFF PASS   29       every figure as in g140 9
qiu_metal      SIGNOFF PASS   30       every figure as in metal 6
qiu_eco_metal  SIGNOFF PASS   30       every figure as in metal 6
qiu_q512       SIGNOFF PASS   29       every figure as in q512 3
============== ============== ======== =====================================

Every goal passed in the same run. The derivative's figures, beside the
base's from the same run:

=================================== ================== ==================
figure                              qiu                qiu_q512
=================================== ================== ==================
setup, worst mode and corner        +0.671 ns          +0.697 ns
hold, worst mode and corner         +0.062 ns          +0.090 ns
``clk`` skew, sign-off              0.174 ns           0.145 ns
``clk`` skew, clock report, slow    0.135 ns           0.147 ns
power on the workload               13.871 mW          14.197 mW
standard-cell area, spares in       525,779 um2        534,646 um2
static drop, worst rail             0.097%             0.082%
die area                            3.240 mm2          4.124 mm2
placed cells (without spares)       28,743 (27,569)    29,403 (28,121)
routed utilization (without spares) 53.3% (52.7%)      52.1% (51.6%)
=================================== ================== ==================

The base's power (at most 14.05 mW) and cell area (at most 525,848 um2)
goals and the grade's passed with release 1.3's figures, and every level
held its ``clk`` skew to 0.2 ns, its hold to +0.03 ns and its setup above
0. The derivative's die area lies within its goal of 3.88 to 4.17 mm2.
The six final DEFs equal those of route 8, eco 4, g140 9, metal 6 and q512
3 byte for byte, and the five released LEFs equal release 1.3's.

Every own check passed and every bad case failed as it must
(``excerpts/release_1_4_checks.txt``): the prerequisites, the floorplan,
spare and routed checks of each layout with the derivative's own bad
floorplan, the clock reports, scan shift through all eight chains and the
four-state check on every final netlist, the I/O ECO's clock tree, change
count and frozen exception list, the equivalence of the placed base with
the RTL, of the ECO with the base and of the two metal revisions, the metal
ECO's stop case, and the views of all six levels, with the derivative's
against its own pin table. The sign-off reports are in
``excerpts/release_1_4_base.txt``, ``release_1_4_eco.txt``,
``release_1_4_140.txt``, ``release_1_4_metal.txt``,
``release_1_4_eco_metal.txt`` and ``release_1_4_q512.txt``.

The test command (``.ci/run`` with an empty home folder, ``CI=true``) ran
on a clean clone of ``a481cd3``, which differs from the release commit in
documents and the bad floorplan case's generator alone, and passed all
seven steps in 19 minutes beside the release run. It passed them again on
a clean clone of the record's commit, ``2c23967``, in 9 minutes alone.

Not checked
-----------

Release mode leaves the kit's extra DRC rules out on a block of over
10,000 cells. They ran outside release mode on every delivered layout with
no marker: on route 8 in release 1.3, on eco 4, g140 9 and both metal
revisions in DRC runs of their own (``extra_rules.rst``), and on q512 3 in
its whole sign-off (``q512.rst``). Density rules were not run, and the
SRAMs are black boxes to DRC and LVS. The seeded mutant draws ran on the
base alone. The kit's antenna deck, which sign-off's DRC does not include,
was not run on any layout; it ran after this release (``extra_rules.rst``).
