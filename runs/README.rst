Runs
====

Each row is one run of the flow on the full design. Setup figures are at the
slow corner and hold figures at the fast one, both in the functional mode,
unless the note says otherwise. Placement runs are timed with ideal clocks
and estimated wires, routed runs with extracted wires (sign-off's figures
where a sign-off was run). Overflow is that of the global route after repair
and counts only gcell edges without a free track. Area is the standard cell
area without fill.

=========== =================== ======== ======== ========= ======== ========= ========== ==============================
Run         Stage reached       WNS (ns) TNS (ns) Hold (ns) Overflow DRC count Area (um2) Record
=========== =================== ======== ======== ========= ======== ========= ========== ==============================
synth 1     synthesis           --       --       --        --       --        --         18,810 cells, 4,417 registers
place 1     detailed placement  -1.242   --       --        --       --        --         ``placement_fabric_reset.rst``
place 2     detailed placement  +1.24    0.00     -0.283    --       --        457,339    ``placement_fabric_reset.rst``
route 1     GDS, whole sign-off +1.415   0.00     +0.111    0        0         487,466    ``route_1.rst``
route 2     GDS, whole sign-off +1.397   0.00     +0.063    0        0         487,665    ``route_2.rst``
route 3     GDS, whole sign-off +1.137   0.00     +0.048    0        0         525,853    ``route_3.rst``
route 4     GDS, whole sign-off +1.104   0.00     +0.048    0        0         525,853    ``signoff_pass.rst``
eco 1       ECO, whole sign-off +1.102   0.00     +0.048    0        0         525,853    ``eco_1.rst``
route 5     GDS, whole sign-off +1.104   0.00     +0.048    0        0         525,848    ``route_5.rst``
eco 2       ECO, whole sign-off +1.102   0.00     +0.048    0        0         525,848    ``route_5.rst``
rel 1.0     both, release mode   +1.104   0.00     +0.048    0        0         525,848    ``release_1_0.rst``
g140 0      timing of route 5   -0.417   --       --        --       --        525,848    ``grade_140.rst``
g140 1      GDS, partial        +0.030   0.00     +0.040    0        --        --         ``grade_140.rst``
g140 2      GDS, partial        +0.284   0.00     +0.049    0        --        --         ``grade_140.rst``
g140 3      GDS, partial        +0.320   0.00     +0.055    0        --        --         ``grade_140.rst``
g140 4      GDS, partial        +0.249   0.00     +0.157    0        --        --         ``grade_140.rst``
g140 5      GDS, partial        +0.140   0.00     +0.157    0        --        --         ``grade_140.rst``
g140 6      GDS, stopped in DRC +0.064   0.00     +0.155    0        --        --         ``grade_140.rst``
g140 7      GDS, whole sign-off +0.285   0.00     +0.173    0        0         552,133    ``grade_140.rst``
rel 1.1     all, release mode    +1.104   0.00     +0.048    0        0         525,848    ``release_1_1.rst``
spare 1     GDS, logic sign-off +1.162   0.00     +0.087    0        --        535,950    ``spares_1.rst``
route 6     GDS, partial        +1.422   0.00     +0.155    0        --        --         ``release_1_2.rst``
metal 1     stopped, no spare   --       --       --        --       --        --         ``metal.rst``
route 7     GDS, whole sign-off +0.849   0.00     +0.157    0        0         567,862    ``release_1_2.rst``
eco 3       GDS, whole sign-off +0.848   0.00     +0.157    0        0         567,862    ``release_1_2.rst``
g140 8      GDS, whole sign-off +0.411   0.00     +0.146    0        0         565,206    ``release_1_2.rst``
metal 2     GDS, whole sign-off +0.847   0.00     +0.157    0        0         567,862    ``metal.rst``
rel 1.2     all, release mode    +0.849   0.00     +0.157    0        0         567,862    ``release_1_2.rst``
metal 3     routed, no repeater +1.359   0.00     +0.157    --       --        --         ``metal.rst``
metal 4     stopped on limits   +1.358   0.00     +0.157    --       --        --         ``metal.rst``
metal 5     diode, forced ratio +1.358   0.00     +0.157    --       --        --         ``metal.rst``
trial 1     GDS, flow           --       --       --        0        --        548,725    ``recovery.rst``
trial 2     GDS, power          --       --       --        0        --        531,525    ``recovery.rst``
trial 3     GDS, flow           --       --       --        0        --        --         ``recovery.rst``
trial 4     GDS, flow           --       --       --        0        --        533,637    ``recovery.rst``
trial 5     GDS, flow           --       --       --        0        --        528,001    ``recovery.rst``
trial 6     GDS, partial        +1.227   0.00     +0.092    0        --        531,862    ``recovery.rst``
trial 7     GDS, flow           -0.146   --       --        0        --        --         ``recovery.rst``
trial 8     GDS, flow           +0.742   0.00     +0.097    0        --        530,079    ``recovery.rst``
trial 9     GDS, partial        +0.769   0.00     +0.083    0        --        527,252    ``recovery.rst``
trial 10    GDS, partial        +0.766   0.00     +0.099    0        --        --         ``recovery.rst``
trial 11    GDS, partial        --       --       --        0        --        --         ``recovery.rst``
trial 12    grade, flow         --       --       --        0        --        --         ``recovery.rst``
trial 13    GDS, power          --       --       --        0        --        --         ``recovery.rst``
trial 14    GDS, partial        +0.886   0.00     +0.051    0        --        527,261    ``recovery.rst``
trial 15    GDS, flow           --       --       --        0        --        527,041    ``recovery.rst``
trial 16    GDS, partial        +0.886   0.00     +0.053    0        --        527,950    ``recovery.rst``
trial 17    GDS, partial        +0.696   0.00     +0.052    0        --        526,586    ``recovery.rst``
trial 18    grade, flow         --       --       --        0        --        --         ``recovery.rst``
trial 19    GDS, flow           +0.696   0.00     --        0        --        526,586    ``recovery.rst``
trial 20    GDS, flow           --       --       --        0        --        530,844    ``recovery.rst``
trial 21    GDS, partial        +0.671   0.00     +0.062    0        --        525,779    ``recovery.rst``
route 8     GDS, whole sign-off +0.671   0.00     +0.062    0        0         525,779    ``recovery.rst``
eco 4       ECO, partial        +0.671   0.00     +0.062    0        --        525,779    ``recovery.rst``
g140 9      GDS, partial        +0.464   0.00     +0.085    0        --        522,750    ``recovery.rst``
metal 6     GDS, partial        +0.672   0.00     +0.062    0        --        525,779    ``recovery.rst``
rel 1.3     all, release mode   +0.671   0.00     +0.062    0        0         525,779    ``release_1_3.rst``
q512 1      stopped in spares   --       --       --        --       --        --         ``q512.rst``
q512 2      GDS, flow           +0.636   0.00     +0.107    0        --        535,400    ``q512.rst``
q512 3      GDS, whole sign-off +0.697   0.00     +0.090    0        0         534,646    ``q512.rst``
drc 1.4     extra DRC rules      --       --       --        --       0         --         ``extra_rules.rst``
rel 1.4     all, release mode   +0.671   0.00     +0.062    0        0         525,779    ``release_1_4.rst``
rel 1.4.1   all, release mode   +0.671   0.00     +0.062    0        0         525,779    ``release_1_4_1.rst``
check 1.4.1 floorplan checks     --       --       --        --       --        --         ``spare_reach.rst``
trial       all, release mode   +1.000   0.00     +0.070    0        0         520,950    ``release_trial.rst``
trial 22    GDS, whole sign-off +0.629   0.00     +0.096    0        0         535,041    ``release_1_5.rst``
trial 23    GDS, flow           --       --       --        0        --        534,870    ``release_1_5.rst``
trial 24    GDS, flow           --       --       --        0        --        531,280    ``release_1_5.rst``
trial 25    GDS, flow           --       --       --        0        --        533,460    ``release_1_5.rst``
trial 26    GDS, flow           --       --       --        0        --        526,420    ``release_1_5.rst``
route 9     GDS, whole sign-off +0.793   0.00     +0.099    0        0         525,637    ``release_1_5.rst``
eco 5       ECO, partial        +0.793   0.00     +0.099    0        --        525,637    ``release_1_5.rst``
g140 10     GDS, partial        +0.341   0.00     +0.099    0        --        521,096    ``release_1_5.rst``
metal 7     GDS, partial        +0.393   0.00     +0.100    0        --        525,637    ``release_1_5.rst``
q512 4      GDS, partial        +0.604   0.00     +0.095    0        --        534,355    ``release_1_5.rst``
rel 1.5     all, release mode   +0.793   0.00     +0.099    0        0         525,637    ``release_1_5.rst``
drc 1.5     extra DRC rules      --       --       --        --       0         --         ``extra_rules.rst``
=========== =================== ======== ======== ========= ======== ========= ========== ==============================

The hold figure of place 2 is taken before the clock tree, with ideal
clocks, and is repaired in the clock tree stage. The DRC counts are
sign-off's, with the main and the extra rules. Route 1 also missed in scan
shift (hold -0.039 ns and a recovery of -14.743 ns) and ended in SIGNOFF
FAIL. Route 2 ended in SIGNOFF OPEN with only the three recovery items of
the pending file failing (-14.832 ns at the slow corner), and its figures
are recorded in ``signoff.csv``. Route 3 is the first run with seven
queues. Its hold figure is that of scan shift, and its sign-off failed only
on the pending rows that no longer applied and on the record of route 2's
figures.

Between route 2 and route 3, the six-queue layout was signed off once more
after the shift constraints had bounded ``hresetn`` as the tester's reset
(SIGNOFF PASS, ``excerpts/signoff_six_queues.txt``). Route 4 is the seven-queue
base rebuilt from synthesis on the merged tree and is the run of record in
``signoff.csv`` (``excerpts/signoff_base.txt``). Route 5 adds decap before
detailed routing and feeds the static drop analysis at the strap ends, and
eco 2 is the ECO on it. Both replace route 4 and eco 1 in ``signoff.csv``.
Release 1.0 (rel 1.0) rebuilt both from a clean clone and signed them off in
release mode against that record. Its setup figure is the base's, and the
ECO's was +1.102 ns.

The g140 rows are the 140 MHz grade, timed at 7.142 ns. Grade run 0 is the
base's routed layout (route 5) timed at the grade's period with the flow's
extraction, to find the paths to mend. Runs 1 to 6 were signed off on
slack, electrical and clock checks only (run 6 in a whole run that was
stopped in DRC once its setup figure was read), and their hold figure is the
worst of both modes. Runs 1 to 4 had a die one site column wider than the
base's. Grade run 7 is the grade's run of record in ``signoff.csv``. Release 1.1
(rel 1.1) rebuilt the base, the ECO and the grade from a clean clone and
signed all three off in release mode against that record; its row gives the
base's figures, and the grade's came out as in grade run 7.

Spare 1 placed the first spare cells, with their reach measured along x and
along y. Route 6 measured it in a straight line and was signed off in part
before metal 1 showed that one buffer a cluster was too few; its figures are
the flow's. Route 7, eco 3 and g140 8 are the base, the I/O ECO and the
grade with the spares of release 1.2, and metal 2 the two metal revisions
made from route 7 and eco 3, whose row gives ``qiu_metal``'s figures. The
setup figure is sign-off's worst over both modes, which in the base and its
revisions is that of scan shift (the functional mode has +1.361 ns in
route 7). These four are the
runs of record in ``signoff.csv``, and release 1.2 (rel 1.2) rebuilt them
all from a clean clone.

``power_split.rst`` splits the power of route 5, route 7 and grade runs 7
and 8 by cell group, counts their hold cells by cause and their scan links
under the hold floors, without a run of its own.

Metal 3 to 5 ran the metal script on route 7 in scratch folders, to see it
stop on the limits of the changed nets and repair an antenna violation with
a spare diode. Their figures are the flow's, in the functional mode, and
none of them is a revision of record.

Trials 1 to 21 led to the power and area recovery of release 1.3
(``recovery.rst``). Their figures are sign-off's where a partial sign-off
ran (slack, clock, electrical and power checks), otherwise the flow's, and
the trials table there gives their power and skew. Route 8, eco 4, g140 9
and metal 6 are the recovered base, I/O ECO, grade and metal revisions,
and the runs of record in ``signoff.csv``. Route 8 had a whole sign-off;
the others were recorded from the checks that give the recorded figures,
and release 1.3 (rel 1.3) ran every check on all five from a clean clone.
Metal 6's row gives ``qiu_metal``'s figures.

``mutant_draws.rst`` records sign-off's mutant checks with the default draw
and with ``--seed 2`` and ``--seed 3``, before and after the cases that were
written for the survivors of the released logic, and gives the reason for
each survivor that no case program reaches. It ran no flow, so it has no row
in the table.

The q512 rows are the 512-entry queue derivative ``qiu_q512`` on its own
outline. Run q512 1 stopped in the spare stage, q512 2 was timed by the flow
alone, and q512 3 had a whole sign-off, not in release mode. Their hold
figure is the worst of both modes.

Drc 1.4 ran sign-off's DRC check alone, with the kit's extra rules, on the
delivered GDS of eco 4, g140 9 and both metal revisions, which release
mode checks with the main rules alone (``extra_rules.rst``). Rel 1.4 is
release 1.4, every check on all six levels from a clean clone; its row
gives the base's figures, and ``release_1_4.rst`` the others. Rel 1.4.1
repeats it with the testbench and antenna deck of that release, on layouts
equal to release 1.4's.

The trial row without a number is the release-mode trial of ``488dd08``
(``release_trial.rst``). Trials 22 to 26 and route 9 are the base laid out
from the RTL of ``49d04c2``, on the way to the SRAM clock lead and area of
release 1.5; trial 22 had a whole sign-off, not in release mode, which
failed only its goals, and trials 23 to 26 are judged by the clock report
and sign-off's placement check. Route 9 had a whole sign-off, not in release
mode, and eco 5, g140 10, metal 7 and q512 4, on route 9's flow, were
recorded from the checks that give the recorded figures; their hold figure
is the fast corner's in the functional mode. Rel 1.5 is release 1.5, every
check on all six levels from a clean clone (``release_1_5.rst``). Drc 1.5
ran sign-off's DRC check alone, with the kit's extra rules, on the GDS of
all six levels of release 1.5, and the kit's antenna deck on the four that
the release run does not give it (``extra_rules.rst``).

``releases.rst`` lists what each release closed, from release 1.0 to
release 1.5, newest first.
