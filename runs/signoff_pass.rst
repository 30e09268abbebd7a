Sign-off of the base revision
=============================

Route 2 ended in SIGNOFF OPEN on three recovery items in scan shift, all on
``hresetn``::

    qiu:slack:recovery/shift/slow_1p08V_125C  -14.832 ns, hresetn to u_host.u_request_sync.first_stage RESET_B

In shift, ``scan_mode`` passes ``hresetn`` through the reset synchronizers'
bypass to the core side as well as to the AHB front end. The shift
constraints still gave ``hresetn`` a 20 ns input delay on ``hclk``, so the
path fell under the 8 ns bound between ``hclk`` and ``clk``. In shift the pin
is the tester's asynchronous reset of both domains, so the shift constraints
now bound it with ``set_max_delay -ignore_clock_latency`` and a hold false
path, as ``rst_n`` is. The layout did not change.

The six-queue layout then passed a whole sign-off (slack +1.318 ns setup,
+0.063 ns hold). The design then moved to seven queues (route 3), and the
merged tree was rebuilt from synthesis and signed off as route 4.

======================= ============== ============== ==============
figure                  route 2        six queues     route 4
======================= ============== ============== ==============
verdict                 OPEN           PASS           PASS
setup slack (ns)        -14.832        +1.318         +1.104
hold slack (ns)         +0.063         +0.063         +0.048
synthesized cells       19,851         19,851         21,439
cell area (um2)         487,665        487,665        525,853
power (mW)              12.65          12.65          14.03
DRC markers             0              0              0
======================= ============== ============== ==============

The project's own checks passed on route 4's final netlist: the clock report
(every figure within its limit), the routed floorplan check (53.3% of the
core less the keep-out), the scan shift of 4,762 flops on eight chains and
the four-state reset check. Not checked: the density rules of the DRC deck,
the inside of the SRAMs in DRC and LVS, and the static drop with chip-level
feed points.
