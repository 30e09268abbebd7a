I/O ECO revision
================

The ECO revision of qiu is the signed-off base layout with codeword ports 5
and 6 moved from the east edge to the north edge, west of the PLL keep-out,
and timed to the tighter port budgets of the revised top-level floorplan.
The base's RTL, flow scripts and constraints are not changed. The ECO is one
place and route script, ``eco.tcl``, run on the base's final database, so
``make`` rebuilds the base first and the ECO from it.

Building and checking
---------------------

You build and check the revision from the root of the repository:

============================ ==============================================
Command                      Result
============================ ==============================================
``make eco``                 ECO database, DEF, netlist and GDS in
                             ``build/eco``
``make eco-check``           clock tree against the base, changed pins and
                             changed instances against 800
``make eco-check-bad``       the same check on a moved clock buffer and on
                             a limit of 0, both of which must fail
``make eco-equiv``           equivalence of the ECO netlist with the base
                             netlist
``make eco-clock-report``    clock figures of the ECO layout
``make signoff-eco``         sign-off with ``signoff/qiu_eco.toml`` and all
                             of the above, plus the scan shift and
                             four-state checks on the ECO netlist
============================ ==============================================

``make signoff`` runs ``make signoff-eco`` after the base's sign-off. The
tool commands behind these targets are listed in ``tools/README.rst``.

Moved ports
-----------

Port n is queue n, so the ECO moves lanes 4 and 5:

=============== =============================== ===========================
Port            Pins                            North edge x (um)
=============== =============================== ===========================
codeword 5      ``cw_codeword[39:32]``,         1701.12 to 1708.80
                ``cw_trigger[4]``
codeword 6      ``cw_codeword[47:40]``,         1709.76 to 1717.44
                ``cw_trigger[5]``
=============== =============================== ===========================

The pins run from west to east in the order of their lanes and bits, so
port 6 stays nearest the keep-out, as it was on the east edge. They are
Metal2 pins of 0.20 x 0.72 um with their centres at y 1470.06 um, on a
pitch of 0.96 um (two Metal2 tracks), which is what the base pin placer
gave ``clk`` and ``rst_n`` on the same edge.

The pin row is derived from the die. The keep-out square is 440.65 um wide
on a 2203.20 um die, so its west side lies at x 1762.55 um. The 40 um
corridor along it ends at 1722.55 um, and the row ends 5 um further west,
snapped down to the 0.96 um pitch (1717.44 um). Eighteen pins then reach
back to 1701.12 um.

The output buffer of each moved port is taken from the east edge to the
top row of the core beside its new pin, so the long wire runs from the
port register's buffer to the output buffer, around the keep-out's south
and west sides, and the net into the pin stays short.

Budgets
-------

The ECO constraints, ``eco/constraints/qiu_eco_func.sdc`` and
``eco/constraints/qiu_eco_shift.sdc``, keep the base's structure and source
its shared files. Only the functional port budgets change:

=================== ============ ============ =============================
Ports               Base (ns)    ECO (ns)     Time left in the period (ns)
=================== ============ ============ =============================
``meas_*`` input    3.48         4.35         4.085
``cw_*`` output     3.91         4.78         3.655
AHB-Lite            9.0          9.0          unchanged
=================== ============ ============ =============================

The time left is the 8.695 ns period less the budget and the 0.26 ns setup
uncertainty, counted from the mean clock arrival at the registers. The scan
shift budgets are the same in both revisions.

How the script works
--------------------

The script reads the base database with both corners, the ECO constraints
and the base parasitics. It marks every clock buffer, clock gate and clock
net as not to be touched, removes the fill cells but keeps the base's
decap, moves the pins and their output buffers into the top rows that the
base kept free of decap, and times the design on placement estimates, because the
moved nets have lost their routes. Limit repair is held to the nets that
the ECO touched, since the buffering rules would otherwise rebuild nets
elsewhere that sign-off had passed. Setup and hold are repaired only where
they fail. Every cell that did not change is locked while the new and
resized cells are legalized. The nets of changed cells are then unrouted,
routed again incrementally, checked for antennas and filled.

Sign-off compares the ECO with a copy of the base's final DEF
(``build/eco/start.def``) under ``[frozen]``, and proves its netlist equal
to a copy of the base's final netlist (``build/eco/base.v``). The ECO's own
limits file is read ahead of the locked one, so its port budgets bind.
