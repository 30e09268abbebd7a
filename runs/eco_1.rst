ECO 1: codeword ports 5 and 6 on the north edge
================================================

This run took the signed-off seven-queue base (route 4) through the I/O ECO
and a whole sign-off with ``signoff/qiu_eco.toml``. The script moved the
eighteen pins of codeword ports 5 and 6 to the north edge at x 1701.12 to
1717.44 um, west of the keep-out and its 40 um corridor, and moved the
eighteen output buffers that drive them into the top row beside the pins.
Nothing else in the layout changed::

    eco: 1299 clock cells and 1301 clock nets kept
    eco: 18 pins moved to the north edge, x 1701.12 to 1717.44 um
    eco: 0 cells added, 0 resized, 18 moved, 0 removed
    eco: 36 nets unrouted
    eco: 0 router violations after routing
    eco: 0 antenna violations after routing

First attempt
-------------

The first version of the script ran the limit repair over the whole
block. On placement estimates it found ten nets to buffer and two gates to
resize, none of them on a moved port (fanout buffers near DMEM and in the
queue block, a slew buffer in the west of the die), although sign-off had
passed those nets on extracted wires. The repair is now held to the nets
that the ECO touched, and the change count fell from 30 to 18 instances.

The first whole sign-off failed only in ``frozen``::

    fail placement: 18 changes: output9542 (was 2181.12 937.44 R0, is 1701.12 1443.96 R0), ...
    fail pin_order: 1 changes: rst_n (was top edge after the corner, is top edge after cw_trigger[5])

The moved output buffers had not been listed, and ``rst_n``, which keeps
its place, now follows the moved pins on the north edge. Both are now
under ``except`` in the ``[frozen]`` table with their reason, and the run
was stopped and started again.

Timing
------

The moved ports met the ECO output budget of 4.78 ns with more slack than
they had on the east edge under the same budget, because the long wire now
runs once, from the port register's buffer to the output buffer beside the
pin. The measurement inputs needed no repair for the 4.35 ns budget.

=================================== ============== ==============
figure (ECO budgets, extracted)     base layout    ECO layout
=================================== ============== ==============
moved ports, worst setup (slow)     +2.051 ns      +2.398 ns
moved ports, worst hold (fast)      +0.212 ns      +0.227 ns
every codeword port, worst setup    +1.482 ns      +1.482 ns
measurement inputs, worst setup     +2.873 ns      +2.873 ns
measurement inputs, worst hold      +0.083 ns      +0.083 ns
block setup WNS (slow)              +1.136 ns      +1.136 ns
block hold WNS (fast)               +0.069 ns      +0.069 ns
=================================== ============== ==============

These figures come from the flow's own extraction. The clock report of the
ECO layout gave the same tree as the base (skew 0.149 ns at the slow
corner, codeword port registers within 0.080 ns of the mean).

Checks
------

``make eco-check`` compared the ECO DEF with the base's::

    check eco: clock tree identical, 1299 cells in the same places with the same 4779 sinks
    check eco: 18 pins moved as the ECO asks, 0 others changed
    check eco: 0 added, 0 resized, 18 moved, 0 removed, 18 instances changed against a limit of 800
    check eco: PASS

``make eco-check-bad`` failed on both bad cases, one clock buffer moved by
one site and a limit of 0::

    check eco: FAIL clock cell clkbuf_0__00619_: base ('sg13g2_buf_16', 295680, 824040, 'N'), ECO ('sg13g2_buf_16', 296160, 824040, 'N')
    check eco: FAIL 18 instances changed, over the limit of 0

``make eco-equiv`` proved the ECO netlist equal to the base's final
netlist, register by register with scan left free. A copy of the ECO
netlist with one NAND gate changed to a NOR was found not equivalent.

Sign-off
--------

The second whole sign-off passed, and its figures were recorded in
``signoff.csv``::

    PASS  frozen       9 of 9 items passed, 143 s
    PASS  drc          3 of 3 items passed, 1588 s
    SIGNOFF PASS qiu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off read setup slack +1.102 ns and hold slack +0.048 ns, against
+1.104 ns and +0.048 ns for the base. The scan shift simulation (8 chains,
4,762 flops) and the four-state reset check passed on the ECO netlist.

Not checked: the density rules of the DRC deck, the inside of the SRAMs in
DRC and LVS, and the static drop with chip-level feed points, as for the
base. The output buffers named under ``except`` follow the base build's
numbering, so a rebuilt base with other names fails ``frozen`` until the
list is renewed.
