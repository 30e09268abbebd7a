The 512-entry queue derivative
==============================

The derivative ``qiu_q512`` is the base's RTL with ``QIU_QUEUE_DEPTH_512``
set, so each of the seven queues is a 512 x 32 two-port SRAM of 685.5 x
219.8 um. It is built with ``make q512`` in ``build/flow_q512`` from
``design_q512.json``, ``flow/settings_q512.tcl`` and the base's
constraints, and signed off with ``signoff/qiu_q512.toml``. Its outline and
floorplan are derived in the specification (Physical plan, 512-entry
derivative). Every run below started from synthesis (21,582 instances with
the ten SRAMs, 21,572 cells in sign-off's count,
392,050 um2 of cells, 1,404,244 um2 of macros), and each change is a
setting of the derivative or a step of the shared scripts that leaves the
base's final DEF as released.

===== ====================================== ======== ======== ======== ======== ==========
run   change                                 placed   routed   routed   routed   clk skew
                                             WNS (ns) setup    hold     hold     slow (ns)
                                                      func     func     shift
===== ====================================== ======== ======== ======== ======== ==========
1     the base's scripts, the derivative's   --       --       --       --       --
      settings
2     row pieces under 40 um cut             +1.49    +0.636   +0.107   +0.111   0.150
3     resized spare flops put back           +1.49    +0.696   +0.090   +0.090   0.147
===== ====================================== ======== ======== ======== ======== ==========

Placed figures are those of ``make q512-path-groups`` (ideal clocks with the
SRAM lead, placement wires). Routed figures are the flow's after the shift
repair, setup at the slow corner and hold at the fast one, timed as sign-off
times the corners; the skew is the clock report's.

Run 1: spares out of reach
    The flow stopped in the spare stage on the script's own error::

        spares: no legal point within reach of 2462.6 24.6

    The base's scripts leave rows in the 34 um gap between the queue
    columns and in the 10 um margin east of them. Beside the base's
    137 um macros those rows lie within 150 um of the head channels, where a
    cluster fits. Beside 220 um macros the lowest of them are up to 230 um
    from any such point. A cluster's cells fill four rows about 40 um long,
    so the derivative cuts row pieces shorter than 40 um
    (``row_min_width``), which removes both strips. The base keeps a width
    of 0.

Run 2: first routed layout
    The flow reached GDS with no router violation and no overflow, and the
    clock report passed. The floorplan check of the routed layout failed on
    one spare::

        check_floorplan: FAIL 1281 spare cells in the layout as listed (... other cell: spare_02_flop0 (sg13g2_sdfrbpq_2) ...)

    The placement repair's sizing had taken three spare flops to
    ``sg13g2_sdfrbpq_2`` with the cells around them. Spare flops are left
    free so that the tree builder can move their clock pins, and their
    inputs rest on ties and their outputs carry only scan links, so nothing
    needs the larger cell. Later repairs took two of them back. A
    metal ECO finds spares by their kit's cell, so each repair stage now
    swaps a resized spare back ahead of its legalization
    (``restore_spare_cells``). In the base no spare was ever resized, and
    its stages report 0.

Run 3: the run of record
    The placement and tree stages put back three spare flops each, and the
    later stages none. The base's arrangement needed no other change: the
    SRAM lead came to 0.513 ns, the routed balancing took the spread from
    0.232 to 0.145 ns, and the routed repair kept the functional setup near
    the sizing recovery's 0.65 ns margin. The sign-off is below.

Paths
-----

After placement the queue reads bind, with the head's fetch register at the
macro's pins behind one ``sg13g2_buf_8``::

    group (launch -> capture)            WNS ns   <0.3  worst path
    g_queue[3] -> g_queue[3]              1.492      0  u_ram.u_macro/B_DOUT[7] to fetch_entry[7]
    g_queue[0] -> g_queue[0]              1.493      0  u_ram.u_macro/B_DOUT[7] to fetch_entry[7]
    g_queue[1] -> g_queue[1]              1.499      0  u_ram.u_macro/B_DOUT[8] to fetch_entry[8]
    u_imem1 -> u_fetch                    1.508      0  u_macro/A_DOUT[17] to u_fetch.line_buffer[81]
    g_queue[5] -> g_queue[5]              1.605      0  head_index[0] to queue_nearly_full

The macro's read is 6.956 ns at the slow corner with the 5% derate. On the
routed layout of run 3 the reads keep +1.19 ns
(queue 4) to +1.51 ns (queue 6), and the occupancy compares of the heads,
which the sizing recovery trims to its margin, bind::

    group (launch -> capture)            WNS ns   <0.3  worst path
    g_queue[6] -> g_queue[6]              0.696      0  head_index[0] to queue_nearly_full
    g_queue[2] -> g_queue[2]              0.792      0  head_index[0] to queue_empty
    g_queue[1] -> g_queue[1]              0.857      0  head_index[1] to queue_empty
    u_exec -> u_timestamp                 0.934      0  u_exec.mem_result[0] to u_timestamp.lead_stall
    u_exec -> u_exec                      0.985      0  u_exec.read_insn[4] to u_exec.exec_fixed_result[31]
    u_imem1 -> u_fetch                    1.455      0  u_macro/A_DOUT[17] to u_fetch.line_buffer[81]

Worst paths at sign-off:

============ ====== ======= ============================================= =============================================
mode, corner check  slack   from                                          to
============ ====== ======= ============================================= =============================================
func, slow   setup  +0.697  ``g_queue[6].u_queue.head_index[0]``          ``g_queue[6].u_queue.queue_nearly_full``
shift, slow  setup  +1.424  ``rst_n``                                     ``g_queue[3].u_queue.fetch_slot[0]`` reset
func, fast   hold   +0.090  ``u_timestamp.g_bus[4].bus_entry[5]``         ``g_queue[4].u_queue.u_ram.u_macro`` write
shift, fast  hold   +0.090  ``u_timestamp.g_bus[4].bus_entry[5]``         ``g_queue[4].u_queue.u_ram.u_macro`` write
============ ====== ======= ============================================= =============================================

Clock report of run 3 (``make q512-clock-report``)::

    clock report: slow clk  registers  4834  insertion 2.626 / 2.698 / 2.773 ns  skew 0.147 ns (limit 0.300)
    clock report: slow clk  measurement   48 port registers  2.631 to 2.747 ns, 0.066 ns from the mean (limit 0.300)
    clock report: slow clk  codeword      63 port registers  2.634 to 2.741 ns, 0.064 ns from the mean (limit 0.300)
    clock report: slow clk  SRAM clocks  17  2.135 to 2.234 ns, lead on the registers 0.513 ns
    clock report: fast clk  registers  4834  insertion 1.162 / 1.227 / 1.280 ns  skew 0.118 ns (limit 0.300)
    clock report: fast clk  SRAM clocks  17  0.919 to 1.023 ns, lead on the registers 0.244 ns
    clock report: every clock figure within its limit

Against the base
----------------

Sign-off's figures of route 8 (release 1.3) and q512 3, and the project's
own floorplan check for the utilization, which counts cells and macros
against the core less the keep-out:

=================================== ================== ==================
figure                              base, route 8      qiu_q512, q512 3
=================================== ================== ==================
die (um)                            2203.20 x 1470.42  2485.44 x 1659.42
die area (mm2)                      3.240              4.124
macro area (um2)                    1,023,560          1,404,244
placed cells                        28,743             29,403
placed cells without spares         27,569             28,121
spare clusters and cells            65, 1,174          71, 1,282
standard-cell area (um2)            525,779            534,646
routed utilization                  53.3%              52.1%
routed utilization without spares   52.7%              51.6%
setup, func, slow (ns)              +0.671             +0.697
setup, shift, slow (ns)             +1.631             +1.424
hold, func, fast (ns)               +0.073             +0.090
hold, shift, fast (ns)              +0.062             +0.090
clk skew, slow, clock report (ns)   0.135              0.147
clk skew, sign-off (ns)             0.174              0.145
clk mean insertion, slow (ns)       2.465              2.805
power on the workload (mW)          13.871             14.197
static drop, worst rail             0.097%             0.082%
wire length (m)                     2.18               2.23
DRC markers, main and extra rules   0                  0
=================================== ================== ==================

The derivative has 8,867 um2 more standard cells than the base (1.7%):
1,909 um2 more synthesized (the deeper queues' wider pointers and counts),
1,709 um2 more spares (six more clusters over its larger core) and the rest
in buffers on its longer wires. Its trunk to the split is 1,489 um with
seven buffers, against the base's 1,245 um with six, and its mean insertion
is 0.34 ns later.

Sign-off
--------

A whole ``signoff run signoff/qiu_q512.toml --out build/signoff/qiu_q512 -j
4`` passed every check but the record, since ``runs/signoff.csv`` had no
row for the derivative yet::

    PASS  slack        39 of 39 items passed, 335 s
    PASS  drc          3 of 3 items passed, 3274 s
    PASS  gatesim      22 of 22 items passed, 3317 s
    PASS  mutants      2 of 2 items passed, 3478 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for qiu_q512: run once with --record, and commit it
    SIGNOFF FAIL qiu_q512 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run, ``signoff run signoff/qiu_q512.toml --record --out
build/signoff/qiu_q512_record -j 4``, wrote the derivative's 16 figures to
``runs/signoff.csv``, with the same values as the first run, and passed::

    PASS  drc          3 of 3 items passed, 3565 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qiu_q512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every goal is met: ``clk`` skew 0.145 ns (at most 0.200), hold +0.090 ns
(at least +0.03), setup +0.697 ns, die area 4.124 mm2 (3.88 to 4.17), IPC
1.98, feedback within 4 cycles and one codeword per queue per cycle.

The function checks ran on this branch's testbench: the bench passed its
15 items on the RTL and the netlist simulation its 22, and coverage and
mutants came to 100%. The project's own checks that ``make signoff-q512``
runs, each started alone as ``make q512-TARGET``, passed on q512 3, and
each bad case failed as it must: the floorplan check of the
placed and the routed layout, ``check-floorplan-q512-bad``, the clock
report and its 1 ps bad case, the routed check and its TopMetal2 bad case,
the scan shift through all eight chains (4,929 flops, 146 of them spares)
and its broken chain, and the four-state runs on the RTL and the final
netlist and their runs without a core reset.

What was not run
----------------

The first whole run's output folder was emptied by a third run that was
started by mistake and stopped; its lines above are from its console log.
These sign-offs ran on the testbench before the depth case and the reset
edges of release 1.4 were merged. Release 1.4 (``release_1_4.rst``) then
rebuilt the derivative from a clean clone, with a final DEF equal to q512
3's byte for byte, and signed it off in release mode with the final
testbench, its hand-off views and the project's own checks. The views built
from q512 3 beforehand pass ``check_views.py`` against the derivative's pin
table in the integration notes. The kit's antenna deck, which sign-off's
DRC does not include, was not run here, nor on any earlier layout. It ran
after release 1.4, with no marker (``extra_rules.rst``). For
the released levels, the base, the 140 MHz grade, the I/O ECO and both metal
revisions were rebuilt with the changed scripts in a separate folder, and
their final DEFs equal release 1.3's byte for byte.
