The kit's extra DRC rules on every delivered layout
===================================================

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
