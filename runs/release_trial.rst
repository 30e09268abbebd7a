Release trial of the mended RTL
===============================

This is the first release-mode run of the RTL that ``37cf3c3`` mended (a
queue takes one entry for each stamp; each reset reaches the other domain's
registers and the SRAM pins only at a clock edge), with the flow of
``d7e36bc`` and the metal change of ``488dd08``. It is no release: no level
was signed off.

The run
-------

``make signoff SIGNOFF_FLAGS=--release THREADS=4 ROUTE_THREADS=8`` on a
clean clone of ``488dd08`` with an empty build folder. It built every level
from synthesis and ran every sign-off and own check in 51 minutes on 15
cores, and ended with exit status 2. The lines quoted below are in
``excerpts/release_trial_488dd08.txt`` (picked from the make log with grep).

============== ============== ================================================
level          verdict        what failed
============== ============== ================================================
qiu            SIGNOFF FAIL   ``record``: setup +0.99962 ns against route 8's
                              +0.67148, excepted endpoints 5,196 against 5,180
qiu_eco        SIGNOFF FAIL   ``frozen`` (the except list named the output
                              buffers of the old netlist), ``record`` (setup,
                              excepted endpoints, synthesized cells)
qiu_140        SIGNOFF FAIL   ``record``: excepted endpoints 5,192 against 5,176
qiu_metal      SIGNOFF FAIL   ``record``: setup +0.97697 ns, excepted endpoints
qiu_eco_metal  SIGNOFF FAIL   ``record``: setup +0.97686 ns, excepted endpoints
qiu_q512       SIGNOFF FAIL   ``record``: excepted endpoints 5,258 against 5,242
============== ============== ================================================

Every other sign-off check passed at every level, the goals included:
cell area 520,950 um2 (goal 525,848) and 14.005 mW on the workload (goal
14.05) on the base, 523,620 um2 and 16.322 mW on the 140 MHz grade. The base
had hold +0.0695 ns.

The project's own checks failed in two places:

* ``make eco-check``: the ``[frozen]`` except list in the ECO's sign-off
  configuration differs from the ECO's changes (18 names to add, 18 to
  remove). The ECO moves the same 18 output buffers, but synthesis of the
  mended RTL numbers them 356 lower (``output29449`` for ``output29805``).
  The list now names them.
* ``make clock-report`` and ``make metal-clock-report``: the SRAM clock pins
  lead the registers' mean arrival by 0.668 ns on the base and 0.670 ns on
  both metal revisions at the slow corner, outside the window of 0.35 to
  0.65 ns around the settings' lead of 0.5 ns. The routed tree's balancing
  passes raise the registers' mean arrival (2.556 ns) and leave the SRAM
  clocks (1.854 to 1.901 ns). This needs a change of the flow and a new
  layout of every level built on the base.

Every bad case failed as it must.

What follows
------------

The recorded figures (``signoff.csv``) are still those of the release 1.4.1
layouts. They are renewed from the sign-off runs of the layouts that close
the SRAM lead, and a release run on a clean clone then judges every level.
