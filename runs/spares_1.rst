Spare cells in the base layout
==============================

Release 1.1 had no spare cells, so a functional change after tape-out would
have needed new base layers. Spares 1 is the first run of the base with the
spare cell stage between global placement and the scan stitch
(*Specification*, Spare cells). The RTL, constraints and every other stage
are those of release 1.1. The floorplan now also stores its 2 um macro
halo in the database, which leaves the macro places and rows as they were.

The stage laid an 8 by 6 grid at 280 um and built 43 clusters of 13 cells,
with four ``hclk`` flops in the two clusters nearest the ``hclk`` pin::

    spares: grid of 8 x 6 points at a pitch of 280.0 um, 16161 samples of the standard-cell area
    spares: 43 clusters, 23 on the grid, 20 moved, 5 dropped, every sample within 150.6 um along x and y (rule 150.0 um)
    spares: the core's synchronized reset is _01892_, which 2213 flops take
    spares: 563 cells in 43 clusters (flop 43, mux 43, nand 43, nor 43, inv 43, xor 43, aoi 43, oai 43, buffer 43, diode 43, tielo 86, tiehi 43, hclk_flop 4)

The placed layout was compared with a build of release 1.1's scripts in the
same folder (``make detail``, then ``make report``), and the routed one with
release 1.1's final database. Both routed figures are the flow's own, on its
nominal extraction.

================================= ============== ==============
figure                            release 1.1    spares 1
================================= ============== ==============
placed cells                      26,390         27,091
of them spares                    0              563
placed utilization                52.2%          52.5%
setup after global placement (ns) +1.25          +1.25
setup after placement (ns)        +1.069         +1.131
scan flops (chains 0 to 6, 7)     4,671, 91      4,714, 95
routed cells, without decap       28,805         29,405
routed cell area (um2)            525,848        535,950
routed utilization                53.3%          53.7%
routed setup, slow (ns)           +1.136         +1.162
routed hold, fast (ns)            +0.069         +0.087
router and antenna violations     0, 0           0, 0
================================= ============== ==============

The spares take 7,822 um\ :sup:`2`, 0.27 points of the core less the
keep-out. The small gain in setup comes from where other cells landed, since
a spare's only live pins are a flop's clock, reset and scan pins. The check of the placed and the routed layouts
passed every spare rule, with the furthest spare 19.6 um from its cluster's
point and the farthest point of the standard-cell area 151.2 um from a
cluster. All 516 gates, ties and diodes kept their dont_touch mark and their
cells through routing, and the 47 flops sit on clock tree leaves.

The scan shift simulation of the placed netlist shifted all 4,809 flops, and
the four-state reset check passed on the RTL and the placed netlist. The
logic group of sign-off on the routed layout passed::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 23 s
    PASS  crossings    11 of 11 items passed, 28 s
    PASS  rtl          6 of 6 items passed, 36 s

Structure found no constant output, unread input or undriven pin among the
spares. Equiv and rtl proved 4,762 registers, the design's own. The 47 spare
flops are not compared, because they exist in neither the RTL nor the
synthesized netlist and nothing but the next flop's scan input reads them.
Crossings lists the four ``hclk`` spares under ``hresetn`` with the other
``hclk`` flops (45 crossings), and no spare anywhere else.

Only the logic group of sign-off was run. Timing, electrical rules, DRC,
LVS, IR drop, power and the I/O ECO were not run on this layout, and the
140 MHz grade was built to placement only, where it also carries 563 spares
and its setup after placement is -0.40 ns, as without them.
