Release 1.0
===========

Release 1.0 was built from a clean clone of commit ``3bb4fdc`` with an empty
``build/``, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=4 ROUTE_THREADS=8

The one command rebuilt the base from synthesis to GDS, signed it off in
release mode, ran every check of the project's own on the placed and the
final design together with its bad case, built the ECO revision on the new
base database, signed it off in release mode with its own checks, and built
and checked the hand-off views of both revisions. It took 23 minutes on 15
cores and ended with exit status 0. The record was compared with
``runs/signoff.csv``, which route 5 and eco 2 had written, and not
rewritten. Every recorded figure came out as recorded.

Two earlier release runs, at ``bca151b`` and ``d8a4edb``, had passed in the
same way with the same figures. Between them decap was locked before any
repair (``route_5.rst``), which does not change these layouts, and
``make signoff`` then took in the checks of the placed design and the bad
cases, which it had left out.

================================ ============================ ============================
Step                             base                         ECO
================================ ============================ ============================
sign-off, release mode           SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks
``record``                       18 of 18 items               18 of 18 items
setup slack                      +1.104 ns                    +1.102 ns
hold slack                       +0.048 ns                    +0.048 ns
static drop, VDD                 0.091% (1.09 mV)             0.091% (1.09 mV)
power on the workload            14.05 mW                     14.05 mW
clock report                     every figure within limit    every figure within limit
routed floorplan check           0 failed                     not run on the ECO
scan shift, 8 chains             4,762 flops shifted          4,762 flops shifted
four-state reset check           RTL and netlist pass         RTL and netlist pass
model unit tests                 75 passed                    --
placed design                    reports, equivalence, early  --
                                 sign-off, floorplan check
bad cases                        floorplan, clock report,     ``eco-check-bad``, and the
                                 routed floorplan, scan       views' bad LEF, Liberty
                                 shift, four-state: all fail  and SDC: all fail
ECO clock tree and change count  --                           PASS, 18 moved of 800
``make eco-check-bad``           --                           both bad cases failed
ECO netlist against base netlist --                           equivalent
hand-off views, ``check-views``  every view agrees            every view agrees
================================ ============================ ============================

The verdicts, the record's items and the DRC and drop items are in
``excerpts/release_1_0_base.txt`` and ``excerpts/release_1_0_eco.txt``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qiu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qiu_eco: 31 passed; not applicable: rebuilt, levels, faults

The README's layout picture of the base was ``make picture-final`` of this
run. It was drawn again for release 1.2 (commit ``1eeac6a``) and with the
power and area recovery of release 1.3 (commit ``c35cfa7``).

Not run or not checked
----------------------

In release mode sign-off skips the kit's extra DRC rules on a block of over
10,000 cells. They ran in the whole runs of route 5 and eco 2 with the same
layouts and found no marker. The density rules were not run in any run, and
DRC and LVS took the SRAMs as black boxes. The early sign-off of the
placed design ends in SIGNOFF PARTIAL by its nature, with its four checks
passed. The commits after ``3bb4fdc`` change only documents and this
record.
