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

Not checked here
----------------

The script checks the change's own nets. Sign-off judges the whole layout,
its frozen base layers against the start DEF, and the netlist against the
changed RTL (*Runs*, release 1.2). The antenna check is the router's on the
changed nets; the kit's own antenna deck ran only in sign-off's DRC. The
script stops on an antenna violation but does not yet connect a spare diode
to repair one, since no run needed it.
