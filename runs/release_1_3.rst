Release 1.3
===========

Release 1.3 recovers the power and area that the spare cells and the hold
floors of release 1.2 had added, and rebuilds the base, the I/O ECO, the
140 MHz grade and both metal revisions on the recovered layouts. It also
takes in the review of release 1.2 (*Design review*, N-1 to N-6) and of the
plan for this release (Q-1 to Q-5). The trials and their figures are in
``recovery.rst``.

What changed
------------

* The clock tree aims at a slew of 0.18 ns at the slow corner, leaves out
  ``buf_16`` and has a ``buf_8`` trunk. The routed repair balances its
  early branches on the extracted layout, twice if needed, because the
  routed wires of its upper nets go round the SRAM rows.
* Tie cells are shared within 30 um, up to the fanout limit, which cut
  2,144 ties to a few hundred.
* The hold floors follow from the flow's agreement with sign-off
  (*Specification*, Hold floors): 0.05 ns before routing and on the routed
  layout, 0.065 ns in scan shift. The routed repair takes out the earlier
  stages' hold cells once the tree is balanced.
* The routed repair recovers power and area while every functional path
  keeps 0.65 ns of setup, with the reset trees left as they are.
* The base drops the buffers of timing-driven placement, and the grade
  keeps them.
* Row stretches whose rail the grid's widened keep-out cut get a placement
  blockage.
* The I/O ECO's frozen exception list is held to the ECO's own list of
  changes, the metal ECO has a stop case and a spare diode repair, and five
  new case programs catch 11 of the 15 mutants that other draws had left.

The runs of record
------------------

Route 8 (base), eco 4 (I/O ECO), g140 9 (grade) and metal 6 (both metal
revisions) are recorded in ``signoff.csv``. Route 8 had a whole sign-off
with the kit's extra DRC rules (SIGNOFF PASS, 29 checks). Eco 4, g140 9 and
metal 6 were recorded from sign-off's design, bench, size, placement,
routing, power, slack, exception, constraint, SDC and clock checks, which
give every recorded figure, and their other checks ran in the release run
alone.

The release run
---------------

Release 1.3 is ``make signoff SIGNOFF_FLAGS=--release THREADS=4
ROUTE_THREADS=8`` on a clean clone of ``33e6369`` with an empty build
folder. It took 95 minutes on 15 cores, of which the first 10 shared the
machine with a run of the test command, and ended with exit status 0:

============== ============== ======== =====================================
level          verdict        checks   record
============== ============== ======== =====================================
qiu            SIGNOFF PASS   29       18 of 18 figures as in route 8
qiu_eco        SIGNOFF PASS   30       18 of 18 figures as in eco 4
qiu_140        SIGNOFF PASS   29       18 of 18 figures as in g140 9
qiu_metal      SIGNOFF PASS   30       18 of 18 figures as in metal 6
qiu_eco_metal  SIGNOFF PASS   30       18 of 18 figures as in metal 6
============== ============== ======== =====================================

The goals of the base and the grade passed in the same run: power
13.871 mW (at most 14.05 mW) and 16.349 mW (16.68 mW), standard-cell area
525,779 um2 (525,848 um2) and 522,750 um2 (552,133 um2), sign-off's ``clk``
skew 0.174 ns and 0.147 ns (0.2 ns), hold +0.062 ns and +0.085 ns
(+0.03 ns) and setup +0.671 ns and +0.464 ns. The five final DEFs equal
those of route 8, eco 4, g140 9 and metal 6 byte for byte.

Every own check passed and every bad case failed as it must
(``excerpts/release_1_3_checks.txt``): the prerequisites, the floorplan,
spare and routed checks of each layout, the clock reports, scan shift
through all eight chains and the four-state check on every final netlist,
the I/O ECO's clock tree, change count and frozen exception list, the
equivalence of the placed base with the RTL, of the ECO with the base and
of the two metal revisions, the metal ECO's stop case, and the views of
all five levels, whose LEFs equal their start revisions' and the base's.
The base's LEF also equals release 1.2's apart from its header line, which
names the layout it came from. The sign-off reports are in
``excerpts/release_1_3_base.txt``, ``release_1_3_eco.txt``,
``release_1_3_140.txt``, ``release_1_3_metal.txt`` and
``release_1_3_eco_metal.txt``.

The test command (``.ci/run`` with an empty home folder, ``CI=true``) ran
on a clean clone of the same commit and passed all six steps in 11 minutes.

Not checked
-----------

The kit's extra DRC rules ran in route 8's whole sign-off only, since
release mode leaves them out on a block of over 10,000 cells. Density rules
were not run, and the SRAMs are black boxes to DRC and LVS. The I/O ECO's
and the metal revisions' layouts were not run with the extra rules in this
release.
