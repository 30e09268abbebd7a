The kit's extra DRC rules on every delivered layout
===================================================

Release mode leaves the kit's extra DRC rules out on a block of over 10,000
cells, so the release runs check each GDS with the main rules alone (590
rules). Each delivered GDS therefore also runs sign-off's DRC check alone,
outside release mode, with the main and the extra rules (862 rules). The
kit's antenna deck, which neither includes, runs on each of them too
(`The kit's antenna deck`_).

Layouts of release 1.5
----------------------

Each run is ``signoff run signoff/NAME.toml --only drc --out
build/signoff/x15_NAME`` on a checkout of ``67ae540`` with the build folder
of the release 1.5 run, so it reads the release's GDS: the hash of each GDS
in the run's report equals the one in the release's report. The five runs
of the other levels ran side by side on 15 cores with four antenna decks,
and the base's run after them, beside three antenna decks. Each gave ``PASS drc 3 of 3 items passed``:
no shape of the database missing from the GDS, no cell that differs, and no
marker of any rule (lines in ``excerpts/extra_rules_1_5.txt``).

============== ============ ======= ======== ============
layout         run          rules   markers  time (min)
============== ============ ======= ======== ============
qiu            route 9      862     0        17
qiu_eco        eco 5        862     0        23
qiu_140        g140 10      862     0        24
qiu_metal      metal 7      862     0        24
qiu_eco_metal  metal 7      862     0        24
qiu_q512       q512 4       862     0        25
============== ============ ======= ======== ============

Not checked: density rules (no fill is drawn), and the inside of the SRAMs,
which are the kit's black boxes to DRC and LVS. The other checks of these
layouts ran in the release 1.5 run, in release mode (``release_1_5.rst``).

The kit's antenna deck
----------------------

Sign-off's DRC runs the kit's main deck and, outside release mode, its extra
rules. Neither includes the kit's KLayout antenna deck (the antenna table
of its rules, Ant.a to Ant.f, 31 rules), which takes the area of
polysilicon, contacts, each metal and each via over the gate area that they
connect to, layer by layer and summed up the stack, from the drawn layout.
The router checks antennas on every routed net from the cells' LEF antenna
figures, and sign-off's ``antenna`` check runs the same check on the routed
wires.

``make antenna-deck`` (``scripts/antenna_deck.py``) runs the kit's DRC
runner with ``--antenna_only`` on a final GDS and fails on any marker, on a
deck that ends with an error, and on a marker database that holds no
antenna rule. ``make antenna-deck-bad`` ties the input of an
``sg13g2_inv_1`` to 400 um of Metal2 with no diode, and the run fails as it
must::

    antenna-deck: Ant.b_Metal2 2 markers
    ...
    antenna-deck: FAIL 12 markers in 6 of 31 rules (build/scripts/antenna_bad/bad_antenna_bad_antenna.lyrdb)
    antenna-deck-bad: the long wire broke Ant.b, as it must

``make signoff`` runs the deck on the base and the derivative, with the bad
case. The release 1.5 run did so on route 9 and q512 4. The other four
layouts of release 1.5 ran it by ``python3 scripts/antenna_deck.py --gds
GDS --out FOLDER`` on the release's GDS files:

============== ============ ======= ======== ===================
layout         run          rules   markers  where
============== ============ ======= ======== ===================
qiu            route 9      31      0        release 1.5 run
qiu_eco        eco 5        31      0        own run
qiu_140        g140 10      31      0        own run
qiu_metal      metal 7      31      0        own run
qiu_eco_metal  metal 7      31      0        own run
qiu_q512       q512 4       31      0        release 1.5 run
============== ============ ======= ======== ===================

Every run ended with ``antenna-deck: PASS 31 antenna rules, no marker``.
Three of the four own runs (g140 10 and both metal revisions) were first
killed by the system for want of memory while the five DRC runs above ran
beside them: the kit's runner ended with exit status 1 after its KLayout
process was killed (status 137), and the script failed, as it must on a deck
that ends with an error or leaves no marker database. They ran again after
the five DRC runs and passed.

Earlier layouts
---------------

Extra rules on the layouts of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release mode leaves the kit's extra DRC rules out on a block of over 10,000
cells, so the release runs check each GDS with the main rules alone (590
rules). Up to release 1.3 the extra rules had run on the base's route 8
only. The delivered GDS of the I/O ECO, the 140 MHz grade and both metal
revisions were therefore checked again, each in a sign-off run of the DRC
check alone, outside release mode, which ran the main and the extra rules
(862 rules). The runs read release 1.3's layouts, whose final DEFs and LEFs
the sources of release 1.4 rebuild byte for byte, and whose GDS differ only
in their time stamps (0 of 34 layers differ by XOR).

============== ============ ======= ======== ============ ==========
layout         run          rules   markers  time (min)   memory
============== ============ ======= ======== ============ ==========
qiu            route 8      862     0        46           (whole run)
qiu_eco        eco 4        862     0        43           3.1 GB
qiu_140        g140 9       862     0        43           3.0 GB
qiu_metal      metal 6      862     0        41           3.0 GB
qiu_eco_metal  metal 6      862     0        41           3.0 GB
============== ============ ======= ======== ============ ==========

Each run is ``signoff run signoff/NAME.toml --only drc --out
build/signoff/s2_NAME`` on a checkout of the release 1.3 record with the
release's build folder, and each gave ``PASS drc 3 of 3 items passed``:
no shape of the database missing from the GDS, no cell that differs, and no
marker of any rule. The derivative's layout ran the extra rules in its whole
sign-off (see ``q512.rst``).

Not checked: density rules (no fill is drawn), and the inside of the SRAMs,
which are the kit's black boxes to DRC and LVS. The other checks of these
layouts ran in the release 1.4 run, in release mode.

Antenna deck on the layouts of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No layout had run the kit's deck before release 1.4, and the derivative's
records named it only as "the stricter antenna deck".

============== ============ ======= ======== ============ ==========
layout         run          rules   markers  time (min)   memory
============== ============ ======= ======== ============ ==========
qiu            route 8      31      0        17           3.5 GB
qiu_eco        eco 4        31      0        --           --
qiu_140        g140 9       31      0        --           --
qiu_metal      metal 6      31      0        --           --
qiu_eco_metal  metal 6      31      0        --           --
qiu_q512       q512 3       31      0        18           3.7 GB
============== ============ ======= ======== ============ ==========

Every run ended with ``antenna-deck: PASS 31 antenna rules, no marker``.
The six runs read release 1.4's GDS files, each by ``python3
scripts/antenna_deck.py --gds GDS --out FOLDER``, and the times and memory
are those of the base's and the derivative's first runs of the kit's runner
alone, on one core. ``make signoff`` runs the deck on the base and the
derivative, and release 1.4.1 ran both again with the bad case
(``release_1_4_1.rst``). The deck runs on one core and was not timed for
the other four layouts.
