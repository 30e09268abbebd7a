Route 1: first routed base and first whole sign-off
===================================================

The first layout to GDS ran the clock tree, routing and the repair on
extracted wires after the detailed placement of 19,860 cells. The whole
sign-off of it ended in SIGNOFF FAIL with 26 checks passed. DRC (main and
extra rules, 1,540 s), LVS, routing, antennas, the grid, static drop, the
testbench on the routed netlist and the clock checks all passed.

Failing items
-------------

::

    FAIL  structure    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input":
                       hburst[0], hburst[1], hburst[2], hmastlock, hprot[0] and 4 more
    FAIL  electrical   fail port_buffers: 101 ports meet logic with no buffer or pad between:
                       cw_codeword[13], cw_codeword[14], cw_codeword[15], cw_codeword[24], cw_codeword[25] and 96 more
    FAIL  slack        fail recovery/shift/slow_1p08V_125C: -14.743 ns (at least 0), hresetn to
                       u_host.u_request_sync.first_stage$_DFF_PN0_/RESET_B; 4 of 2138 endpoints miss
    FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.039062 ns (at least 0), scan_in[1] to
                       u_regfile.g_register[25].value[4]$_DFF_PN0_/SCD; 5 of 9573 endpoints miss
    ERROR record       runs/signoff.csv has no row for qiu

The recovery and hold items failed at the typical corner too (-13.686 ns and
-0.008 ns), and the recovery item also at the fast one (-13.088 ns).

Diagnosis
---------

``hburst``, ``hprot`` and ``hmastlock`` are read by nothing, as the
specification states for the host port. The configuration had no entry for
them.

The flow put no buffer on the ports, and every output is driven straight
from its register.

The hold misses start at ``scan_in`` ports, which reach the first flop of a
chain with no cell between. The functional constraints hold ``scan_en`` at 0,
so no repair had timed the chains. Extracted hold in scan shift at the fast
corner was -0.039 ns.

The recovery misses are a constraint fault. In scan shift, ``scan_mode``
bypasses the reset synchronizers, so the raw ``hresetn`` reaches the clear
pins of ``u_host.u_request_sync`` on ``clk`` through ``u_ahb.u_fabric_bypass``
and ``u_host.u_fabric_reset_sync.u_bypass``. The shift constraints give
``hresetn`` a 20 ns input delay on ``hclk``, and the crossing bound of 8 ns
from ``hclk`` to ``clk`` then applies to that path::

    20.0000   20.8289 ^ input external delay
     0.0394   20.8684 ^ hresetn (in)
     0.3354   22.0598 ^ u_ahb.u_fabric_bypass/X (sg13g2_mux2_1)
     0.1956   22.2554 ^ u_host.u_fabric_reset_sync.u_bypass/X (sg13g2_mux2_1)
     0.0008   22.4879 ^ u_host.u_request_sync.first_stage$_DFF_PN0_/RESET_B
               8.0000   max_delay
             -14.7426   slack (VIOLATED)

No layout can meet it. The scan shift constraints need ``hresetn`` bounded
as the tester's direct reset, as ``rst_n`` is, which is outside the layout
flow.

Fixes
-----

The unread inputs were listed under ``[[allow]]`` with the reason. The clock
tree stage now puts a buffer on every port that switches (127 input and 96
output buffers). A stage after the clock tree repairs hold under the scan
shift constraints. The recovery items stay pending.

The clock tree stage also turned off the repairs' crosstalk buffering of
resets and SRAM inputs, which no limit asks for. Setup after the tree rose
from 0.661 ns to 1.431 ns in the next run.

==========================================  ===========  ==========
Figure (sign-off)                           Route 1      Limit
==========================================  ===========  ==========
Setup WNS, func, slow                       1.415 ns     0
Hold WNS, func, fast                        0.111 ns     0
Hold WNS, shift, fast                       -0.039 ns    0
Recovery WNS, shift, slow                   -14.743 ns   0
Clock skew at the registers                 0.167 ns
Skew of port registers                      0.085 ns     0.3 ns
Clock slew                                  63.5 ps      150 ps
Router violations, DRC markers              0, 0         0
Static IR drop                              0.034 %      3 %
Cell area                                   487,466 um2
==========================================  ===========  ==========

The static drop is fed over every TopMetal1 strap, as the configuration has
no supply sources, so it says little about the chip's real feed.
