Release 1.1
===========

Release 1.1 was built from a clean clone of commit ``1f05527`` with an empty
``build/``, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=4 ROUTE_THREADS=8

The one command first found every command, module and kit folder that the
README names (``make check-prerequisites``). It then rebuilt the base from
synthesis to GDS and signed it off in release mode with every check of the
project's own and its bad case, built the ECO revision on the new base
database and signed it off with its own checks, built the 140 MHz grade from
synthesis on the base's floorplan and signed it off with its own checks, and
built and checked the hand-off views of all three. It took 33 minutes on 15
cores and ended with exit status 0. Each record was compared with
``runs/signoff.csv`` (route 5, eco 2 and grade run 7) and not rewritten, and
every recorded figure came out as recorded. The final DEFs of the base, the
ECO and the grade equal, byte for byte, those of route 5, eco 2 and grade
run 7.

================================ ====================== ====================== ======================
Step                             base                   ECO                    140 MHz grade
================================ ====================== ====================== ======================
sign-off, release mode           SIGNOFF PASS,          SIGNOFF PASS,          SIGNOFF PASS,
                                 30 checks              31 checks              30 checks
``record``                       18 of 18 items         18 of 18 items         18 of 18 items
period                           8.695 ns               8.695 ns               7.142 ns
setup slack                      +1.104 ns              +1.102 ns              +0.285 ns
hold slack                       +0.048 ns              +0.048 ns              +0.173 ns
static drop, VDD                 0.091%                 0.091%                 0.109%
power on the workload            14.05 mW               14.05 mW               16.68 mW
clock report                     every figure within    every figure within    every figure within
                                 its limit              its limit              its limit
floorplan checks                 0 failed               not run on the ECO     0 failed
scan shift, 8 chains             4,762 flops shifted    4,762 flops shifted    4,762 flops shifted
four-state reset check           RTL and netlist pass   RTL and netlist pass   RTL and netlist pass
model unit tests                 75 passed              --                     --
placed design                    reports, equivalence,  --                     --
                                 early sign-off,
                                 floorplan check
bad cases                        prerequisites,         ``eco-check-bad``      clock report, routed
                                 floorplan, clock                              floorplan, scan shift,
                                 report, routed                                four-state: all fail
                                 floorplan, scan
                                 shift, four-state:
                                 all fail
ECO clock tree and change count  --                     PASS, 18 moved of 800  --
ECO netlist against base netlist --                     equivalent             --
hand-off views, ``check-views``  every view agrees      every view agrees      every view agrees; LEF
                                                                               equal to the base's
================================ ====================== ====================== ======================

``make check-views-bad`` failed, as it must, on a LEF pin moved to the west
edge, a Liberty setup pushed to 4 ns, an SDC view that sources a file, and a
base LEF with ``hsel`` one track off against the grade's.

The verdicts, the record's items and the DRC and drop items are in
``excerpts/release_1_1_base.txt``, ``excerpts/release_1_1_eco.txt`` and
``excerpts/release_1_1_140.txt``::

    SIGNOFF PASS qiu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS qiu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS qiu_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or not checked
----------------------

In release mode sign-off skips the kit's extra DRC rules on a block of over
10,000 cells. They ran in the whole runs of route 5, eco 2 and grade run 7
with the same layouts and found no marker. The density rules were not run
in any run, and DRC and LVS took the SRAMs as black boxes. The early
sign-off of the placed design ends in SIGNOFF PARTIAL by its nature, with its
four checks passed. The placed-design checks (reports, equivalence of the
placed netlist, early sign-off) ran on the base only; the grade has the
equivalence and RTL checks of its own sign-off. The commits after
``1f05527`` change only documents and this record.
