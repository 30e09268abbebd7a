Decap and a stated IR feed
==========================

Route 4 had no decoupling capacitance. Decap cells had been tried as fill
after detailed routing, where they broke rule M1.b next to routed Metal1,
so only fill cells went in. Its static drop, 0.046%, came from sign-off's
default feed, which holds every TopMetal1 strap at the supply along its
whole length. No chip grid does that.

Route 5 inserts decap after antenna repair on the global routes and before
detailed routing (``insert_decap``, guided by the flow's own drop map), so
the router works around the cells. The target is ten times the capacitance
that switches in a cycle at the workload's power: 14 mW at 1.2 V and
115 MHz is 85 pF, so 850 pF. The cells' capacitances, 35.5 fF for
``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``, come from an AC
analysis of the kit's netlists (``make decap-capacitance``). The top five
rows west of the ECO corridor, 120 um wide, are kept free of decap, because
an I/O ECO places the buffers of moved north pins there. The repair stage
and the ECO script now remove only fill cells and hold decap in place, since
``remove_fillers`` takes decap out as well.

Both sign-off configurations now feed each TopMetal1 strap only at its ends
on the north and south edges (``power.sources``, printed by
``scripts/ir_sources.py``). The twelve straps that stop at the keep-out are
fed at their south end only. This is a feed that any chip grid can match.

The placement, the clock tree and the repairs before routing did not change.
The flow inserted 24,937 cells and took 237 out of the landing rows again::

    route: 24700 decap cells inserted
    route: 0 router violations after detailed routing
    route: 0 antenna violations
    repair: routed, slow setup WNS 1.136 ns TNS 0.000 ns, hold WNS 0.095 ns
    repair: nothing to repair, the routed layout is final

A whole ``signoff run signoff/qiu.toml --record`` then gave SIGNOFF PASS
with 29 checks. DRC, with the main and the extra rules, found no marker, so
decap placed before detailed routing leaves M1.b clean::

    PASS  drc          3 of 3 items passed, 1468 s
    ir    drop/VDD     0.091167 % (at most 3), 1.09 mV at clkbuf_6_2__f_clk_registers (1569.1, 850.008)
    ir    drop/VSS     0.075417 % (at most 3), 0.905 mV at clkbuf_leaf_203_clk_registers (1096.02, 831.294)
    SIGNOFF PASS qiu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================= ============== ==============
figure                  route 4        route 5
======================= ============== ==============
verdict                 PASS           PASS
decap cells             0              24,700
decap capacitance (pF)  0              842
setup slack (ns)        +1.104         +1.104
hold slack (ns)         +0.048         +0.048
cell area (um2)         525,853        525,848
power (mW)              14.03          14.05
IR feed                 every strap    strap ends
static drop, VDD        0.046%         0.091%
DRC markers             0              0
======================= ============== ==============

The cell area leaves out decap and fill, as before. Decap adds 20 uW of
leakage at the typical corner. No dynamic drop analysis was run, so the
amount of decap rests on the rule above.

ECO on route 5
--------------

The ECO script ran on route 5's final database unchanged but for the fill
removal (eco 2). It moved the same 18 output buffers into the landing rows,
added and resized nothing, and left the 24,700 decap cells where they were::

    eco: 0 cells added, 0 resized, 18 moved, 0 removed
    eco: 0 router violations after routing
    check eco: clock tree identical, 1299 cells in the same places with the same 4779 sinks
    check eco: PASS

A whole ``signoff run signoff/qiu_eco.toml --record`` gave SIGNOFF PASS with
30 checks. ``frozen`` found no change outside the listed pins and buffers,
with the decap cells in place, and the drop is the base's (0.091% on
``VDD``, 0.075% on ``VSS``). Setup slack is +1.102 ns, hold +0.048 ns and
power 14.05 mW.

Repair with decap
-----------------

Route 5 needed no repair on extracted wires, so that path of the repair
stage did not run. A probe ran it on route 5's routed database with the
repair threshold raised to 0.2 ns of hold, which made it insert hold
buffers. Five decap cells near the new buffers moved, although decap was
locked ahead of the final legalization, because the repair commands place
their buffers with moves of their own. Decap that moves after routing can
break rule M1.b. The repair stage and the ECO script now lock decap before
any repair. The same probe then left all 24,700 decap cells in place, with
no router violation and fast hold at +0.105 ns. Route 5 and eco 2 rebuilt
with the change gave the same DEFs, byte for byte.
