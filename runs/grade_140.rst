The 140 MHz grade
=================

The grade is the base's RTL at a core period of 7.142 ns, on the base's
die, keep-out, pins, grid and SRAM places, with the port budgets unchanged
in nanoseconds. It is its own level ``qiu_140``:
``signoff/qiu_140.toml`` on the locked grade limits, ``design_140.json``,
``constraints/qiu_140_func.sdc`` and ``qiu_140_shift.sdc`` (the grade's
period and a crossing bound of 7.0 ns, then the mode bodies that both grades
read), ``flow/settings_140.tcl`` (read after the base's settings) and
``build/flow_140``. ``make grade-140`` builds it and ``make signoff-140``
signs it off with the project's own checks. The RTL was not changed for
the grade, and every run below was made on the RTL as frozen at
``62762eb``. Its one later change, the queue depth define of ``30463e7``
for the 512-entry derivative, left the grade's final DEF as in g140 9, byte
for byte (``release_1_4.rst``).

Where it stood
--------------

Grade run 0 times the base's routed layout (route 5) at 7.142 ns with the
flow's extraction. The groups the base's release review had foreseen miss::

    group (launch -> capture)            WNS ns   <0.3  worst path
    u_exec -> u_exec                     -0.417     19  u_exec.read_insn[4] to u_exec.exec_fixed_result[31]
    u_exec -> u_fetch                    -0.252      9  u_exec.exec_forward_classical[1] to u_fetch.pc[29]
    g_queue[1] -> g_queue[1]             -0.169      5  g_queue[1].u_queue.head_index[1] to ...queue_empty
    u_exec -> u_timestamp                -0.149     18  u_exec.exec_forward_classical[1] to ...u_bus_gate
    g_queue[6] -> g_queue[6]             -0.113      5  g_queue[6].u_queue.head_index[0] to ...queue_nearly_full
    u_imem1 -> u_fetch                    0.046     64  u_imem1.u_macro/A_DOUT[3] to u_fetch.line_buffer[67]

The first of these is the ALU's ripple-like carry: 42 cells from the
instruction register to the fixed-function result.

Runs
----

Every run starts from synthesis with the grade's constraints, and each
change is a setting in ``flow/settings_140.tcl`` with its reason, or a step
that only a grade's settings switch on. Setup is at the slow corner and hold
at the fast corner; the sign-off figures are sign-off's own (``--only
slack,electrical,clocks`` but for the whole runs). The flow's routed figure is
that of its repair stage.

===== ============================================ ======== ======== ======== ========= =========
run   change                                       placed   flow,    sign-off sign-off  sign-off
                                                   WNS (ns) routed   setup    hold func hold shift
===== ============================================ ======== ======== ======== ========= =========
1     grade constraints, base settings; synthesis  -0.41    +0.043   +0.030   +0.072    +0.040
      times the grade's period
2     SRAM clock lead 0.8 ns (0.5)                 -0.41    +0.283   +0.284   +0.063    +0.049
3     hold margin 0.15 ns (0.1), 0.25 ns in the    -0.41    +0.296   +0.320   +0.150    +0.055
      shift stage
4     shift hold repaired again on the extracted   -0.41    +0.272   +0.249   +0.157    +0.164
      routed layout (margin 0.18 ns below 0.12)
5     the base's die and pins                      -0.41    +0.135   +0.140   +0.157    +0.160
6     SRAM clock lead 0.95 ns                      -0.41    +0.326   +0.064   +0.155    +0.155
7     routed layout timed on sign-off's corners,   -0.41    +0.188   +0.285   +0.173    +0.181
      setup repaired below 0.1 ns
===== ============================================ ======== ======== ======== ========= =========

Placed figures use ideal clocks, so the instruction SRAM read, which needs
the SRAM clock lead of the tree, misses there by 0.4 ns in every run; every
other group kept +0.19 ns or more after placement repair (run 7). The flow's
routed figure of run 7 is on sign-off's corner scaling and after the shift
repair; the earlier ones are on the nominal extraction.

Run 1: synthesis at the grade's period
    Synthesis times each grade against its own constraints, so the grade's
    netlist got wide carry networks on twenty sums where the base has small
    ones (the synthesis report's operator list; *Specification*, Grades).
    The ALU path fell from 42 cells to 28, and every group of run 0 but the
    SRAM read came out with +0.5 ns or more. What bound was the instruction
    SRAM read into the fetch line buffer: 6.76 ns from the SRAM clock to the
    data at the slow corner against the 7.142 ns period, +0.030 ns at
    sign-off. Hold was +0.040 ns in scan shift (``scan_in[1]`` into the
    register file), the base's thin spot.

Run 2: SRAM clock lead
    The launch clock of that read is the SRAM branch of the tree, which the
    tree stage sets to lead the registers' mean arrival by ``sram_clock_lead``.
    A lead of 0.8 ns gave the read 0.25 ns; the paths into the SRAMs, which
    lose as much, had 1.88 ns (execute into the data SRAM's address).

Run 3: hold margins
    Sign-off reads port and scan input hold against a register near the mean
    clock arrival. The functional hold rose to +0.150 ns with a 0.15 ns
    margin, but scan shift stayed at +0.055 ns (``scan_in[0]`` into queue 0)
    though the shift stage had repaired it to +0.250 ns: the placement
    estimate gave the wire from the ``scan_in[0]`` buffer to its first flop
    0.139 ns at the fast corner, and extraction 0.017 ns.

Run 4: scan shift hold on the routed layout
    ``flow/repair_shift.tcl`` checks scan shift on the repaired layout's
    extraction and repairs hold below 0.12 ns, with an incremental route.
    Both modes then kept +0.157 ns or more. The view check of this run
    showed that the grade's die was one site column wider than the base's
    (2206.08 um): the floorplan had sized it from the grade's netlist.

Run 5: the base's die and pins
    A grade now names the base's die width, to which the floorplan steps as
    the base's does, so that keep-out, rows and SRAM places equal the base's
    to the last digit, and takes its pins from the base's floorplan DEF,
    since the pin placer spreads pins by the netlist's wiring. The tree
    reached a lead of only 0.73 ns on this placement (its tolerance is
    0.08 ns), and the read kept +0.140 ns.

Run 6: SRAM clock lead 0.95 ns
    The lead came to 0.88 ns and the read to +0.34 ns in the flow. A whole
    sign-off passed every check up to LVS and was stopped by hand in DRC:
    setup at sign-off was +0.064 ns on queue 6 (head index into a codeword
    register, over long wires, with a ``nand2_1`` driving 100 fF), where the
    flow read +0.316 ns. Sign-off times the slow corner on the nominal
    extraction with 1.12 times its capacitance and the fast corner with 0.88
    times, with the technology LEF's via resistance; the flow had timed every
    corner on the nominal extraction.

Run 7: the routed layout timed as sign-off times it
    With ``signoff_corner_extraction`` the routed repair, the routed shift
    repair and ``make path-groups`` read the corners so. The same queue 6
    path then read -0.033 ns in the flow, the routed repair took the slow
    corner to +0.239 ns, and the shift repair after it left +0.188 ns (it
    moves neighbours when it legalizes its hold buffers). Sign-off read
    +0.285 ns, so the flow erred on the safe side by about 0.1 ns. The
    router's own extraction was the cause (``grade_140_extraction.rst``).

Worst paths of run 7 at the flow's final stage, after and before
(``excerpts/grade_140_paths.txt``, written by ``scripts/path_groups.tcl``)::

    group (launch -> capture)            WNS ns   <0.3  worst path
    g_queue[6] -> g_queue[6]              0.188      7  head_index[0] to cw_codeword[5]
    u_exec -> u_timestamp                 0.333      0  u_exec.mem_result[1] to u_timestamp.timing_point[17]
    u_exec -> u_exec                      0.390      0  exec_forward_classical[1] to mem_result[31]
    u_exec -> u_fetch                     0.417      0  exec_forward_classical[1] to u_fetch.pc[31]
    u_imem0 -> u_fetch                    0.433      0  A_DOUT[38] to line_buffer[38]
    u_imem1 -> u_fetch                    0.436      0  A_DOUT[43] to line_buffer[107]

No group needed a change of the RTL: the ALU chain went with synthesis at
the grade's period, the SRAM read with the clock tree, and the rest with the
repairs once they timed the corners as sign-off does.

Sign-off of run 7
-----------------

``make signoff-140 SIGNOFF_FLAGS=--record THREADS=4`` on a clean clone of
``f0d6c18`` with an empty ``build/`` built the grade from synthesis, ran its
whole sign-off and its own checks in 27 minutes, and wrote the grade's rows
of ``signoff.csv`` (``excerpts/grade_140_signoff.txt``)::

    PASS  slack        39 of 39 items passed, 80 s
    PASS  drc          3 of 3 items passed, 1486 s
    figures: ... power_mw=16.68 period_ns=7.142 setup_slack_ns=0.28471 hold_slack_ns=0.17339 ...
    SIGNOFF PASS qiu_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the main and the extra rules (862 KLayout rules) and found no
marker. The project's own checks on the grade's layout all passed, and each
bad case failed as it must: the floorplan and scan rules on the placed and the
routed layout (``make check-floorplan``, ``check-final``, ``check-final-bad``),
the clock report with the registers at the ports (``clock-report``,
``clock-report-bad``), the scan shift simulation through all eight chains
(``scan-shift``, ``scan-shift-bad``) and the four-state reset check of the RTL
and the final netlist (``xcheck``, ``xcheck-bad``). ``make check-views``
found the grade's LEF equal to the base's in size and in every pin.

============================== ================ ================
figure                         base (route 5)   grade (run 7)
============================== ================ ================
period                         8.695 ns         7.142 ns
setup slack, slow              +1.104 ns        +0.285 ns
hold slack, fast               +0.048 ns        +0.173 ns
synthesized cells              21,439           21,729
cell area (um2)                525,848          552,133
power on the workload          14.05 mW         16.68 mW
static drop, VDD / VSS         0.091% / 0.075%  0.109% / 0.097%
decap cells                    24,700           24,751
clock skew at port registers   0.070 ns         0.106 ns
DRC markers, LVS               0, clean         0, clean
============================== ================ ================

The cell area leaves out decap and fill. It grew 5% over the base's, most of
it hold buffers (margins of 0.15 ns and the shift repair) and the sizing of
the routed repair; synthesis added 0.3%. Power rose by 19%, with a clock
22% faster. The decap target of 850 pF is
still ten times the capacitance that switches in a cycle at the grade's
power (16.68 mW at 1.2 V and 140 MHz is 83 pF).

Hold by mode and corner
-----------------------

Sign-off's worst hold path of each mode at each corner, grade (run 7) beside
the base (route 5, the layout of release 1.0). The base's thinnest is a port
path: the input delay of ``scan_in[1]`` counts from a register near the mean
clock arrival, and the capture register sits behind a clock gate, about
0.09 ns later.

===== ======= ========= =============================================== ========= ===============================================
mode  corner  base (ns) base worst path                                 grade     grade worst path
===== ======= ========= =============================================== ========= ===============================================
func  slow    +0.159    ``u_timestamp`` bus entry into queue 3's SRAM   +0.428    ``u_timestamp`` bus entry into queue 3's SRAM
func  typical +0.145    queue 1 read pointer into its SRAM              +0.301    ``hresetn`` into the AHB settle counter
func  fast    +0.062    ``u_timestamp`` bus entry into queue 3's SRAM   +0.173    ``hresetn`` into the AHB settle counter
shift slow    +0.159    ``u_timestamp`` bus entry into queue 3's SRAM   +0.428    ``u_timestamp`` bus entry into queue 3's SRAM
shift typical +0.129    ``scan_in[1]`` into the register file           +0.302    queue 2 read slot into its fetch slot
shift fast    +0.048    ``scan_in[1]`` into the register file           +0.181    queue 2 read slot into its fetch slot
===== ======= ========= =============================================== ========= ===============================================

The base keeps its thin +0.048 ns in scan shift: its layout is frozen as
released, and the margins above are the grade's settings only.
