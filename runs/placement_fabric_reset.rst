Placement: fabric reset into the core synchronizer
==================================================

The first placements of the full design missed setup by 1.242 ns. Synthesis
had given 18,810 cells and 4,417 registers. The failing path started at the
``hresetn`` port and ended at the first stage of the core's fabric reset
synchronizer, ``u_host.u_fabric_reset_sync``.

Cause
-----

The crossing bound from ``hclk`` to ``clk`` is 8.0 ns, taken without clock
latency. The synchronizer took ``hresetn`` straight from the port, so the
bound counted the port's 9 ns AHB input delay as well. No placement could
meet it.

Fix
---

A register on ``hclk`` (``u_ahb.fabric_live``) now launches the fabric reset
into the core, so the crossing starts at a flop. The reset synchronizers'
scan bypass is a kit mux cell, which synthesis keeps, so the crossing check
can cut the raw reset by case analysis.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Cells after synthesis         18,810      19,860
Registers                     4,417       4,445
Setup WNS after placement     -1.242 ns   +1.24 ns
============================  ==========  ==========

The figures after the fix are those of the current synthesis and detailed
placement. The failing run's log was not kept, so only its worst slack is
quoted. In scan shift the bypass still lets the raw
``hresetn`` reach the core side, which the first whole sign-off shows (see
``route_1.rst``).
