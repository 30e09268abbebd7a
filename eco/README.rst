I/O ECO revision
================

The ECO revision of qiu is the signed-off base layout with codeword ports 5
and 6 moved from the east edge to the north edge, west of the PLL keep-out,
and timed to the tighter port budgets of the revised top-level floorplan.
The ECO changes none of the base's RTL, flow scripts or constraints. It is one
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
                             changed instances against 800, and the
                             ``[frozen]`` except list against the ECO's
                             list of changes
``make eco-check-bad``       the same check on a moved clock buffer and on
                             a limit of 0, both of which must fail
``make eco-except-bad``      the same check on a copy of
                             ``signoff/qiu_eco.toml`` whose except list
                             lacks one changed name and holds one unchanged
                             name, which must fail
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

Frozen exceptions
-----------------

The script lists every cell that it added, removed, resized or moved, every
pin that it moved and every other pin that gets a new neighbour on its edge
in ``build/eco/final.changed``. For this base that is 18 port drivers, 18
pins and ``rst_n``. ``make eco-check`` first holds that list to the start and
final DEFs, then compares it with the ``except`` list under ``[frozen]`` in
``signoff/qiu_eco.toml`` and fails on any name that is in one and not the
other.

The except list stays hand-written, because it is sign-off's input. The
port drivers have generated names (``output9930``, ``hold13769``), which
change when the base is rebuilt. The check then prints each name to add or
to remove, for example::

    check eco: add to [frozen] except: hold13769 (moved)
    check eco: remove from [frozen] except: no_such_cell (not changed by the ECO)

You copy the names into the list and run ``make eco-check`` again before
sign-off.

Metal-only ECO
--------------

``eco/metal.tcl`` takes the codeword port mask into spare cells
(``runs/metal.rst``). After it routes the changed nets, each changed net
that fails the antenna check gets the free spare diode (``sg13g2_antennanp``)
nearest its failing gate pin, is routed again and is checked once more. The
script stops if a net still fails, and it stops on a slew, capacitance or
fanout violation of a changed net. The diodes that it takes are listed in
``final.spares`` with the net that each one serves.

The release layouts needed no diode. The two cases below run the script on
the base in scratch folders under ``build/metal`` with a file of overrides
from ``tests/cases``, which ``METAL_OVERRIDES`` names:

========================== ================================================
Command                    Result
========================== ================================================
``make metal-stop-bad``    no repeaters and a capacitance limit of
                           0.25 pF, so that the longest mask wire (0.27 pF)
                           fails it. The script must stop on the limits of
                           the changed nets and write no database.
                           ``make signoff-metal`` runs it.
``make metal-diode-case``  the Metal4 cumulative antenna ratio lowered from
                           200 to 180 after the first route, which fails
                           ``eco_cw_mask_read_select`` (186) alone. A spare
                           diode must clear it.
========================== ================================================

Raising the repeater reach alone does not make a bad case: without any
repeater the longest mask wire loads its register with 0.27 pF at a slew of
1.72 ns, inside the kit's limits of 0.3 pF and 2.51 ns.
