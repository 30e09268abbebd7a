Release 1.5
===========

Release 1.5 lays every level out again from the RTL that ``37cf3c3`` and
``49d04c2`` changed: a queue takes one entry for each stamp, each reset
reaches the other domain's registers and the SRAM pins only at a clock
edge, and a repeated stamp counts one edge later, with the head drops of
its cycle. It follows the release trial of ``488dd08``
(``release_trial.rst``), which passed every sign-off check but the record
of figures and failed the project's SRAM clock lead check.

The run
-------

``make signoff SIGNOFF_FLAGS=--release THREADS=4 ROUTE_THREADS=8`` on a
clean clone of ``67ae540`` with an empty build folder. It built every level
from synthesis and ran every sign-off and own check in 58 minutes on 15
cores, and ended with exit status 0. The lines quoted below are in
``excerpts/release_1_5.txt`` (picked from the make log with grep). The
base's final DEF is byte for byte the one that the runs of record below
were made on.

============== ============ ============ ========== ========= ===========
level          verdict      setup (ns)   hold (ns)  power     cell area
                                                    (mW)      (um2)
============== ============ ============ ========== ========= ===========
qiu            SIGNOFF PASS +0.793       +0.099     13.96     525,637
qiu_eco        SIGNOFF PASS +0.793       +0.099     13.96     525,637
qiu_140        SIGNOFF PASS +0.341       +0.099     16.09     521,096
qiu_metal      SIGNOFF PASS +0.393       +0.100     13.98     525,637
qiu_eco_metal  SIGNOFF PASS +0.393       +0.100     13.98     525,637
qiu_q512       SIGNOFF PASS +0.604       +0.095     14.71     534,355
============== ============ ============ ========== ========= ===========

Setup is the functional mode's at the slow corner, hold the worst of both
modes at the fast corner. Every goal passed: on the base 525,637 um2 of
standard cells (goal 525,848) and 13.96 mW on the workload (goal 14.05), on
the 140 MHz grade 521,096 um2 (552,133) and 16.09 mW (16.68). Every
recorded figure held, from ``signoff.csv`` as renewed from the runs of
record.

The project's own checks passed on every level: the ECO check and its
frozen list, the ECO's and the metal revisions' equivalence, the clock
reports (SRAM lead 0.632 ns on the base, 0.631 ns on the ECO, 0.633 ns on
both metal revisions, 0.927 ns on the 140 MHz grade, within 0.15 ns of each
level's setting), the floorplan and spare checks, the routed spare check of
the metal revisions, scan shift through every chain and the four-state reset
check. Every bad case failed as it must.

Layout of the mended RTL
------------------------

The base was laid out from the RTL of ``49d04c2`` in the runs below, each
judged by the clock report and sign-off's placement check (standard-cell
area). Trial 22 also had a whole sign-off, not in release mode. Setup is
sign-off's where it ran.

=========== ============================================ ========= ========== ===========================
run         flow                                         SRAM lead area (um2) result
=========== ============================================ ========= ========== ===========================
trial 22    a buffer ahead of the SRAM branch while the  0.510 ns  535,041    every check but goals
            routed lead is over 0.58 ns                                       (area, 14.10 mW); setup
                                                                              +0.629 ns
trial 23    the same, while it is over 0.60 ns           0.494 ns  534,870    area over the goal
trial 24    routed setting 0.65 ns, tree 0.5 ns          0.694 ns  531,280    area over the goal
trial 25    trial 24 with the best of four synthesis     0.611 ns  533,460    area over the goal
            draws
trial 26    tree 0.6 ns, routed setting 0.75 ns, one     0.771 ns  526,420    area over the goal
            synthesis draw
route 9     trial 26 with the best of four synthesis     0.632 ns  525,637    SIGNOFF PASS, whole run,
            draws                                                             figures recorded
=========== ============================================ ========= ========== ===========================

The release trial of ``488dd08`` had ended with a lead of 0.668 ns, over
the clock report's 0.65 ns, because the routed balancing delays early
register branches and so raises the registers' mean arrival. Taking the
lead back to 0.5 ns (trials 22 and 23) cost about 14,000 um2 of standard
cells against the trial's 520,950 um2: the SRAM input hold cells follow the
lead closely (636 cells and 5,899 um2 at 0.51 ns in trial 22, 246 cells and
2,223 um2 at 0.69 ns in trial 24, by ``make hold-cells``), and a shorter
lead leaves the SRAM reads less setup for the sizing recovery. The routed
layout therefore got a lead setting of its own (``sram_clock_lead_routed``),
and the tree's setting rose to 0.6 ns.

Synthesis of the changed RTL came out 408 cells and 3,274 um2 larger than
that of ``488dd08``'s RTL, with three more registers: a synthesis build
hangs on the order in which gates are met, and any change of the text
draws the cells anew. Synthesis now keeps the best of four draws by its
estimate (21,170 cells, 1,412,819 um2). One draw and four draws gave
526,420 and 525,637 um2 on the same flow (trials 26 and route 9). The
margin of 211 um2 under the goal is small, and is listed under Open items
in the README.

On route 9's flow, the I/O ECO first read a hold miss at an SRAM input on
placement estimates that the base's extraction does not have, and its hold
repair put 88 buffers into signed-off logic; the ECO now holds every cell
but the 18 moved port buffers (eco 5: 18 cells moved, none added or
resized). The 140 MHz grade's and the derivative's first sign-off runs on
the new testbench failed the ``queues`` run, whose aimed host accesses
could not reach every cycle at 7.142 ns; the testbench now moves ``clk``
against ``hclk`` before each START and shifts its second programs by four
cycles (*Testbench*).

Runs of record
--------------

Route 9 (base), eco 5, g140 10, metal 7 (both metal revisions) and q512 4
are the layouts of this release. Route 9 had a whole sign-off, not in
release mode, with SIGNOFF PASS, and the figures of all six levels were
written to ``signoff.csv`` by ``--record`` runs of the checks that give
figures (the whole sign-off on the base). The metal change on route 9 and
eco 5 is described in ``metal.rst`` (Metal 7).
