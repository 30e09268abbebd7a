Delivered levels
================

The base ``qiu`` is delivered with five more levels, each signed off by its
own configuration in ``signoff/``. The I/O ECO revision and the two metal
revisions are scripts on a final database, the 140 MHz grade is the base at
a shorter clock period, and the 512-entry derivative is a larger block with
its own outline. All six gave SIGNOFF PASS in release 1.5
(``runs/release_1_5.rst``), which laid every level out again from the
mended RTL, with every figure as recorded by route 9, eco 5, g140 10,
metal 7 and q512 4. The placed utilization of each layout is the floorplan
check's, and its spare reach the routed layout's check, in that release
run. The
base's targets and results are in the README (``README.rst``, Targets and
results). Every layout of the base's outline carries 1,174 spare cells in
65 clusters (*Specification*, Spare cells). The cell count of each level is
an estimate, which no level is padded to meet.

I/O ECO revision
----------------

The I/O ECO revision ``qiu_eco`` (``signoff/qiu_eco.toml``) is a script on
the frozen base database that moves codeword ports 5 and 6 to the north
edge, west of the keep-out, and meets the tighter port budgets of the
revised top-level floorplan. Its figures are those of eco 5, the ECO on
route 9 (``runs/release_1_5.rst``). *I/O ECO revision* describes the script,
its settings and its checks.

================================= ========================== ================================= ================================
target                            specification              measured                          run
================================= ========================== ================================= ================================
port 5 and 6 pins                 north edge, west of PLL    x 1701.12 to 1717.44 um on top    ``make eco-check``
output and input budgets          4.78 ns out, 4.35 ns in    setup slack +0.793 ns             ECO sign-off ``slack``
instances changed                 at most 800                18 moved, none added or resized   ``make eco-check``
clock tree                        identical to the base      1,197 cells, same places, sinks   ``make eco-check``
equivalence                       equal to the base netlist  proved                            ``make eco-equiv``
================================= ========================== ================================= ================================

140 MHz grade
-------------

The grade ``qiu_140`` (``signoff/qiu_140.toml``) is the base at a core
period of 7.142 ns, with everything else of the specification unchanged. It
has the base's RTL and differs in its settings and constraints
(*Specification*, Grades). Its figures are those of g140 10
(``runs/release_1_5.rst``), and the picture is the routed layout of that run.
The grade's first runs are recorded in ``runs/grade_140.rst``.

.. image:: images/qiu_140_routed.png
   :width: 480
   :alt: Routed 140 MHz grade: the base's macro places and keep-out, with its
         own cells and clock tree

================================= ========================== ================================= ================================
target                            specification              measured                          run
================================= ========================== ================================= ================================
core clock, slow corner with OCV  7.142 ns (140 MHz)         setup slack +0.341 ns             sign-off ``slack``
hold, fast and slow corners       no negative slack          hold slack +0.099 ns              sign-off ``slack``
modes                             func and scan shift        both pass at every corner         sign-off ``slack``
crossing and reset bound          7.0 ns                     every crossing bounded            sign-off ``sdc``, constrained
latencies and throughputs         as the base                ipc 1.98, queue rate 1.00,        testbench ``at 7.142 ns``
                                                             feedback 4 cycles
outline, keep-out and pins        the base's                 LEF equal to the base's           ``make check-views``
cells as placed                   about 31,000, an estimate  28,109, 1,174 of them spares;     sign-off ``size``,
                                                             21,266 synthesized                ``placement``
utilization of core less keep-out outline sized for 52%,     52.4% placed, 53.1% routed        ``make check-floorplan``,
                                  placed and routed within 3                                   ``make check-final``
                                  points of it
spare cells                       reach 150 um from planned  65 clusters, farthest sample      ``make check-final``
                                  points, 160 um from the    150.0 um from a planned point,
                                  middle of placed clusters  152.3 um from a placed cluster
static IR drop                    3% per rail                0.114%, straps fed at their ends  sign-off ``ir``
power on the workload             at most 16.68 mW (goal)    16.09 mW                          sign-off ``power``, goals
standard-cell area, spares in     at most 552,133 um2 (goal) 521,096 um2                       sign-off ``size``, goals
``clk`` skew, slow corner         at most 0.200 ns (goal)    0.135 ns (clock report), 0.134 ns ``make clock-report``, goals
                                                             (sign-off)
DRC and LVS                       no marker                  none                              sign-off ``drc``, lvs
================================= ========================== ================================= ================================

Metal revisions
---------------

``qiu_metal`` and ``qiu_eco_metal`` add the codeword port mask ``CW_MASK``
to the base and to the I/O ECO revision in metal alone. One script,
``eco/metal.tcl``, takes the change from ``eco/cw_mask_gates.v`` into the
spare cells of each start database (``runs/metal.rst``). The RTL, model and
testbench of the change are patches in ``eco/mask/``, which make applies to
copies of the released files (*Codeword port mask*). The figures are those
of metal 7, made from route 9 and eco 5 (``runs/release_1_5.rst``).

================================= ========================== ================================= ================================
target                            specification              measured                          run
================================= ========================== ================================= ================================
register CW_MASK                  0x28, one bit a codeword   in qiu_metal and qiu_eco_metal    testbench ``mask``
                                  port, both revisions
cells                             none added, moved or       88 spares taken (61 gates, 27     ``make metal``, sign-off
                                  resized                    repeaters), 171 nets changed      ``frozen``
base layers, clock tree, pins     the start revision's       unchanged, TopMetal1 held         sign-off ``frozen``
equivalence                       changed RTL, and the two   both proved                       sign-off ``equiv``, ``make
                                  metal revisions                                              metal-equiv``
core clock, slow corner           8.695 ns (115 MHz)         setup slack +0.393 ns in both     sign-off ``slack``
                                                             (functional)
hold, fast and slow corners       no negative slack          hold slack +0.100 ns in both      sign-off ``slack``
mask register flops               core clock and core reset, seven core-clock spares on the    ``make metal``, ``make
                                  scanned                    core reset, in their chains       scan-shift``
mutants and coverage on the       26 of 30, 14 of 20; 90%    30 of 30, 20 of 20; 99.6% and     sign-off ``mutants`` and
change                                                       99.7%                             ``coverage``
================================= ========================== ================================= ================================

512-entry queue derivative
--------------------------

The derivative ``qiu_q512`` (``signoff/qiu_q512.toml``) holds 512 entries in
each of its seven timing queues, in 512 x 32 two-port SRAMs, so that a
program can run twice as far ahead of the timeline before quantum issue
stalls. Everything else is the base's RTL, function, ports, clocks and
budgets, set apart by one define in its design file (``design_q512.json``).
It has its own outline by the base's rule, sized from the base's routed
cell area, and the base's floorplan, grid, spare and clock scripts place it
by query with its own settings (``flow/settings_q512.tcl``). Its figures are
those of q512 4 (``runs/release_1_5.rst``), beside the base's route 9 in
parentheses, and the picture is the routed layout of q512 4.

.. image:: images/qiu_q512_routed.png
   :width: 480
   :alt: Routed 512-entry derivative: instruction memories north-west, data
         memory south-west, queues in two columns of four and three in the
         south-east, PLL keep-out north-east

================================= ========================== ================================= ================================
target                            specification              measured (base: route 9)          run
================================= ========================== ================================= ================================
queue depth                       512 entries, peak exactly  512 at the stall, after a pointer testbench ``timeline``
                                  512                        wrap and across the stamp wrap    (``depth_512``)
core clock, slow corner with OCV  8.695 ns (115 MHz)         setup slack +0.604 ns functional, sign-off ``slack``
                                                             +0.696 ns shift (+0.793, +1.002)
hold, fast and slow corners       at least +0.03 ns (goal)   +0.095 ns (+0.099)                sign-off ``slack``, goals
outline                           3:2 within 0.01, 3.88 to   2485.44 x 1659.42 um, 1.498:1,    sign-off goals, ``make q512``,
                                  4.17 mm2                   4.124 mm2                         ``make check-final``
cells as placed                   about 31,000, an estimate  29,412 (28,365), 1,282 of them    sign-off ``size``, ``make
                                                             spares; 21,265 synthesized        check-final``
utilization of core less keep-out outline sized for 52%,     51.3% placed, 52.1% routed        ``make check-floorplan``,
                                  placed and routed within 3 (52.4%, 53.3%)                    ``make check-final``
                                  points of it
standard-cell area, spares in     none                       534,355 um2 (525,637)             sign-off ``size``
power on the workload             none                       14.71 mW (13.96)                  sign-off ``power``
static IR drop                    3% per rail                0.089% (0.120%)                   sign-off ``ir``
``clk`` skew, slow corner         at most 0.200 ns (goal)    0.141 ns (clock report), 0.149 ns ``make clock-report``, goals
                                                             (sign-off)
spare cells                       reach 150 um from planned  71 clusters, farthest sample      ``make check-final``
                                  points, 160 um from the    149.8 um from a planned point,
                                  middle of placed clusters  152.6 um from a placed cluster
                                                             (150.0 um, 151.3 um)
DRC and LVS                       no marker                  none, with the extra rules        sign-off ``drc``, lvs
================================= ========================== ================================= ================================
