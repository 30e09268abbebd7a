Release 1.4.1
=============

Release 1.4.1 takes in the review of release 1.4 (*Design review*, U-1 to
U-5). Its layouts are release 1.4's. Two testbench cases and the sign-off
run changed, so every level was signed off again from a clean clone.

What changed
------------

* ``timeline_shots`` plays its last codeword on queues 2, 3 and 7, so that
  queue 3's head holds an entry past the 2\ :sup:`18` wrap while the
  timeline is below it, a check of the waits case that release 1.4 removed
  (U-5). The case keeps its cycle count.
* ``queue_hold`` sends 600 ``qcwr`` stamped two cycles apart, so that issue
  holds on a nearly full queue at either depth. At 300 the 512-entry
  derivative never filled its queue, and a mutant that lets a ``qcwr``
  ignore the hold survived its ``--seed 3`` draw (U-3).
* ``make signoff`` runs the kit's antenna deck on the base and on the
  derivative, with a bad case, beside the sign-offs (U-4).
* The README is a short hand-off page. The other levels' tables and
  pictures are in *Delivered levels*, the build targets in *Building and
  checking* and the release sections in the release history (U-2), and the
  RTL freeze section names the one RTL change since the freeze (U-1).

The release run
---------------

Release 1.4.1 is ``make signoff SIGNOFF_FLAGS=--release THREADS=4
ROUTE_THREADS=8`` on a clean clone of ``0fd6b1f`` with an empty build
folder. It took 102 minutes on 15 cores and ended with exit status 0. Its first
38 minutes shared the machine with two to four single-core runs of the
antenna deck on release 1.4's layouts, and its first 6 minutes with the
end of a run of the test command.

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

Every goal passed in the same run. The six final DEFs equal release 1.4's
byte for byte, and so do the base's synthesized netlist, the five released
LEFs and the derivative's LEF. The figures of every level are therefore
those of release 1.4 (``release_1_4.rst``).

Every own check passed and every bad case failed as it must
(``excerpts/release_1_4_1_checks.txt``), as in release 1.4, and the kit's
antenna deck found no marker of its 31 rules on the base and on the
derivative, after failing on its bad case::

    antenna-deck: PASS 31 antenna rules, no marker
    antenna-deck: FAIL 12 markers in 6 of 31 rules (build/scripts/antenna_bad/bad_antenna_bad_antenna.lyrdb)
    antenna-deck-bad: the long wire broke Ant.b, as it must
    antenna-deck: PASS 31 antenna rules, no marker

The sign-off reports are in ``excerpts/release_1_4_1_base.txt``,
``release_1_4_1_eco.txt``, ``release_1_4_1_140.txt``,
``release_1_4_1_metal.txt``, ``release_1_4_1_eco_metal.txt`` and
``release_1_4_1_q512.txt``. The testbench's runs passed on the RTL and on
the synthesized and final netlists of every level, from three random starts
and from all ones (``gatesim``).

The test command (``.ci/run`` with an empty home folder, ``CI=true``) ran
on a clean clone of ``210ce6a``, which differs from the release commit in
documents alone, and passed all seven steps in 12 minutes, its last 6
beside the start of the release run. It passed them again on a clean clone
of the record's commit, ``d11ca4c``, in 12 minutes beside a single-core
timing of the testbench.

Not checked
-----------

Release mode leaves the kit's extra DRC rules out on a block of over 10,000
cells. They ran outside release mode on every delivered layout of release
1.4, which this release rebuilt byte for byte (``extra_rules.rst``). Density
rules were not run, and the SRAMs are black boxes to DRC, LVS and the
antenna deck. The antenna deck ran on the other four layouts from release
1.4's GDS outside this run (``extra_rules.rst``). The metal revisions'
seeded mutant draws were not run again.
