Release history
===============

Every release of the block is one ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone with an empty build folder, and its record lies beside
this file. Each release below lists what it closed, newest first. What
stays open is listed under Open items in the README at the root of the
repository.

Release 1.5
-----------

Release 1.5 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ``67ae540`` (``release_1_5.rst``, ``excerpts/release_1_5.txt``). It laid
every level out again from synthesis and gave SIGNOFF PASS for all six
levels, every goal met and every recorded figure. Closed with it:

* a repeated stamp in a queue is dropped when it is written, so a late
  drop never delays the entries behind it, and a dense stream behind two
  entries with one stamp plays one a cycle (``repeat_stamp``,
  ``repeat_stamp_masks``, ``late_mix``)
* each reset reaches the other domain's registers and the SRAM pins only
  at a clock edge: a transfer cut by a core reset ends with ERROR and no
  effect, a fabric reset repeats no host access, and a core reset changes
  no other memory word (``reset_race``, and the core reset with ``clk``
  stopped in ``reset_core``)
* a repeated stamp counts with the head drops of its cycle, so every
  ``LATE`` read gives a whole cycle's count and a ``STICKY`` clear in the
  cycle of a repeated stamp keeps ``LATE`` (``late_reads``, ``late_clear``)
* the SRAM clock lead of every routed layout lies within the clock
  report's window around the level's setting
* the interface and specification give the host port's ERROR after a core
  reset from the second ``hclk`` edge, as the design does

Release 1.4.1
-------------

Release 1.4.1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ``0fd6b1f`` (``release_1_4_1.rst``, ``excerpts/release_1_4_1_*.txt``). It
took 102 minutes on 15 cores and ended with exit status 0, with SIGNOFF
PASS for all six levels and the six final DEFs equal to release 1.4's.
Closed with it:

* every check of the waits case that release 1.4 removed is made again,
  queue 3's head with an entry past the stamp wrap in ``timeline_shots``
  (*Design review*, U-5)
* both seeded mutant draws ran on the derivative, and ``queue_hold`` now
  fills a 512-entry queue, which catches the one survivor that was not
  equal at the ports (U-3)
* the kit's antenna deck runs in ``make signoff`` on the base and the
  derivative, with a bad case, and found no marker on any delivered layout
  (U-4)
* the README is a short hand-off page, with the levels, the build targets
  and the release history in chapters of their own, and its RTL freeze
  section names the RTL change of release 1.4 (U-1, U-2)

Release 1.4
-----------

Release 1.4 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ``566ee93`` (``release_1_4.rst``, ``excerpts/release_1_4_*.txt``), tagged
v1.4 on ``724f0b6``. It took 92 minutes on 15 cores and ended with exit
status 0, with SIGNOFF PASS for all six levels, every goal met and every
recorded figure. Closed with it:

* the 512-entry queue derivative ``qiu_q512`` on its own outline of
  2485.44 x 1659.42 um, built by the base's scripts from its own settings,
  with setup +0.697 ns, hold +0.090 ns and ``clk`` skew 0.147 ns, and its
  hand-off views (*Delivered levels*, 512-entry queue derivative, and
  ``q512.rst``)
* one define sets the queue depth for synthesis, simulation, coverage,
  mutants and equivalence, and the five released levels' final DEFs and
  LEFs equal release 1.3's byte for byte (*Design review*, T-3 and T-4)
* the specification states the stall rule once, and a depth case checks the
  exact peak after a pointer wrap and across the stamp wrap at both depths
  (T-1, T-2); the metal revisions' patches were rebased (T-5)
* the core and fabric reset runs check the exact edges that survivors C and
  D changed, and the ``--seed 3`` draw now catches 30 of 30 (S-1)
* the kit's extra DRC rules ran on every delivered layout with no marker
  (S-2, ``extra_rules.rst``)

Release 1.3
-----------

Release 1.3 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ``33e6369`` (``release_1_3.rst``, ``excerpts/release_1_3_*.txt``). It
took 95 minutes on 15 cores and ended with exit status 0, with SIGNOFF PASS,
every goal met and all 18 recorded figures for each of the five levels.
Closed with it:

* the base's power on the workload is 13.87 mW and its standard-cell area
  525,779 um2, under release 1.1's 14.05 mW and 525,848 um2 with the 1,174
  spare cells in; the grade's are 16.35 mW and 522,750 um2, under 16.68 mW
  and 552,133 um2 (``recovery.rst``)
* the ``clk`` skew at the slow corner is 0.135 ns in the clock report (the
  grade 0.153 ns), because the routed repair balances the branches that the
  routed wires round the SRAM rows had made early
* the hold floors are derived from the flow's agreement with sign-off, and
  the hold and delay cells fell from 3,232 to 740 in the base, with hold
  +0.062 ns in sign-off
* sizing recovery keeps 0.65 ns of functional setup for the metal ECO's
  mask, and both metal revisions and the I/O ECO were rebuilt and signed
  off on the recovered base
* the I/O ECO's frozen exception list is held to the ECO's own list of
  changes, the metal ECO stops on a changed net over its limits and has a
  spare diode repair, and new case programs catch 11 of the 15 mutants that
  other draws had left (*Design review*, N-4 to N-6)
* every LEF equals release 1.2's, and the integration notes give the new
  mean insertion delays of the balanced trees

Release 1.2
-----------

Release 1.2 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ``6ad8b95`` (``release_1_2.rst``, ``excerpts/release_1_2_*.txt``). It
took 61 minutes on 15 cores and ended with exit status 0, with SIGNOFF PASS
and all 18 recorded figures for each of the five levels. Closed with it:

* every layout that the base's scripts build carries spare cells: 65
  clusters on a triangular grid, so that every point of the standard-cell
  area is within 150 um of one, with two flops, muxes, inverters and
  buffers and one of each other gate a cluster, tied and dont_touch, the
  flops in the scan chains of their clock (``make spares``, checked by
  ``make check-floorplan`` and ``make check-final``)
* the base, the I/O ECO and the 140 MHz grade are rebuilt and signed off
  with them, the base with the grade's reading of sign-off's corners and
  hold margins: hold +0.157 ns where release 1.1 had +0.048 ns
* placement times the SRAM clock lead that the tree will give, and routed
  layouts are extracted by sign-off's extractor, on which the flow reads
  within a few ps of sign-off
* the codeword port mask ``CW_MASK`` is a patch to copies of the RTL, the
  model and the testbench, with a mask run written from the specification
  and reviewed from the specification and the patch alone
* ``qiu_metal`` and ``qiu_eco_metal`` make the mask in metal alone from the
  two delivered revisions, with one script, and sign off against the
  changed RTL with their base layers, clock tree, pins and outline frozen
* the views of all five levels are built and checked, and the metal
  revisions' LEFs equal their start revisions'

Release 1.1
-----------

Release 1.1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ``1f05527`` (``release_1_1.rst``). It took 33 minutes on 15 cores and
ended with exit status 0. Closed with it:

* the 140 MHz grade is its own level, built by ``make grade-140`` and signed
  off by ``make signoff-140`` with the project's own checks, on the base's
  RTL, die, keep-out, pins, grid and SRAM places: setup +0.285 ns at
  7.142 ns, hold +0.173 ns
* the grade's views are built and checked with the others, and its LEF
  equals the base's
* ``make signoff`` looks for every prerequisite first and names what is
  missing in one line
* the specification says which carry network each grade's sums get and why,
  and the grade's record gives hold by mode and corner beside the base's
* the base and ECO layouts, their DEFs and their rows of
  ``signoff.csv`` are those of release 1.0
* the RTL did not change: the grade closed with synthesis at its own
  period, a wider SRAM clock lead, wider hold margins and repairs that time
  the routed layout as sign-off does (``grade_140.rst``)

Release 1.0
-----------

Release 1.0 (``release_1_0.rst``) signed off the base and ECO revisions from
a clean clone of ``3bb4fdc``. Closed with it:

* both revisions pass sign-off in release mode, and their figures match the
  record of route 5 and eco 2
* the hand-off views of both revisions (GDS, LEF, Liberty at the slow and
  fast corners, netlists with and without supplies, SPEF at maximum and
  minimum RC, standalone SDC of both modes) are built by ``make views`` and
  agree with each other and with the integration notes
* the integration notes give the pins, keep-out, clocks, resets, scan,
  power hookup, the block's share of the drop and the port budgets of both
  revisions
* the static drop is taken from a stated feed, the straps' ends
* the block holds 842 pF of decap, placed before detailed routing
