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

