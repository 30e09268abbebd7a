Integration of the quantum instruction unit
===========================================

``qiu`` comes to the chip as one flat hard block in IHP SG13G2, a rectangle
of 2203.20 x 1470.42 um. The chip's PLL sits in a keep-out square in its
north-east corner, and the core clock ``clk`` (115 MHz) from that PLL enters
on the north edge beside it. The AHB-Lite slave port and its fabric clock
``hclk`` (50 MHz, asynchronous to ``clk``) are on the west edge, the
measurement inputs on the south edge and the codeword outputs on the east
edge. The block routes its signals on Metal1 to Metal5, its supply pins are
vertical TopMetal1 straps, and TopMetal2 is left to you.

The block is delivered in two revisions with the same logic, the same clock
tree and the same top module name. You use one or the other. The base
revision (``qiu``) fits the current top-level floorplan. The ECO revision
(``qiu_eco``) fits the revised floorplan, which moves codeword ports 5 and 6
to the north edge west of the keep-out and tightens the measurement and
codeword budgets. *Interface of the quantum instruction unit* gives what the
ports do, and *I/O ECO revision* how the second revision was made. The base
revision also comes as a 140 MHz grade with the same footprint and pins
(`140 MHz grade`_). Every layout carries spare cells, and each of the two
revisions also comes as a metal revision, which adds the codeword port mask
``CW_MASK`` in metal alone (`Metal revisions`_). A derivative with
512-entry queues, ``qiu_q512``, is a larger block of its own
(`512-entry queue derivative`_).

Hand-off views
--------------

You build and check the views of both revisions from a checkout:

========================= =====================================================
Target                    Result
========================= =====================================================
``make views``            the views below for both revisions, the
                          140 MHz grade, both metal revisions and the
                          512-entry derivative
``make check-views``      checks that LEF, Liberty, netlist and DEF carry the
                          same pins on the edges and layers given under
                          `Pins`_, and that the Liberty models fit the port
                          budgets of their revision
``make check-views-bad``  the same check on a bad view, which must fail
``make signoff``          sign-off of both revisions, the grade, both metal
                          revisions and the derivative, which also builds
                          and checks the views
========================= =====================================================

The views of a revision REV (``qiu``, ``qiu_eco``, ``qiu_140`` for the
grade under `140 MHz grade`_, ``qiu_metal`` and ``qiu_eco_metal`` under
`Metal revisions`_, or ``qiu_q512`` under `512-entry queue derivative`_) are
written to
``build/views/REV/``:

================= ===============================================================
File              Content
================= ===============================================================
``qiu.gds``       merged layout, with the kit's cell and SRAM layouts
``qiu.lef``       abstract: size, signal pins, TopMetal1 supply pins,
                  obstructions on Metal1 to Metal5, PLL keep-out
``qiu_slow.lib``  timing model of the functional mode, slow corner
``qiu_fast.lib``  timing model of the functional mode, fast corner
``qiu.v``         final netlist, without fill and decap cells
``qiu_pg.v``      final netlist with supply connections and decap cells
``qiu_slow.spef`` parasitics, slow corner, maximum RC
``qiu_fast.spef`` parasitics, fast corner, minimum RC
``qiu_func.sdc``  standalone constraints of the functional mode
``qiu_shift.sdc`` standalone constraints of scan shift
================= ===============================================================

Each Liberty model is written in a session that has only its corner
loaded, because a session with both corners gives the fast model the slow
clock-to-output times. The models cover the functional mode. Scan shift is
described by ``qiu_shift.sdc`` and the budgets under `Port budgets`_.

====== ============= ============= =======
Corner Cells         SRAMs         RC
====== ============= ============= =======
slow   1.08 V, 125 C 1.08 V, 125 C maximum
fast   1.32 V, -40 C 1.32 V, -55 C minimum
====== ============= ============= =======

The kit's SRAM views are characterized at -55 C for the fast corner, and the
block is timed with them at that corner.

Both SPEF views come from one extraction with the kit's rules and the
technology LEF's via resistances. The slow view scales the capacitance by
1.12 and the fast view by 0.88, through the file's capacitance unit, with
resistance unchanged, as sign-off's corners do on this kit. The LEF gives
the block's footprint as OVERLAP shapes that leave out the keep-out, so that
your PLL can be placed there.

Pins
----

Every signal pin is a rectangle at the die edge, 0.20 x 0.72 um on Metal2 on
the north and south edges and 0.72 x 0.20 um on Metal3 on the east and west
edges, with its centre 0.36 um inside the edge. The tables below are taken
from the final DEF of each revision. Place gives the pin centres in um from
the south-west corner of the die, as x on the north and south edges and as y
on the east and west edges.

``hburst``, ``hprot``, ``hmastlock`` and ``htrans[0]`` have no load inside
the block, because the host port does not read them. The pin placer
therefore spread them over the whole AHB range.

Pins of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ====== ======================
Pins                       Edge  Layer  Place
========================== ===== ====== ======================
``rst_n``                  north Metal2 x 1732.80
``clk``                    north Metal2 x 1733.76
``cw_codeword[7:0]``       east  Metal3 y 184.80 to 190.68
``cw_trigger[0]``          east  Metal3 y 191.52
``cw_codeword[15:8]``      east  Metal3 y 210.84 to 216.72
``cw_trigger[1]``          east  Metal3 y 217.56
``cw_codeword[23:16]``     east  Metal3 y 401.52 to 407.40
``cw_trigger[2]``          east  Metal3 y 408.24
``cw_codeword[31:24]``     east  Metal3 y 432.60 to 438.48
``cw_trigger[3]``          east  Metal3 y 439.32
``cw_codeword[55:48]``     east  Metal3 y 645.96 to 651.84
``cw_trigger[6]``          east  Metal3 y 652.68
``cw_codeword[39:32]``     east  Metal3 y 939.96 to 945.84
``cw_trigger[4]``          east  Metal3 y 946.68
``cw_codeword[47:40]``     east  Metal3 y 985.32 to 991.20
``cw_trigger[5]``          east  Metal3 y 992.04
``meas_result[23:0]``      south Metal2 x 664.32 to 721.92
``meas_valid[23:0]``       south Metal2 x 670.08 to 717.12
``scan_in[7:0]``           west  Metal3 y 162.12 to 369.60
``scan_en``                west  Metal3 y 283.08
``scan_out[7:0]``          west  Metal3 y 359.52 to 368.76
``scan_mode``              west  Metal3 y 370.44
``htrans[1:0]``            west  Metal3 y 390.60 to 804.72
``hprot[3:0]``             west  Metal3 y 391.44 to 945.00
``hwdata[31:0]``           west  Metal3 y 737.52 to 784.56
``haddr[31:0]``            west  Metal3 y 763.56 to 834.12
``hrdata[31:0]``           west  Metal3 y 774.48 to 842.52
``hresetn``                west  Metal3 y 792.96
``hclk``                   west  Metal3 y 794.64
``hready``                 west  Metal3 y 803.04
``hsel``                   west  Metal3 y 805.56
``hwrite``                 west  Metal3 y 807.24
``hreadyout``              west  Metal3 y 808.08
``hresp``                  west  Metal3 y 808.92
``hsize[2:0]``             west  Metal3 y 815.64 to 819.84
``hmastlock``              west  Metal3 y 945.84
``hburst[2:0]``            west  Metal3 y 946.68 to 948.36
========================== ===== ====== ======================

Pins of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~

Only codeword ports 5 and 6 differ from the base. Their eighteen pins are on
the north edge in lane and bit order from west to east, with port 6
nearest the keep-out.

========================== ===== ====== ======================
Pins                       Edge  Layer  Place
========================== ===== ====== ======================
``cw_codeword[39:32]``     north Metal2 x 1701.12 to 1707.84
``cw_trigger[4]``          north Metal2 x 1708.80
``cw_codeword[47:40]``     north Metal2 x 1709.76 to 1716.48
``cw_trigger[5]``          north Metal2 x 1717.44
``rst_n``                  north Metal2 x 1732.80
``clk``                    north Metal2 x 1733.76
``cw_codeword[7:0]``       east  Metal3 y 184.80 to 190.68
``cw_trigger[0]``          east  Metal3 y 191.52
``cw_codeword[15:8]``      east  Metal3 y 210.84 to 216.72
``cw_trigger[1]``          east  Metal3 y 217.56
``cw_codeword[23:16]``     east  Metal3 y 401.52 to 407.40
``cw_trigger[2]``          east  Metal3 y 408.24
``cw_codeword[31:24]``     east  Metal3 y 432.60 to 438.48
``cw_trigger[3]``          east  Metal3 y 439.32
``cw_codeword[55:48]``     east  Metal3 y 645.96 to 651.84
``cw_trigger[6]``          east  Metal3 y 652.68
``meas_result[23:0]``      south Metal2 x 664.32 to 721.92
``meas_valid[23:0]``       south Metal2 x 670.08 to 717.12
``scan_in[7:0]``           west  Metal3 y 162.12 to 369.60
``scan_en``                west  Metal3 y 283.08
``scan_out[7:0]``          west  Metal3 y 359.52 to 368.76
``scan_mode``              west  Metal3 y 370.44
``htrans[1:0]``            west  Metal3 y 390.60 to 804.72
``hprot[3:0]``             west  Metal3 y 391.44 to 945.00
``hwdata[31:0]``           west  Metal3 y 737.52 to 784.56
``haddr[31:0]``            west  Metal3 y 763.56 to 834.12
``hrdata[31:0]``           west  Metal3 y 774.48 to 842.52
``hresetn``                west  Metal3 y 792.96
``hclk``                   west  Metal3 y 794.64
``hready``                 west  Metal3 y 803.04
``hsel``                   west  Metal3 y 805.56
``hwrite``                 west  Metal3 y 807.24
``hreadyout``              west  Metal3 y 808.08
``hresp``                  west  Metal3 y 808.92
``hsize[2:0]``             west  Metal3 y 815.64 to 819.84
``hmastlock``              west  Metal3 y 945.84
``hburst[2:0]``            west  Metal3 y 946.68 to 948.36
========================== ===== ====== ======================

PLL keep-out and ECO corridor
-----------------------------

The keep-out is the square from (1762.55, 1029.77) um to the die's
north-east corner at (2203.20, 1470.42) um, 440.65 um on a side. The block
has nothing in it. It holds no cell and no row, no wire on any layer from
Metal1 to TopMetal2, and the block's grid stops 5 um short of it. The square
is for the PLL and your wiring to it. Because it lies inside the block's
rectangular outline, your floorplan must let the PLL overlap the block
there.

The ECO corridor is a band 40 um wide along the keep-out's west and south
sides. Its west leg runs from x 1722.55 to 1762.55 um, from y 989.77 um up
to the north edge, and its south leg from y 989.77 to 1029.77 um, from
x 1722.55 um to the east edge. It lies inside the block and is kept free of
macros, so that the ECO revision can route codeword ports 5 and 6 from their
output registers south-west of the keep-out to the north edge. The block's
standard cells and signal wires may use it, and ``clk`` and ``rst_n`` enter
at its top. Nothing of yours goes there.

Clocks
------

===== ============ ====== ============ ========================
Clock Edge         Layer  Place (um)   Period
===== ============ ====== ============ ========================
clk   north        Metal2 x 1733.76    8.695 ns, 40 ns in shift
hclk  west         Metal3 y 794.64     20 ns, 40 ns in shift
===== ============ ====== ============ ========================

``clk`` enters 28.8 um west of the keep-out. A trunk of buffers takes it
down the west side of the ECO corridor to a split north of the die centre,
where the register tree and the SRAM branch begin. ``hclk`` reaches only the
AHB half of the host bridge. The block crosses between the two clocks
itself.

The figures below are from the clock report of the routed layout, with
extracted parasitics and the functional constraints, on the layouts of
release 1.5 in the run table (*Runs*): route 9 for the base, eco 5 for the
ECO revision and metal 7 for the two metal revisions. The ECO left the tree
as it was, and so did the metal changes, though the metal revisions'
extracted figures differ from their start revisions' by up to 0.008 ns.
The figures count from the input of the ``sg13g2_buf_4`` that the block's
constraints put in front of each clock pin.

=========== ===== ====== =================================== =========
Revision    Clock Corner Insertion delay, min / mean / max   Skew
=========== ===== ====== =================================== =========
base        clk   slow   2.353 / 2.423 / 2.520 ns            0.167 ns
base        clk   fast   1.017 / 1.081 / 1.144 ns            0.127 ns
base        hclk  slow   0.662 / 0.711 / 0.719 ns            0.057 ns
base        hclk  fast   0.282 / 0.307 / 0.312 ns            0.030 ns
ECO         clk   slow   2.358 / 2.428 / 2.525 ns            0.167 ns
ECO         clk   fast   1.019 / 1.083 / 1.146 ns            0.127 ns
ECO         hclk  slow   0.662 / 0.711 / 0.719 ns            0.057 ns
ECO         hclk  fast   0.282 / 0.307 / 0.312 ns            0.030 ns
base metal  clk   slow   2.354 / 2.427 / 2.525 ns            0.171 ns
base metal  clk   fast   1.017 / 1.083 / 1.146 ns            0.129 ns
base metal  hclk  slow   0.666 / 0.712 / 0.720 ns            0.055 ns
base metal  hclk  fast   0.284 / 0.308 / 0.312 ns            0.029 ns
ECO metal   clk   slow   2.359 / 2.432 / 2.530 ns            0.171 ns
ECO metal   clk   fast   1.019 / 1.085 / 1.148 ns            0.129 ns
ECO metal   hclk  slow   0.666 / 0.712 / 0.720 ns            0.055 ns
ECO metal   hclk  fast   0.284 / 0.308 / 0.312 ns            0.029 ns
=========== ===== ====== =================================== =========

The registers at the measurement and codeword ports are clocked within
0.065 ns of the ``clk`` mean at the slow corner and within 0.041 ns at the
fast one in the base and ECO revisions, and within 0.068 ns and 0.042 ns in
the metal revisions. The AHB port registers are within 0.033 ns and
0.019 ns of the ``hclk`` mean (0.026 ns and 0.017 ns in the metal
revisions). The routed repair balances the tree's early branches, which
sets the mean, so take the figures above and the SDC views' values for your
tree. The port budgets count from the mean insertion delay. Balance the
registers that face the block's ports to it, not to the ``clk`` pin.

The 17 SRAM clock pins (``A_CLK`` of each SRAM and ``B_CLK`` of the seven
two-port queue SRAMs) hang on a separate branch that leads the registers'
mean by 0.6 to 0.9 ns at the slow corner on the routed layout (0.6 ns before
the routed balancing), which helps both the SRAM read paths and the hold of
the SRAM inputs. In route 9 the SRAM clocks arrive at
1.735 to 1.821 ns at the slow corner, a lead of 0.632 ns, and at 0.789 to
0.833 ns at the fast corner, a lead of 0.268 ns. Eco 5 has leads of 0.631
and 0.267 ns, and both metal revisions 0.633 and 0.268 ns.
The lead stays inside the block and needs nothing from you.

Resets
------

=========== ========= ============ ============================ ============================
Pin         Domain    Assertion    Release                      Inside the block
=========== ========= ============ ============================ ============================
``rst_n``   core      asynchronous at any time                  two-flop synchronizer on
                                                                ``clk``, whose second stage
                                                                takes the fall at an edge
``hresetn`` AHB       asynchronous on an ``hclk`` edge, within  taken directly
                                   the AHB input budget
=========== ========= ============ ============================ ============================

Both resets are active low. Hold ``rst_n`` low until the PLL has locked,
because its release passes through two ``clk`` flops and the core leaves
reset on the second ``clk`` edge after ``rst_n`` rises. The core takes the
fall of ``rst_n`` at the next ``clk`` edge and runs until then, so with
``clk`` stopped it keeps its state, and its outputs, until ``clk`` runs
again. The AHB side takes the fall at the next ``hclk`` edge. Release ``hresetn`` on an ``hclk`` edge, as AHB-Lite
requires, and within 9 ns of the mean ``hclk`` arrival, because the AHB
front end takes it directly and times it like the other AHB inputs.

The two resets need no order. Each domain sees the other's reset through a
synchronizer, and *Timed-issue quantum instruction unit*, section Resets,
states what a reset of either domain alone does, also in mid-traffic. Note
what the host sees at start-up. While the core is in reset, and until its
release has crossed to ``hclk``, every transfer into the unit ends with an
ERROR response, and transfers with no target get a zero-wait OKAY. The first
transfer that is done is the one whose address phase ends at the third
``hclk`` edge after the second ``clk`` edge that follows the rise of
``rst_n``. A boot master must therefore wait that long after releasing
``rst_n``, or retry on ERROR.
After ``hresetn`` rises, the first transfer is accepted, and its request to
the core waits two ``hclk`` edges.

``scan_mode`` must be 0 in functional use. With ``scan_mode`` at 1, both
reset synchronizers are bypassed, and ``rst_n`` and ``hresetn`` reach the
flops' reset pins directly.

Scan
----

The block has full scan with eight chains, stitched by location after
placement. Chains 0 to 6 hold ``clk`` flops and chain 7 ``hclk`` flops, so
no chain crosses a clock domain and none needs a lockup latch. The lengths
are those of the stitch in route 9, with the spare flops in them. The ECO
and metal revisions have the same chains, and the 140 MHz grade's chains
have the same lengths. The 512-entry derivative's are longer
(`512-entry queue derivative`_).

===== ======== ===== ================ =================
Chain Clock    Flops Input            Output
===== ======== ===== ================ =================
0     ``clk``  687   ``scan_in[0]``   ``scan_out[0]``
1     ``clk``  688   ``scan_in[1]``   ``scan_out[1]``
2     ``clk``  688   ``scan_in[2]``   ``scan_out[2]``
3     ``clk``  688   ``scan_in[3]``   ``scan_out[3]``
4     ``clk``  688   ``scan_in[4]``   ``scan_out[4]``
5     ``clk``  688   ``scan_in[5]``   ``scan_out[5]``
6     ``clk``  688   ``scan_in[6]``   ``scan_out[6]``
7     ``hclk`` 95    ``scan_in[7]``   ``scan_out[7]``
===== ======== ===== ================ =================

The chains hold 4,910 flops in all, 134 of them spares. A spare flop holds
0 from reset on, and the metal revisions' mask register sits on seven of
them. ``scan_en`` is the shift enable and the
test enable of all clock gates, and ``scan_mode`` bypasses the reset
synchronizers. In functional use both must be 0, and ``scan_out`` shows the
last flop of each chain, which carries no functional data.

For scan shift, the tester must:

* set ``scan_mode`` and ``scan_en`` to 1
* hold ``rst_n`` and ``hresetn`` high, because with ``scan_mode`` at 1 they
  clear the flops directly
* run ``clk`` and ``hclk`` at 25 MHz (40 ns), for 688 cycles a load, of
  which chain 7 uses the last 95
* drive ``scan_in`` and sample ``scan_out`` within the shift budget of 20 ns
  each way, counted from the mean clock arrival

The constraints of each mode hold ``scan_en`` and ``scan_mode`` constant,
and their changes are not timed. Change them while the clocks are stopped.
Sign-off timed shift on every revision at both corners, and a shift
simulation through each chain passed on the final netlists of route 9,
eco 5, g140 10, both metal revisions (metal 7) and q512 4 in release 1.5.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Metal1 rails 0.44 um wide run
along each row and reach the TopMetal1 straps through via stacks. Over the
SRAMs only, horizontal Metal5 straps 2 um wide on a 20 um pitch join the
SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to the
TopMetal1 straps. Metal5 belongs to the block and is obstructed in the LEF.

Supply pins
~~~~~~~~~~~

The vertical TopMetal1 straps are the supply pins. They are 5 um wide and
run north-south. ``VDD`` and ``VSS`` alternate at 37.8 um, and each net
repeats on a 75.6 um pitch. The straps under the keep-out stop south of it. The figures
are taken from the final DEF and are the same in both revisions.

==== ====== ======================== ========================
Net  Straps Centres, x (um)          Extent, y (um)
==== ====== ======================== ========================
VDD  22     95.76 to 1683.36         22.46 to 1447.96 or
                                     1448.37
VDD  6      1758.96 to 2136.96       22.46 to 1023.13
VSS  23     57.96 to 1721.16         22.05 or 22.46 to
                                     1447.96
VSS  6      1796.76 to 2174.76       22.46 to 1023.13
VSS  3      1444.84                  22.05 to 166.95, 233.73
                                     to 386.19, 672.21 to
                                     824.67
==== ====== ======================== ========================

The three short ``VSS`` pieces at x 1444.84 um lie over the gap between the
two queue columns and belong to the ``VSS`` pin as well.

TopMetal2 belongs to the chip, and the block has no shape on it. Run your
TopMetal2 straps east-west across the block and join them to the TopMetal1
straps with TopVia2 where they cross. The block is fed only through the
TopMetal1 straps.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3% of the supply on each rail for the chip as a
whole. The drop of your grid, from the pads to the TopMetal1 straps, and the
drop inside the block add, and the two levels share the 3%.

The block's figure assumes that each TopMetal1 strap is fed only at its
ends on the block's edges: at its south end (y 22.46 um) and at its north
end (about y 1448 um). The twelve straps that stop at the keep-out, at
y 1023.13 um, are fed at their south end only, and so is the short ``VSS``
piece at the south edge. With that feed, the static drop inside the block is
0.073% (0.88 mV) on ``VDD`` and 0.120% (1.44 mV) on ``VSS`` at the
workload's 13.96 mW (route 9). Your grid must feed each strap at least
that well, for example by a TopMetal2 ring or straps along the block's north
and south edges, or by TopMetal2 straps that cross the block, and must
itself drop no more than 3% less the block's figure between the pads and
the straps.

Sign-off's power check put the block at 13.96 mW on the testbench's workload
at the typical corner (route 9), 13.98 mW for the metal revisions (metal 7)
and 16.09 mW for the 140 MHz grade (g140 10).

Decoupling
~~~~~~~~~~

The block holds 22,544 ``sg13g2_decap_8`` and 2,318 ``sg13g2_decap_4``
cells (route 9), about 842 pF between ``VDD`` and ``VSS`` at the typical corner. That
is ten times the capacitance that switches in a cycle at the workload's
power (14 mW at 1.2 V and 115 MHz gives 85 pF). The cells went into the
free row space before detailed routing, so the router worked around them.
The capacitances come from an AC analysis of the kit's cell netlists at
100 MHz and 1.2 V. No dynamic drop analysis was run, so the decap is sized
by that rule alone, and your grid's own decap and the package are not
counted.

Port budgets
------------

The budgets are the specification's. Each counts from the mean clock arrival
at the block's registers, not from the clock pin. Minimum delays are 0 ns in
both modes.

==================================== ====== =========== =========== ==========
Ports                                Clock  Base (ns)   ECO (ns)    Direction
==================================== ====== =========== =========== ==========
``meas_result``, ``meas_valid``      clk    3.48        4.35        input
``cw_codeword``, ``cw_trigger``      clk    3.91        4.78        output
AHB inputs, ``hresetn`` included     hclk   9.0         9.0         input
AHB outputs                          hclk   9.0         9.0         output
all ports in scan shift              both   20.0        20.0        both
==================================== ====== =========== =========== ==========

In both modes the setup uncertainty is 0.26 ns and the hold uncertainty
0.05 ns, cell and net delays are derated by 5% early and late, each input
is driven by an ``sg13g2_buf_4`` and each output loaded with 20 fF.
``rst_n``, and ``hresetn`` in scan shift, are bounded to 8 ns from the pin
with no clock (7 ns in the 140 MHz grade).

The standalone SDC turns each budget into a number on the clock at the
block's port, which takes in the block's mean insertion delay L. An input
delay at the port is the budget plus L, and an output delay the budget less
L. Maximum delays take L at the slow corner and minimum delays L at the fast
corner, because setup binds at the slow corner and hold at the fast one. At
the other corner the numbers are off by the difference between the two
values of L, which makes inputs pessimistic and outputs optimistic there.
The shift budgets are converted in the same way.

``make views`` measures L on the routed layout with the views' own
extraction and with no driver on the clock pins, because your tree drives
them. It is therefore not the mean of the clock table above: 2.479 ns and
1.025 ns for ``clk``, 0.657 ns and 0.282 ns for ``hclk``, at the slow and the
fast corner (route 9, release 1.5), and 2.484 ns and 1.026 ns for ``clk`` in
the ECO revision (eco 5). Each SDC view gives its values in its header. In
the functional mode this gives:

======================== =========== ============ ===========
Delay at the port        Base (ns)   ECO (ns)     Clock
======================== =========== ============ ===========
``meas_*`` input, max    5.959       6.834        clk
``meas_*`` input, min    1.025       1.026        clk
``cw_*`` output, max     1.431       2.296        clk
``cw_*`` output, min     -1.025      -1.026       clk
AHB input, max           9.658       9.658        hclk
AHB input, min           0.282       0.282        hclk
AHB output, max          8.342       8.342        hclk
AHB output, min          -0.282      -0.282       hclk
======================== =========== ============ ===========

A Liberty model fits its revision when the ``meas_*`` setup time plus the
input delay at the port, and the ``cw_*`` clock-to-output time plus the
output delay at the port, each stay within the period less the setup
uncertainty (8.435 ns). That allows at most 2.476 ns of setup and 7.004 ns
of clock-to-output in the base revision, and 1.601 ns and 6.139 ns in the
ECO revision. ``make check-views`` read the figures below from the slow
models of route 9 and eco 5 in release 1.5. The metal revisions' largest
setup and clock-to-output times differ from their start revisions' by
0.003 ns at most, and their margins by 0.002 ns. The clock-to-output times
include the 5% late derate, which the model writer leaves out of those arcs.

======== ============= ========= ======================= =========
Revision largest setup margin    largest clock-to-output margin
======== ============= ========= ======================= =========
base     -0.227 ns     2.703 ns  4.783 ns                2.221 ns
ECO      -0.232 ns     1.832 ns  4.788 ns                1.351 ns
======== ============= ========= ======================= =========

140 MHz grade
-------------

The base revision also comes as a 140 MHz grade, ``qiu_140``: the same RTL
and top module, with ``clk`` at 7.142 ns in place of 8.695 ns. It keeps the
base's outline, keep-out, every pin under `Pins of the base revision`_, the
TopMetal1 supply straps and their feed, the SRAM places and the port budgets
in nanoseconds, so it takes the base's place on the chip. ``make
check-views`` checks that the grade's LEF has the base's size and every pin
of the base's LEF with the same direction, layer and shapes. There is no ECO
revision of the grade: the I/O ECO is made on the 115 MHz base only.

``make views`` writes the grade's views to ``build/views/qiu_140/``, with
the same files as the other revisions. Take all of them from there: the LEF
equals the base's, but the GDS, netlists, parasitics, timing models and SDC
are the grade's own, since its cells, clock tree and repairs differ.

What differs from the base revision:

============================== ============================ ============================
Figure                         base                         140 MHz grade
============================== ============================ ============================
``clk`` period                 8.695 ns                     7.142 ns
crossing and ``rst_n`` bound   8.0 ns                       7.0 ns
``clk`` insertion, slow        2.353 / 2.423 / 2.520 ns     2.561 / 2.631 / 2.695 ns
``clk`` insertion, fast        1.017 / 1.081 / 1.144 ns     1.127 / 1.170 / 1.206 ns
``clk`` skew, slow / fast      0.167 / 0.127 ns             0.135 / 0.079 ns
port registers from the mean,  0.065 ns                     0.051 ns
slow
SRAM clock lead, slow / fast   0.632 / 0.268 ns             0.927 / 0.369 ns
L of the SDC views, ``clk``,   2.479 / 1.025 ns             2.679 / 1.114 ns
slow / fast
``meas_*`` input at the port,  5.959 / 1.025 ns             6.159 / 1.114 ns
max / min
``cw_*`` output at the port,   1.431 / -1.025 ns            1.231 / -1.114 ns
max / min
slow model's setup margin      2.703 ns                     1.199 ns
slow model's clock-to-output   2.221 ns                     0.774 ns
margin
power on the workload          13.96 mW                     16.09 mW
worst setup, sign-off          +0.793 ns                    +0.341 ns
worst hold, sign-off           +0.099 ns                    +0.099 ns
============================== ============================ ============================

Every figure is that of route 9 and of g140 10 (*Runs*), the layouts of
release 1.5. The insertion figures are the clock report's, min / mean /
max, and the setup and hold sign-off's, at the slow and the fast corner. The
grade's register tree runs later because its SRAM branch is set to lead by
0.95 ns in place of the base's 0.6 ns (0.75 ns on the routed layout), for
the SRAM read paths at the shorter period; the SRAM clock pins themselves
arrive at 1.598 to 1.833 ns at the slow corner. ``hclk`` arrives at 0.656 to
0.689 ns at the slow corner (0.662 to 0.719 ns in the base). Balance the
registers that face the grade's ports to its own mean, and take its SDC
views, whose port delays count from it. The margins of the slow model are
against the grade's period less the setup uncertainty, 6.882 ns.

512-entry queue derivative
--------------------------

``qiu_q512`` is the base with 512 entries in each of its seven timing
queues, so that a program can write up to 512 codewords a queue ahead of the
timeline. Its ports, their budgets, clocks, resets, scan ports, supplies
and registers are the base's (*Interface of the quantum instruction unit*), but
its seven 512 x 32 queue SRAMs need a larger outline, so it is a block of its
own with its own footprint and pins, and does not take the base's place on
the chip. There is no I/O ECO or metal revision of it. ``make views`` writes
its views to ``build/views/qiu_q512/``, with the same files as the other
revisions, and ``make check-views`` checks them against the pins below.

The die is 2485.44 x 1659.42 um. The keep-out is the square from
(1988.35, 1162.33) um to the die's north-east corner, 497.09 um on a side,
and holds no cell, row, wire or grid of the block, as in the base. ``clk``
and ``rst_n`` enter on the north edge just west of it. The pins keep the
base's edges, layers and order along each edge, at other places. The grid
is the base's, with its TopMetal1 straps fed at their ends. There is no ECO
corridor, since no I/O ECO is planned.

Pins of the 512-entry derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is written from the derivative's final DEF by
``scripts/pin_table.py``.

====================== ===== ====== ====================
Pins                   Edge  Layer  Place
====================== ===== ====== ====================
``rst_n``              north Metal2 x 1959.36
``clk``                north Metal2 x 1960.32
``cw_codeword[7:0]``   east  Metal3 y 265.44 to 271.32
``cw_trigger[0]``      east  Metal3 y 272.16
``cw_codeword[15:8]``  east  Metal3 y 295.68 to 301.56
``cw_trigger[1]``      east  Metal3 y 302.40
``cw_codeword[23:16]`` east  Metal3 y 575.40 to 581.28
``cw_trigger[2]``      east  Metal3 y 582.12
``cw_codeword[31:24]`` east  Metal3 y 601.44 to 607.32
``cw_trigger[3]``      east  Metal3 y 608.16
``cw_codeword[55:48]`` east  Metal3 y 877.80 to 883.68
``cw_trigger[6]``      east  Metal3 y 884.52
``cw_codeword[39:32]`` east  Metal3 y 898.80 to 904.68
``cw_trigger[4]``      east  Metal3 y 905.52
``cw_codeword[47:40]`` east  Metal3 y 1149.96 to 1155.84
``cw_trigger[5]``      east  Metal3 y 1156.68
``meas_result[23:0]``  south Metal2 x 718.08 to 861.12
``meas_valid[23:0]``   south Metal2 x 722.88 to 863.04
``scan_in[7:0]``       west  Metal3 y 162.12 to 425.88
``scan_en``            west  Metal3 y 363.72
``scan_out[7:0]``      west  Metal3 y 416.64 to 424.20
``scan_mode``          west  Metal3 y 426.72
``htrans[1:0]``        west  Metal3 y 447.72 to 979.44
``hprot[3:0]``         west  Metal3 y 448.56 to 451.08
``hmastlock``          west  Metal3 y 451.92
``hburst[2:0]``        west  Metal3 y 452.76 to 1139.88
``hwdata[31:0]``       west  Metal3 y 911.40 to 984.48
``haddr[31:0]``        west  Metal3 y 948.36 to 997.08
``hsize[2:0]``         west  Metal3 y 959.28 to 961.80
``hwrite``             west  Metal3 y 977.76
``hready``             west  Metal3 y 978.60
``hsel``               west  Metal3 y 980.28
``hrdata[31:0]``       west  Metal3 y 981.12 to 1039.92
``hreadyout``          west  Metal3 y 983.64
``hresp``              west  Metal3 y 986.16
``hclk``               west  Metal3 y 987.00
``hresetn``            west  Metal3 y 1008.84
====================== ===== ====== ====================

What differs from the base revision:

============================== ============================ ============================
Figure                         base                         512-entry derivative
============================== ============================ ============================
die                            2203.20 x 1470.42 um         2485.44 x 1659.42 um
keep-out                       440.65 um square             497.09 um square
queue entries                  256                          512
scan chains 0 to 6, flops      687, then 688 each           692 or 693 each
scan chain 7, flops            95                           95
scan flops, spares among them  4,910, 134                   4,943, 146
shift cycles a load            688                          693
``clk`` insertion, slow        2.353 / 2.423 / 2.520 ns     2.669 / 2.739 / 2.809 ns
``clk`` insertion, fast        1.017 / 1.081 / 1.144 ns     1.144 / 1.209 / 1.277 ns
``clk`` skew, slow / fast      0.167 / 0.127 ns             0.141 / 0.133 ns
SRAM clock lead, slow / fast   0.632 / 0.268 ns             0.548 / 0.240 ns
L of the SDC views, ``clk``,   2.479 / 1.025 ns             2.812 / 1.145 ns
slow / fast
``meas_*`` input at the port,  5.959 / 1.025 ns             6.292 / 1.145 ns
max / min
``cw_*`` output at the port,   1.431 / -1.025 ns            1.098 / -1.145 ns
max / min
slow model's setup margin      2.703 ns                     2.921 ns
slow model's clock-to-output   2.221 ns                     1.901 ns
margin
static drop, worst rail        0.120%                       0.089%
power on the workload          13.96 mW                     14.71 mW
worst setup, sign-off          +0.793 ns                    +0.604 ns
worst hold, sign-off           +0.099 ns                    +0.095 ns
============================== ============================ ============================

Every figure is that of route 9 and of q512 4 (*Runs*), the layouts of
release 1.5. The insertion figures are the clock report's, min / mean /
max, and the setup and hold sign-off's, at the slow and the fast corner.
The derivative's registers are clocked about 0.32 ns later than the
base's, because its trunk from ``clk`` to the split is 1,489 um with seven
buffers against 1,245 um with six. Its scan chains are stitched by location
as the base's, chain 7 on ``hclk`` and the others on ``clk``, and hold 33
more flops: three more pointer and count bits in each of the seven queues
and 12 more spare flops. Balance the
registers that face its ports to its own mean, and take its SDC views, whose
port delays count from it.

Metal revisions
---------------

Each of the two revisions also comes as a metal revision with one more
register, ``CW_MASK`` at offset 0x28. ``qiu_metal`` is the base revision
with it, and ``qiu_eco_metal`` the ECO revision with it. A set bit n-1 holds
``cw_trigger[n-1]`` low, while the queue plays, drops and counts its entries
as before and ``cw_codeword`` is loaded as before. Use it to mute one DAC
channel, for example while that channel is calibrated, without changing the
program. The register, its timing and its resets are given in *Interface of
the quantum instruction unit*, Codeword port mask. In ``qiu``, ``qiu_eco``
and ``qiu_140`` offset 0x28 reads 0 and ignores writes.

The change was made in metal alone, on the final database of its start
revision, with spare cells that every layout carries. No cell was added,
removed, moved or resized, so the base layers, the fill, the clock tree,
the pins and the outline are those of the start revision, and a chip
whose base layers are those of the start revision takes the metal revision
with new metal masks. The change took 88 spares (61 gates and 27 buffers as
repeaters) and rewired 171 nets (metal 7). Their wires differ from the start
revision's on Metal1 to Metal5 and Via1 to Via4. The layers below Metal1,
TopVia1, TopMetal1 and TopMetal2 are the start revision's.

``make views`` writes the metal revisions' views to
``build/views/qiu_metal/`` and ``build/views/qiu_eco_metal/``. The LEF
equals the start revision's in size and every pin, which ``make
check-views`` checks. Take the GDS, the netlists, the parasitics and the
timing models from the metal revision's folder, since its wires and its
logic differ. The SDC views carry the same constraints as the start
revision's, with the port delays counted from the metal revision's own
clock arrival.

What was not checked
--------------------

Every level passed sign-off in release 1.5 on its delivered layout: both
revisions (route 9 and eco 5), the 140 MHz grade (g140 10), both metal
revisions (metal 7) and the 512-entry derivative (q512 4). These things
were not checked, or were checked only in part:

* DRC did not run the density rules, and the GDS holds no metal or active
  fill. Your fill must cover the block.
* Release mode leaves the kit's extra DRC rules out on a block of over
  10,000 cells. They ran outside release mode on every delivered layout,
  with no marker (*The kit's extra DRC rules on every delivered layout*).
* DRC and LVS took the SRAMs as black boxes. Their inside rests on the kit's
  layouts.
* The timing of the SRAMs rests on their Liberty views. The flow's view of
  the 512 x 64 SRAM gives its data outputs a capacitance limit that no wire
  meets. The flow buffers all 128 outputs, and its report still shows the
  limit broken, which sign-off does not judge.
* The worst hold slack in sign-off is +0.099 ns at the fast corner in both
  modes in the base and ECO revisions, +0.100 ns in the metal revisions,
  +0.099 ns in the grade's functional mode and +0.095 ns in the derivative,
  over the +0.03 ns that the hold floors keep (*Specification*, Hold
  floors). No flat timing of the chip with the block's netlist and
  parasitics was run.
* The static drop was not analysed with your grid and pads. The block's
  figure rests on the feed given under `Static IR drop`_.
* Antennas were checked inside the block only, by the router and by the
  kit's antenna deck, which found no marker on any delivered layout. A wire
  of yours that ends on a block input must be checked at the chip against
  the gate behind that pin.
* No dynamic drop analysis was run. The decap under `Decoupling`_ is sized
  by a rule.
* Only scan shift is timed, and only a shift simulation through each chain
  was run. No capture mode was timed, and no test patterns or fault coverage
  come with the block.
