Metal-only ECO of the codeword port mask
========================================

``eco/metal.tcl`` takes the codeword port mask (``CW_MASK``) into the spare
cells of a routed database. The change is written in the spares' types in
``eco/cw_mask_gates.v``: seven register bits with their write muxes, the
write and read decode of offset 0x28, a read-back gate a bit into the host's
read data register, and the gating of each port's trigger register. Its
ports are named in ``eco/metal_settings.tcl`` by the register pins that
they meet. The same script made ``qiu_metal`` from the base's final database
and ``qiu_eco_metal`` from the I/O ECO's.

Metal 1
-------

Metal 1 ran on route 6, whose 65 clusters held one flop, one mux and one
buffer each. The mask's seven bits took seven clusters around the host
registers, up to 390 um from the registers that they read, and their wires
took the buffers of those clusters as repeaters. The run stopped before it
rewired anything::

    metal: no spare sg13g2_buf_4 within 450.0 um of (320, 951) towards spare_30_aoi0/B1

Two changes followed. The clusters got two flops, two muxes, two inverters
and two buffers each (route 7, ``doc/specification.rst``, Spare cells), and
the script places each bit's write mux and register, each bit's read-back
and each port's trigger gating as a group in one cluster, routes the nets
shortest first and lets the sinks of a net share its repeaters. A trial on a
base built like route 7 then routed with two misses on the changed nets,
which the script reported and stopped on: the read select, one ``xor2_1``
driving seven read-back gates across the host's clusters, had a slew of
2.70 ns against a limit of 2.51 ns, and ``u_host.state[1]`` took two more
loads for a fanout of 9 against 8. The change now buffers both with spare
``buf_4`` cells (58 gates in all).

Metal 2
-------

Metal 2 is ``make metal`` on route 7 and on eco 3, the runs of record. Both
revisions took the same spares and wires, since the I/O ECO left the base's
cells where they were, apart from the 18 port drivers.

============================== ==================== ====================
figure                         ``qiu_metal``        ``qiu_eco_metal``
============================== ==================== ====================
spares used                    80 (58 gates, 22     80 (58 gates, 22
                               repeaters)           repeaters)
cells added, removed, moved,   0                    0
resized
nets changed                   159                  159
router violations              0                    0
antenna violations on the      0                    0
changed nets
slew, capacitance and fanout   0                    0
violations on the changed nets
setup, slow corner, start      +1.360 ns            +1.352 ns
setup, slow corner, final      +1.358 ns            +1.352 ns
hold, fast corner, start       +0.158 ns            +0.158 ns
hold, fast corner, final       +0.157 ns            +0.157 ns
============================== ==================== ====================

The setup and hold figures are the flow's, on its extraction with sign-off's
corner scaling, in the functional mode. The gates went into these spares:
13 ``nor2_1``, 14 ``inv_1``, 7 ``a21oi_1``, 7 ``mux2_1``, 7
``sdfrbpq_1``, 6 ``nand2_1``, 2 ``xor2_1`` (wired as inverters) and 2
``buf_4``, with 22 ``buf_4`` as repeaters. The longest mask wire, from
bit 1 by the host to the trigger gating of queue 1 (port 2), runs 2.1 mm
through four repeaters.

Each register bit landed on a core-clock spare on the core's reset, as the
script's log lists them, for example::

    metal: mask_register_0 is spare_30_flop0 (sg13g2_sdfrbpq_1) at (44.88, 735.21),
      clock net clknet_leaf_107_clk_registers from port clk,
      reset net net8469 from u_core_reset_sync.u_bypass/X

The new wires reach 35 register inputs. Their worst setup slack is +2.11 ns
(``u_host.bridge_rdata[3]``, through the read-back gate), +2.27 ns at a
trigger register (queue 5) and +3.25 ns at a mask bit. Their worst hold slack
is +0.27 ns, at mask bit 0. The tables of every end are in
``excerpts/metal_2.txt``.

Metal 3 to 5
------------

These runs tested the script's stops and its diode repair on the base
(route 7), each in a scratch folder with a file of overrides. None of them
is a revision of record.

Metal 3 raised the repeater reach to 5,000 um, so that no wire got a
repeater, to see the script stop on the long mask wires. It did not stop.
The change took 58 spares and 120 nets and was saved, and the worst changed
net, mask bit 3's register output (``spare_31_flop1/Q``), carried 0.27 pF
at a slew of 1.72 ns against the kit's 0.3 pF and 2.51 ns. The review's
estimate of 260 to 330 fF for such a wire holds at its low end, so on
this layout the limits alone would not need the repeaters.

Metal 4 (``make metal-stop-bad``) adds a capacitance limit of 0.25 pF to
metal 3. The script stopped before it wrote a database::

    metal: limit violated on changed net spare_31_flop1_scan: spare_31_flop1/Q                        0.25    0.27   -0.02 (VIOLATED)
    metal: limit violated on changed net spare_43_flop1_scan: spare_43_flop1/Q                        0.25    0.26   -0.01 (VIOLATED)
    metal: limit violated on changed net spare_30_flop1_scan: spare_30_flop1/Q                        0.25    0.25   -0.00 (VIOLATED)
    metal: FAIL 3 limit violations

Metal 5 (``make metal-diode-case``) routed the change as metal 2 did and
then lowered the Metal4 cumulative antenna ratio from 200 to 180. On metal
2's routes the worst changed net, ``eco_cw_mask_read_select``, reaches 186
on Metal4 and the next one 173, so exactly one net failed. The script took
the diode of the failing gate's own cluster and routed the net again::

    metal: eco_cw_mask_read_select fails the antenna rule at spare_44_aoi0/A1, spare_44_diode0 12 um away takes it
    metal: 0 router violations after the diodes
    metal: 0 antenna violations on the changed nets
    metal: 81 spares used (58 gates, 22 repeaters, 1 diodes), limit 120

The routed spare check passed with the diode on the list of taken spares.
The second route also rebuilt 14 nets of the base that the lowered ratio
failed and one other net, in wires only. That is an effect of the forced
ratio, which holds for every net, and would not occur on the kit's rules.

============================== ========== ========== ==========
figure                         metal 3    metal 4    metal 5
============================== ========== ========== ==========
spares used                    58         58         81
nets changed                   120        120        159
limit violations, changed nets 0          3          0
antenna violations, changed    0          0          1, then 0
setup, slow corner, final      +1.359 ns  +1.358 ns  +1.358 ns
hold, fast corner, final       +0.157 ns  +0.157 ns  +0.157 ns
result                         saved      stopped    saved
============================== ========== ========== ==========

With the repair in place, ``make metal`` gave the same ``final.def``,
``final.v`` and ``final.spares`` for both revisions as release 1.2, byte
for byte, since neither needed a diode.

Metal 7
-------

Metal 7 is ``make metal`` on route 9 and on eco 5, the layouts of release
1.5 (``release_1_5.rst``). Since ``488dd08`` each mask bit's read-back gate
is an ``a21oi`` (B1 tied low) or ``o21ai`` (A2 tied low) spare in its bit's
write group, beside its mask register, so that only the trigger gate needs a
long wire; before, the read-back took NAND spares wherever the decode left
one, and the host's clusters ran out of ``buf_4`` repeaters. Both revisions
took the same spares and wires.

============================== ==================== ====================
figure                         ``qiu_metal``        ``qiu_eco_metal``
============================== ==================== ====================
spares used                    88 (61 gates, 27     88 (61 gates, 27
                               repeaters)           repeaters)
cells added, removed, moved,   0                    0
resized
nets changed                   171                  171
router violations              0                    0
antenna violations on the      0                    0
changed nets
slew, capacitance and fanout   0                    0
violations on the changed nets
setup, slow corner, final      +0.391 ns            +0.391 ns
hold, fast corner, final       +0.100 ns            +0.100 ns
setup, sign-off                +0.393 ns            +0.393 ns
============================== ==================== ====================

The setup and hold figures are the flow's on its extraction, and the last
row is sign-off's in the release run. The two revisions' netlists prove
equal, and the base's and ``qiu_metal``'s differ (``make metal-equiv``,
``make metal-equiv-bad``).

Not checked here
----------------

The script checks the change's own nets. Sign-off judges the whole layout,
its frozen base layers against the start DEF, and the netlist against the
changed RTL (*Runs*, release 1.2). The antenna check is the router's on the
changed nets; the kit's own antenna deck ran only in sign-off's DRC. The
diode repair has cleared only the forced violation of metal 5, and neither
metal 4 nor metal 5 was signed off.
