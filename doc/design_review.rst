Design review
=============

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. The
table keeps every fault that was shown, the fix that went into the plan and
the specification, and the testbench run or flow check that covers it. Runs
are named as in the testbench (``+test=NAME``).

First review
------------

==== ======== ================================================= ================================================= ======================
id   severity failing case                                      fix                                               covered by
==== ======== ================================================= ================================================= ======================
DR-1 high     A taken ``bne`` paired with a fall-through        Both slots run RD, EX, MEM and WB in step. A      ``branch``
              ``qcw`` stamped and queued the codeword before    quantum instruction changes nothing until it
              the branch resolved, so every iteration played a  leaves EX, and a taken branch flushes every
              spurious codeword. A wrong-path ``qmeas`` set a   younger instruction, its own pair included.
              flag that no result cleared.
DR-2 high     One busy flag served the interlock and the        Two flags a qubit. The pending flag drives the    ``feedback``
              predicates, so measure, predicated codeword,      interlock, the predicate flag (set at the
              measure on one qubit lost the conditional pulse.  measure's stamp) drives the queue heads.
DR-3 high     Unbounded run-ahead aliased 18-bit stamps: 100    Timeline and TP are 32 bits, quantum issue stalls ``timeline``
              shots 2,700 cycles apart made a codeword for an   at a lead of 2\ :sup:`17` - 32, and a head reads
              empty queue play 2.28 ms early, and 14 waits of   an entry in the late half of the 18-bit circle
              10,000 made an entry read as late.                as late.
DR-4 high     A ``qmeas`` took its qubit mask from a register,  Measure and feedback read name their qubits in    ``interlock``
              which IS cannot see, so a second measure issued   the instruction word (group and mask), and IS
              while the first was pending.                      also checks the masks of measures in RD and EX.
DR-5 medium   The feedback read wrote its register early and    ``qfbr`` writes in WB through the second write    ``branch``
              was overwritten by an older ``add``.              port and is bypassed like a classical result.
DR-6 high     ``hreadyout`` and ``hresp`` could not answer in   The address-phase decode feeds the ``hreadyout``  ``ahb``
              the first data-phase cycle, so IDLE got a wait    and ``hresp`` registers directly.
              state or a read returned stale data.
DR-7 medium   A fabric reset changed the payload of a host      The core copies the payload when it accepts a     ``reset_fabric``
              access to DMEM that was waiting for a free cycle; request and finishes the access from its copy.
              X was lost and the next transfer ran twice.
DR-8 low      IMEM 0 stood 0.34 um above the core.              IMEM 0 at y 1228.5 to 1419.84.                    floorplan check in CI,
                                                                                                                  check_placement
==== ======== ================================================= ================================================= ======================

Second review
-------------

==== ======== ================================================== ================================================= ================
id   severity failing case                                       fix                                               covered by
==== ======== ================================================== ================================================= ================
R2-1 high     A codeword issued 150,000 cycles after start with  The timestamp unit compares the full stamp with   ``timeline``
              stamp 1 read as a future entry, blocked its queue  the full timeline and writes an entry that leads
              for 0.98 ms and then played.                       by less than 4 cycles as late, with stamp
                                                                 timeline - 1.
R2-2 high     The first AHB transfer after ``hresetn`` rose was  The AHB front end is reset directly by            ``reset_fabric``
              lost while a release synchronizer still held the   ``hresetn``, whose release AHB-Lite makes
              slave in reset.                                    synchronous to ``hclk``. Its recovery and removal
                                                                 are timed against the 9 ns input budget.
R2-3 medium   A ``qmeas`` that left EX after its own stamp never The predicate flag is set at once when the stamp  ``queues``
              set its predicate flag, so a predicated codeword   has already been reached, and a stored stamp is
              played on the old result.                          dropped when it matches or when the result comes.
R2-4 medium   A fabric reset cleared the holding registers while The fabric-side address, data, size and direction ``reset_fabric``
              the core copied them, so a write could land at a   registers have no reset and load only when a
              partly cleared address.                            transfer is accepted.
R2-5 medium   Halt and restart left the timeline, queued         Halt stops issue only. The unit drains until the  ``ahb``
              codewords and pending measures undefined.          queues are empty and no result is pending, then
                                                                 is idle. ``ABORT`` empties everything, and
                                                                 ``START`` clears timeline, TP, queues and flags.
==== ======== ================================================== ================================================= ================

Changes during design
---------------------

Five changes to the plan came up while the unit was built. Each was worked
through with the failing case that called for it, and each has a test or run.

=== ======== ================================================== =============================================== ========================
id  severity failing case                                       fix                                             covered by
=== ======== ================================================== =============================================== ========================
C-1 high     A burst of one codeword a cycle at the least lead  The queue head holds four entries, filled in    ``workload``
             of 4 cycles keeps three entries between the write  order, so the SRAM enables depend only on
             bus and the compare, and an entry that passes the  registers.
             SRAM takes four cycles back to the head. A two-
             entry head let entries fall late and be dropped.
C-2 medium   After the DR-4 fix no quantum instruction read a   ``qwaitr`` and ``qcwr`` take an interval, a     ``branch``, ``random``
             register, so the quantum slot's two read ports     codeword and a queue mask from registers, with
             had no use and the register file fell short of     the classical bypass and the same-pair rule.
             four read ports.
C-3 high     With the AHB side reset straight from ``hresetn``  The fabric reset is launched into the core from ``make ci-flow`` (placed
             (R2-2), the core's fabric-reset synchronizer took  a register on ``hclk``, so the crossing starts  timing)
             the port too, and its bound counted the 9 ns input at a flop.
             delay: placed WNS -1.24 ns.
C-4 high     That register sits on scan chain 7, so during      In scan mode a kit mux takes the reset from the ``make scan-shift``
             shift it pulsed the resets of clk-side flops and   ``hresetn`` pin, as the reset synchronizers'
             chain 6 did not shift.                             own bypass does.
C-5 low      Six queues gave about 20,000 cells at the first    ``NUM_QUEUES`` = 7, the most that the plan      floorplan check in CI,
             synthesis against the planned 31,000. Seven        allows. The queue block has four rows: queues 1 ``workload``
             queues do not fit two columns of three, and with   and 2, 3 and 4, 7 alone, then 5 and 6. Queues 5
             four rows the die centre, where the clock trunk    and 6 stay on top by the keep-out and every
             ended, lies on queue 5.                            channel opens east onto its port. The trunk's
                                                                split moves north into queue 5's head channel.
=== ======== ================================================== =============================================== ========================

The fix of R2-2 changes the reset scheme of the plan for the fabric side. It
was checked against the same cases as the rest of the plan: the first transfer
after the release, a reset in mid-transfer (R2-4, DR-7) and the core's view of
the fabric reset, which still goes through a synchronizer.

Review of release 1.0
---------------------

A review of release 1.0 rebuilt it from a clean clone with an empty build
folder and read its records. Its findings went into the work on the 140 MHz
grade.

==== ======== ================================================== =============================================== =========================
id   severity finding                                            fix                                             covered by
==== ======== ================================================== =============================================== =========================
L-1  medium   ``make signoff`` learned of a missing prerequisite ``make signoff`` first looks for every command, ``make check-prerequisites``,
              (pytest) only when the step that needed it ran,    Python module and kit folder that the README    ``make check-prerequisites-bad``
              35 minutes in, and ended with status 2.            names, and stops with one line naming what is   (in ``make signoff``)
                                                                 missing.
L-2  low      The worst path of release 1.0 is a ripple-carry    *Specification*, Grades, says which carry       grade runs 0 and 1
              chain, and no document said which adder structure  network each grade's sums get and why, with the (``runs/grade_140.rst``)
              each grade gets.                                   path's cells in both.
L-3  low      The base's hold margin is thin (+0.048 ns, scan    Reported by mode and corner beside the grade's, ``runs/grade_140.rst``,
              shift, ``scan_in[1]`` into the register file, fast with the worst path of each. The grade repairs  Hold by mode and corner
              corner).                                           hold to 0.15 ns and scan shift again on its
                                                                 routed layout; the base stays as released.
==== ======== ================================================== =============================================== =========================

Review of release 1.1
---------------------

A review of release 1.1 read the grade's settings, constraints, run records,
path excerpts, release record and layout picture, and ran no flow. Its
findings went into release 1.2.

==== ======== ================================================ ================================================ ==================================
id   severity finding                                          fix                                              covered by
==== ======== ================================================ ================================================ ==================================
L-4  medium   The base's routed repair read the nominal        The base takes the reading of sign-off's corners route 7 and release 1.2
              extraction at every corner, where sign-off       and the hold margins that closed the 140 MHz     (``runs/release_1_2.rst``, Hold by
              scales capacitance by 1.12 and 0.88, and its     grade: 0.15 ns in the functional stages, and     mode and corner)
              thin hold (+0.048 ns, ``scan_in[1]`` into the    repair on the extracted layout below 0.1 ns
              register file, scan shift, fast corner) rested   (functional) and 0.12 ns (scan shift).
              on that reading.
L-5  low      Placed timing used ideal clocks, so the          The SRAM clock pins get the planned lead as a    g140 8 (``runs/release_1_2.rst``,
              instruction SRAM read showed -0.41 ns after      negative latency in global placement, placement  Placed timing)
              placement in every grade run, though the tree    repair, the placed reports and the path groups,
              gives it a 0.95 ns lead.                         until the tree is built.
L-6  low      The grade's flow read about 0.1 ns worse than    The router's own extraction gave 2.9% more       ``runs/grade_140_extraction.rst``;
              sign-off (+0.188 against +0.285 ns), cause not   capacitance than sign-off's extractor, mostly on route 7 and g140 8
              found.                                           short nets. Routed layouts are now extracted by
                                                               sign-off's extractor, on which the flow read run
                                                               7's layout at +0.283 ns.
==== ======== ================================================ ================================================ ==================================

Review of the release 1.2 plan
------------------------------

One review of the plan for spare cells and the codeword port mask worked
concrete cases through the requirements, the plan and the released interface
and integration notes, and stopped at four findings. The plan was fixed for
each before the work started.

==== ======== ================================================ ================================================ ==================================
id   severity failing case                                     fix                                              covered by
==== ======== ================================================ ================================================ ==================================
M-1  high     The chip is built with the I/O ECO revision. The One script, ``eco/metal.tcl``, makes             metal 2: make metal-equiv, and the
              host writes 0x10 to 0x8028 to mute port 5 during ``qiu_metal`` from the base and                  ``mask`` run on both final
              its calibration, but in that revision 0x28 is    ``qiu_eco_metal`` from the I/O ECO, and the two  netlists (sign-off's gatesim)
              unused, the write gets OKAY and                  final netlists are proved equal. The interface
              ``cw_trigger[4]`` keeps pulsing.                 says per revision where ``CW_MASK`` exists.
M-2  high     With one spare flop type, the nearest free spare The script matches a flop on its type, the       metal 2: the script's log (each
              would be an ``hclk`` spare near the host port,   source of its clock and the source of its reset, flop with its clock and reset
              so the ``mask`` would catch a one-cycle          so the ``mask`` registers can land only on       nets), sign-off's crossings and
              ``csr_write`` about 43% of the time,             core-clock spares on the core's reset.           equiv, the ``mask`` run
              unsynchronized.
M-3  medium   A ``mask`` bit runs 1.5 to 1.9 mm from the host  Clusters hold two ``buf_4`` for about 500 um of  metal 2: the script's own report
              logic to a queue's trigger register, above a     wire each and an unconnected antenna diode. The  (``runs/metal.rst``), sign-off's
              small flop's 0.3 pF limit and the antenna ratio  script cuts every new wire over 550 um           electrical, antenna and frozen
              of a NAND2 input, and the flow's antenna repair  (Manhattan) with spare repeaters at clusters on  items
              adds cells, which the frozen base layers forbid. its way, and stops on a slew, capacitance or
                                                               antenna miss.
M-4  low      The plan put every spare's reset on its domain's ``hclk`` spares take ``hresetn`` directly, as    route 7: make xcheck and
              synchronized reset, but ``hclk`` flops take      every other ``hclk`` flop does.                  sign-off's crossings on the
              ``hresetn`` directly, so an ``hclk`` register                                                     netlist with spares
              made from a spare would clear on a core reset
              and keep a stale value across a fabric reset.
==== ======== ================================================ ================================================ ==================================

Review of the codeword port mask
--------------------------------

One review of the codeword port mask read only the specification, the
interface and the patches to the RTL, the model and the testbench, and
worked cases through them in simulation. It found no fault in the RTL
patch. Its six findings were faults of the testbench, which passed wrong
designs, and places where the specification was silent or contradicted
itself. Each was closed in the specification and the patched testbench or
model, with the wrong designs that the new steps catch listed in
``eco/mask/README.rst``.

==== ======== ================================================ ================================================ ==================================
id   severity failing case                                     fix                                              covered by
==== ======== ================================================ ================================================ ==================================
P-1  medium   ``CW_MASK`` set, then ``HALT``, ``ABORT`` or the The ``mask`` run sets the ``mask``, then HALTs,  ``mask`` run (kept through run
              end of draining: copies of the RTL that cleared  ABORTs and drains to idle, reads ``CW_MASK``     control); the changed copies are
              the register on each of them passed the ``mask`` after each and starts again with the port still  listed in eco/mask/README.rst
              and ``ahb`` runs, since no run read ``CW_MASK``  muted.
              after them.
P-2  medium   A fabric reset cut a ``CW_MASK`` write before    The interface gives the edge at which the core   ``mask`` run (fabric reset swept
              the core had taken it, so the write was lost,    takes an access (the third clk edge after the    across a write)
              while one table row said that the core finishes  request edge), and that a fabric reset before it
              every access and the testbench expected the      cancels the access. The testbench drops a write
              write done.                                      whose take edge comes after the reset.
P-3  medium   A ``CW_MASK`` write right behind another         The interface gives the rule for the request     ``mask`` run (back-to-back writes
              transfer landed two to five clk edges later than edge of every transfer, and the testbench        during a burst)
              with an idle cycle before it, and the interface  predicts each request edge from it.
              gave the request edge only for the idle case.
P-4  low      With every port muted from ``START`` the         The testbench takes its time base from the       ``mask`` run (every port muted
              testbench failed on the correct design, since it ``START`` write.                                 from ``START`` to idle)
              took its time base from the first trigger.
P-5  low      A copy of the RTL whose ``mask`` write also      The interface says that registers answer at      ``ahb`` run; ``mask`` run (other
              decoded offset 0x24 passed, since no run wrote   their own offset only. The ``ahb`` run writes    offsets)
              another offset and then read ``CW_MASK``.        all ones to the other offsets and reads
                                                               ``CW_MASK`` as 0.
P-6  low      With the readout port muted, a ``qmeas`` and     The specification and the interface describe the ``mask`` run (muted readout);
              ``qfbr`` of one qubit left it pending, issue     muted readout: which instructions stall, that    model unit tests
              stalled and the unit never drained, while the    ``HALT`` leaves the unit draining and that only
              interface said ``STATUS`` and ``TIMELINE`` were  ``ABORT`` or a core reset recovers.
              as without the ``mask``.
==== ======== ================================================ ================================================ ==================================

Review of release 1.2
---------------------

Six findings of a review of release 1.2 are kept here. N-1 to N-3
concerned the clock tree, the hold floors and sizing, and were answered by
the power and area recovery of release 1.3 (``runs/recovery.rst``). N-4 and
N-6 concerned the ECO scripts and were fixed in the scripts and their
checks. N-5 concerned the reach of the testbench's cases and was answered
with new cases, with the RTL and the testbench as released.

==== ======== ================================================ ================================================ ==================================
id   severity finding                                          fix                                              covered by
==== ======== ================================================ ================================================ ==================================
N-1  high     ``clk`` skew at the slow corner was 0.297 ns in  The upper clock nets' routes go round the SRAM   route 8: clock report 0.135 ns at
              sign-off and 0.276 ns in the clock report,       rows (one 1,188 um against 289 um of bounding    the slow corner, sign-off
              against the flow's 0.15 ns setting, and its      box), which the tree's estimate does not see.    0.174 ns (goal 0.2 ns, passed);
              cause was not traced.                            The routed repair puts a buffer ahead of each    ``make clock-report``
                                                               early branch, from the root down, and balances
                                                               again on the repaired extraction.
N-2  medium   Hold floors of 0.15 ns before routing and 0.1    The floors are derived from the flow's agreement route 8: 740 hold cells against
              and 0.12 ns on the routed layout cost about      with sign-off (specification, Hold floors):      3,232 in route 7, hold +0.062 ns
              2,600 buffers, the outline's quarter of growth   0.05 ns in both modes, 0.065 ns in scan shift on (goal 0.03 ns, passed); the
              was 1.46 in fact, and the Outline section still  the routed layout. The Outline section and the   Outline figures name route 8
              gave release 1.1's 53.3%.                        README give each figure with its run.
N-3  medium   No sizing recovery ran, with +1.361 ns of        The routed repair recovers power and area off    route 8: setup +0.671 ns
              functional setup slack.                          the critical paths against a 0.65 ns margin,     functional, +1.631 ns scan shift
                                                               with the reset trees kept for scan shift.        (sign-off)
N-4  low      The ``[frozen]`` except list of                  ``eco/eco.tcl`` lists the cells and pins that it make eco-check (37 names, passed),
              ``signoff/qiu_eco.toml`` names generated cells   changes in ``build/eco/final.changed``, and the  make eco-except-bad (one name
              (``output9930`` to ``output9965``,               ECO check holds that list to the DEFs and the    swapped, failed), both in make
              ``hold13769``) that a rebuilt base renames, and  except list to that list both ways, printing     signoff-eco
              nothing tied the list to the cells that          each name to add or remove.
              ``eco/eco.tcl`` moves.
N-5  medium   Sign-off's draw of mutants is caught in full,    Five generated cases (``pair_hazards``,          sign-off's mutant check, three
              but the draws of ``--seed 2`` and ``--seed 3``   ``queue_hold``, ``readout_fill``,                draws before and after (*Mutant
              left 8 and 7 mutants alive in the released       ``predicate_order``, ``predicate_restart``), run draws of the released logic*). The
              logic: issue decode, forwards, ``bgeu``, the     as one more testbench run of ``design.json``,    default caught 30 of 30 and 20 of
              queue holds, the feedback flags, three           catch 11 of the 15. Four stay open: two flops    20 both times. ``--seed 2`` and
              synchronizer flops and a valid flag without      without their reset that are equal at the        ``--seed 3`` went from 24 of 30 to
              its reset.                                       ports, and two host port crossings that no case  28 of 30, and from 18 and 19 of 20
                                                               program can reach and the locked testbench does  to 20 of 20.
                                                               not check.
N-6  medium   The metal ECO's stop on a slew, capacitance or   A changed net that fails the antenna check       metal 3 to 5 (``runs/metal.rst``):
              antenna miss of a changed net had never been     takes the free spare diode nearest its failing   make metal-stop-bad (stopped on
              seen to fail, and the spare diodes had no        gate pin and is routed again, and the script     3 nets, in make signoff-metal),
              repair path.                                     stops if it still fails. A bad case takes out    make metal-diode-case (Metal4
                                                               the repeaters and sets a 0.25 pF limit.          ratio forced to 180, one diode),
                                                                                                                make metal (DEFs as released)
==== ======== ================================================ ================================================ ==================================

Review of the release 1.3 plan
------------------------------

One review of the plan for the power and area recovery worked concrete
cases through the plan and the released layouts, and stopped at five
findings. The plan was fixed for each before the work started.

==== ======== ================================================ ================================================== ==================================
id   severity failing case                                     fix                                                covered by
==== ======== ================================================ ================================================== ==================================
Q-1  high     Sizing recovery to the 0.1 ns floor would leave  Recovery keeps 0.65 ns of functional setup, the    route 8, eco 4 and metal 6: the
              the metal ECO's mask about 0.3 ns short, since   mask's 0.48 ns plus the floor, and leaves every    metal revisions' whole sign-off on
              the metal ECO can neither resize nor add a cell, buffer and inverter ahead of a reset pin as it is, the recovered base, and scan
              and a slowed reset tree buffer would fail scan   since scan shift reads the reset trees 0.51 ns     shift's setup in sign-off (+1.631
              shift while passing the functional mode.         later. The base was accepted only after both ECOs  ns)
                                                               signed off on it.
Q-2  medium   A smaller SRAM clock lead needs more delay       The leads stay at 0.5 ns and 0.95 ns at the slow   route 8: clock report leads 0.575
              cells, not fewer, and would move the registers'  corner. The routed repair takes out delay buffers  and 0.244 ns at the slow and fast
              mean insertion delay, which the port budgets and ahead of the SRAM branch only if the balancing     corners; make check-views
              the SDC views count from.                        left the lead under its tolerance. The integration
                                                               notes give the new mean insertion delays.
Q-3  high     Hold margins and scan order, ranked first, could Release 1.2's power was split first (clock network runs/power_split.rst, and the
              take the base only to about 15.35 mW, because    6.58 mW, of which the spares and their leaves 1.05 split of route 8 and g140 9 in
              the rise came from the clock network.            mW), and the levers aimed at the clock tree: a     runs/recovery.rst; power 13.871 mW
                                                               slew bound, no buf_16, shared ties and balanced    (goal 14.05 mW, passed)
                                                               branches.
Q-4  medium   Gating the spare flops' clock would hide them    The spare flops stay on their ungated clock, and   metal 6 (the mask's flops found
              from the metal ECO, which traces a flop's clock  the split gives their share of the power (0.648 mW and used on the recovered base)
              through buffers and inverters only.              in route 8, 0.280 mW more in their leaves).
Q-5  low      Restitching scan chains could not remove the     The count comes first: no scan link of route 7 or  make hold-cells on route 7 and
              buffers that the margins added, since a link     route 8 is held down by its cells, and at the 0.05 route 8 (runs/recovery.rst), scan
              between two flops of one leaf gives 0.07 to 0.24 ns floor route 8 has 27 skew-held links with 67    shift through all chains (make
              ns of slack from its cells alone.                hold cells (504 um2), so no chain is restitched.   scan-shift)
==== ======== ================================================ ================================================== ==================================


Review of the release 1.4 plan
------------------------------

One review of the plan for the 512-entry queue derivative worked concrete
cases through the plan, the RTL and the testbench, and stopped at five
findings. The plan was fixed for each before the work started.

==== ======== ================================================ ================================================== ==================================
id   severity failing case                                     fix                                                covered by
==== ======== ================================================ ================================================== ==================================
T-1  high     A write issued in cycle t reaches port A at t+3  The specification states the rule once (Queue      ``timeline``: the depth case of
              and counts from t+4, so IS sees up to three      fill): the count that IS reads, the three writes   each level reads the data words
              writes uncounted and the queue peaks at 512, not in flight behind it and the exact peak of 256 or   while issue is stalled and finds
              508. A bench that expects 508 fails on correct   512 entries. The model stalled at DEPTH-3 and now  exactly DEPTH entries; RTL copies
              RTL, and one that writes only 508 entries never  counts as the RTL does. The depth case streams     that stall one entry early or late
              stalls.                                          into every queue until issue stalls, checks the    fail it; model tests
                                                               peak and checks that every entry plays on time.
T-2  high     No run wrapped the 512-entry pointers or placed  The depth case pushes and drains 304 entries a     ``timeline`` (``depth_256``,
              entries across the 18-bit stamp wrap, so a stuck queue first, so that the fill crosses address      ``depth_512``): late entries
              wrap bit or an unsigned late test would pass.    DEPTH-1 to 0, drops late entries across the 2\     dropped at timelines 262,142 to 4
                                                               :sup:`18` wrap and keeps entries stamped past it   past the wrap, queue 7's entries
                                                               at queue 7's head.                                 past the wrap played on time
T-3  high     A depth set in synthesis alone would leave       One define, ``QIU_QUEUE_DEPTH_512`` in             every run prints its depth; the
              simulation, coverage and mutants on 256 entries, ``rtl/qiu_config.svh``, is set in                  derivative's bench, coverage,
              and equivalence would fail.                      ``design_q512.json`` and read from the design file mutants, ``equiv`` and ``rtl``
                                                               by synthesis, the simulator, sign-off and the      pass; a design file without its
                                                               equivalence reference. The testbench takes the     depth, a derivative without its
                                                               level's depth from the design file's bench define, RTL define and a case of the other
                                                               prints it and fails on a difference. The model and depth each fail
                                                               generators take it as an argument.
T-4  high     A generate choice of macro would rename the      The configuration names the SRAM of the depth, and the base's synthesized netlist
              base's seven SRAM instances, and an unchanged    the wrapper instantiates it as ``u_macro`` at      equals release 1.3's; the five
              netlist does not prove an unchanged layout.      either depth. The five released levels were        released levels' final DEFs and
                                                               rebuilt from the changed sources and scripts and   LEFs equal release 1.3's byte for
                                                               compared with release 1.3.                         byte (release 1.4 run)
T-5  medium   The metal revisions' patches apply to files that The three patches were rebased in the changes that ``make metal-sources`` (no fuzz,
              the derivative edits. A rejected hunk stops the  moved their lines. ``make`` applies them with no   no offset), ``make metal-sources-
              metal levels, and a fuzzy one builds other RTL.  fuzz and stops on an offset or a rejected hunk.    bad``, the metal revisions' sign-
                                                                                                                  off
==== ======== ================================================ ================================================== ==================================

Review of release 1.3
---------------------

A review of release 1.3 read its records, run table, sign-off excerpt,
clock balancing script, sign-off configurations, hold floors and routed
picture, ran no flow, and found the recovery goals, the tree balancing, the
hold floors and the clean-clone release complete. It left two findings.

==== ======== ================================================ ================================================== ==================================
id   severity finding                                          fix                                                covered by
==== ======== ================================================ ================================================== ==================================
S-1  medium   Two mutants of the other draws survived because  ``reset_core`` releases ``rst_n`` at eight phases  ``--seed 3``: C caught by
              the testbench missed two reset edges: C          against ``hclk`` and checks that a transfer whose  ``reset_core`` and D by
              (``u_ahb.u_core_reset_sync.first_stage`` stuck   address phase ends at the second ``hclk`` edge     ``reset_fabric``, 30 of 30 and 20
              at 1) answers OKAY one ``hclk`` edge early, and  after the core's release gets ERROR and one at the of 20; ``--seed 2``: 28 of 30 and
              D (``u_host.u_request_sync.sync_out`` without    third is done. ``reset_fabric`` cuts writes after  20 of 20 with A and B open
              reset) lets a write cut by ``hresetn`` land.     each of the first four ``clk`` edges past the      (``runs/mutant_draws.rst``)
                                                               request, and only a cut after the core has taken
                                                               it may land.
S-2  medium   The kit's extra DRC rules had run on route 8     Each delivered GDS ran the main and the extra      ``runs/extra_rules.rst``: 862
              alone. The GDS of eco 4, g140 9 and both metal   rules outside release mode, and the derivative's   rules and no marker on eco 4, g140
              revisions were delivered without them.           in its whole sign-off.                             9, both metal revisions and the
                                                                                                                  derivative
==== ======== ================================================ ================================================== ==================================

Review of release 1.4
---------------------

A review of release 1.4 read the README, its release and derivative
records, the derivative's picture and settings, the RTL change of the depth
define, rows T-1 to T-5, S-1 and S-2, the testbench guide and the open
items, and ran no flow. It found the derivative's floorplan, its settings,
the byte-equal released layouts and the depth case complete, and left five
findings.

==== ======== ================================================ ================================================== ==================================
id   severity finding                                          fix                                                covered by
==== ======== ================================================ ================================================== ==================================
U-1  medium   The README said that ``rtl/`` had not changed    The RTL freeze section names ``30463e7`` as the    ``git log --oneline -- rtl``;
              since ``62762eb``, but ``30463e7`` added the     one change since the freeze, with its reason, and  release 1.4: the base's netlist
              depth define. Other documents could hold the     cites the byte-equal base netlist and released     and five final DEFs and LEFs
              same claim.                                      DEFs and LEFs. The grade's record and the mask     equal release 1.3's (commit
                                                               guide said the same and were corrected (commit     ``51c5202``)
                                                               ``51c5202``).
U-2  medium   The README was 31 KB, with three pictures, four  The README keeps the base's picture and targets,   ``doc/levels.rst``,
              targets tables, five release sections and a      one table of the other five levels, the open       ``doc/building.rst``,
              35-row build table.                              items, the test command, six targets and the       ``runs/releases.rst`` (commits
                                                               pointer to ``tools/``. The levels' tables and      ``176f12c`` to ``685a663``)
                                                               pictures moved to *Delivered levels*, the targets
                                                               to *Building and checking*, and the release
                                                               sections to the release history.
U-3  low      The seeded mutant draws had run on the base      Both draws ran on ``qiu_q512``. ``--seed 3`` left  ``runs/mutant_draws.rst``:
              alone, and the derivative's pointers, counts and mutant 110, a ``qcwr`` that ignores the hold,      ``--seed 3`` 30 of 30 and 20 of
              full compares differ.                            because ``queue_hold`` never filled a 512-entry    20, ``--seed 2`` 27 of 30 and 20
                                                               queue. The case now sends 600 ``qcwr`` and holds   of 20 with A, B and E equal at
                                                               at either depth (commit ``345bd60``).              the ports
U-4  low      Two records said that "the stricter antenna      The sentence named no deck and no such run had     ``make antenna-deck``,
              deck" was not run on the derivative, without     been made. The kit's KLayout antenna deck, which   ``antenna-deck-q512`` and
              naming the deck or an earlier run.               sign-off's DRC leaves out, now runs in ``make      ``antenna-deck-bad`` (commit
                                                               signoff`` on the base and the derivative, with a   ``210ce6a``);
                                                               bad case; it also ran on the other four layouts.   ``runs/extra_rules.rst``: 31
                                                               The two records were corrected.                    rules, no marker on every layout
U-5  low      The depth case took the place of                 The testbench guide lists each check of the        ``timeline`` run
              ``timeline_waits``, and the guide said that its  removed case and the case that makes it now.       (``timeline_shots``); a head that
              other exact stamps were covered only in part.    Queue 3's head with an entry past the wrap while   reads queue 3's entry past the
                                                               the timeline is below it was no longer checked;    wrap as late fails it (commit
                                                               ``timeline_shots`` now plays its last codeword on  ``345bd60``)
                                                               queue 3 too, at no cost in cycles.
==== ======== ================================================ ================================================== ==================================

Review of release 1.4.1
-----------------------

A review of release 1.4.1 read the README, its release record, the records
of the antenna deck and the mutant draws, *Delivered levels*, the
integration notes' clock and views sections and rows U-1 to U-5, and ran no
flow. It found U-1 to U-5 closed as recorded and left one finding, on the
targets tables.

==== ======== ================================================ ================================================== ==================================
id   severity finding                                          fix                                                covered by
==== ======== ================================================ ================================================== ==================================
V-1  low      The README said that every target was met, with  The specification states the reach as judged: 150  check 1.4.1 on release 1.4.1's
              the spare row giving 151.3 um against "every     um from the planned points, the placed middles     layouts (``runs/spare_reach.rst``):
              point within 150 um", while the check passed up  within 10 um of them, so 160 um from the middles,  planned reach 150.0, 150.0 and
              to 160 um, and the derivative's row gave no      on the stage's samples. The check now holds the    149.8 um, placed reach 151.3,
              reach. The utilization row set 53.3% beside      first two figures too (commits ``98cfcd1``,        152.2 and 152.7 um on the base,
              52%.                                             ``5ab4e08``), with bad cases. Every targets table  grade and derivative, every check
                                                               gives the rule as judged and each outline's        passing and every bad case
                                                               figure. The utilization rows say that the outline  failing; ``make check-spares-bad``
                                                               is sized for 52% and the layout held within 3
                                                               points, and the cell rows that the count is an
                                                               estimate; the outline rows give 1.498:1.
==== ======== ================================================ ================================================== ==================================
