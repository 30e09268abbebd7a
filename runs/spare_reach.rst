Spare reach and utilization of release 1.4.1
============================================

Run check 1.4.1 measures the spare clusters' reach and the utilization of
every layout of release 1.4.1, on the layouts as released, with the floorplan
check as it judges them now. The targets tables had compared 151.3 um with a
rule of 150 um and called it met, while the check passed up to 160 um from
the middle of each cluster's placed cells, and no record gave the
derivative's reach (*Design review*, V-1).

The check
---------

The spare stage plans its points so that every sample of the
standard-cell area lies within 150 um of one, and its log says so (``every
sample within 150.0 um``). The floorplan check measured reach only from the
middle of each cluster's placed cells, with 10 um of tolerance, so the
planned reach was held by nothing outside the stage. The check now judges
three figures, on the stage's samples (every third row, every 10 um):

==================================================== ===========================
figure                                               limit
==================================================== ===========================
farthest sample from a planned point                 150 um (0.01 um rounding)
middle of a cluster's placed cells from its point    10 um
farthest sample from a cluster's middle              160 um
==================================================== ===========================

The third limit follows from the first two. ``make check-spares-bad`` now
shows the planned reach failing on its layout of two clusters (343.4 um),
and a second case, the same layout with cluster 00's point moved 15 um,
fails on the middle (12.9 um). A one-off run of ``make check-final``'s
command with cluster 37's point of the base moved 5 um from the sample at
(1285, 830) failed on the planned reach (151.2 um) and the middle (10.2
um), while the placed reach passed at 151.3 um as before, so the new lines
catch what the old one could not.

The run
-------

The checks of ``5ab4e08`` ran on the build folder of release 1.4.1 (a
clean clone of ``0fd6b1f``), whose layouts are release 1.4's byte for byte:
``make check-floorplan`` and ``make check-final`` on the base, the grade
and the derivative, the metal revisions' check as ``make signoff-metal``
runs it, and the same command with ``--eco-pins`` on the I/O ECO
revision's final DEF. No stage ran again. Every check passed, and
``check-spares-bad``, ``check-floorplan-bad``,
``check-floorplan-q512-bad``, ``metal-check-final-bad`` and the three
``check-final-bad`` failed as they must
(``excerpts/spare_reach_1_4_1.txt``)::

    check_floorplan: ok   the middle of each cluster's cells lies within 10 um of its planned point (furthest cluster 28, 7.2 um)
    check_floorplan: ok   every sample is within 150.0 um of a planned cluster point at 1285 830 (limit 150 um)
    check_floorplan: ok   every point of the standard-cell area is within 151.3 um of a spare cluster at 1295 830 (limit 150 um and 10 um tolerance)

================================= ======== ========= ======== ======== ======== ========
layout                            clusters planned   middle   placed   utiliz.  utiliz.
                                           reach     offset   reach    placed   routed
================================= ======== ========= ======== ======== ======== ========
base (route 8)                    65       150.0 um  7.2 um   151.3 um 52.5%    53.3%
I/O ECO revision (eco 4)          65       150.0 um  7.2 um   151.3 um --       53.3%
metal revisions (metal 6)         65       150.0 um  7.2 um   151.3 um --       53.3%
140 MHz grade (g140 9)            65       150.0 um  6.8 um   152.2 um 52.5%    53.2%
512-entry derivative (q512 3)     71       149.8 um  9.1 um   152.7 um 51.4%    52.1%
================================= ======== ========= ======== ======== ======== ========

The middle offsets are the routed layouts' (7.0 um and 9.0 um placed on the
base and the derivative). Utilization counts standard cells and macros,
without fill and decap, over the core less the keep-out, and is held within
3 points of the 52% that the outline is sized for. The ECO and metal
revisions keep the base's placement of every spare, so their figures are
the base's.

``make metal-diode-case`` ran the metal ECO's diode case on route 8 again,
and its routed check passed with the base's figures.

The test command (``.ci/run`` with an empty home folder, ``CI=true``) passed
all seven steps on a clean clone of ``dbae669`` in 13 minutes. Its flow to
placement gave the planned reach of 150.0 um, and its ``check-spares-bad``
failed on all four faults.

Not run
-------

No sign-off ran, since no layout changed, and the stages that place the
spares did not run again.
