Interface of the quantum instruction unit
=========================================

This page gives all that the unit shows at its ports and registers. The
behaviour behind them is in *Timed-issue quantum instruction unit*
(the specification). Every output port is driven by a register, and every
input goes into a register with no logic in front of it, except the AHB
address-phase decode described under `Host port`_. The page holds for every
revision of the block. The metal revisions ``qiu_metal`` and ``qiu_eco_metal``
add one register, ``CW_MASK`` (see `Codeword port mask`_).
The 512-entry queue derivative ``qiu_q512`` differs in the queue depth
alone: each timing queue holds 512 entries in place of 256, so a program can
write up to 512 codewords a queue ahead of the timeline before quantum issue
stalls. Its ports, their timing, the memory map and the registers are the
base's.

Ports
-----

================================= === ===== =========================================================
port                              dir clock meaning
================================= === ===== =========================================================
``clk``                           in        core clock, 115 MHz (8.695 ns), from the chip PLL
``rst_n``                         in        core reset, active low, asynchronous assertion
``hclk``                          in        fabric clock, 50 MHz (20 ns), asynchronous to ``clk``
``hresetn``                       in  hclk  fabric reset, active low, release synchronous to ``hclk``
``hsel``                          in  hclk  AHB-Lite slave select
``haddr[31:0]``                   in  hclk  address
``htrans[1:0]``                   in  hclk  transfer type
``hwrite``                        in  hclk  direction
``hsize[2:0]``                    in  hclk  transfer size; only 2 (word) is accepted
``hburst[2:0]``                   in  hclk  not used
``hprot[3:0]``                    in  hclk  not used
``hmastlock``                     in  hclk  not used
``hready``                        in  hclk  bus ready
``hwdata[31:0]``                  in  hclk  write data
``hrdata[31:0]``                  out hclk  read data
``hreadyout``                     out hclk  slave ready
``hresp``                         out hclk  0 OKAY, 1 ERROR
``meas_result[23:0]``             in  clk   result of qubit k, valid with ``meas_valid[k]``
``meas_valid[23:0]``              in  clk   one cycle high for each result
``cw_codeword[8*NUM_QUEUES-1:0]`` out clk   codeword of port n on bits [8n-1:8n-8]
``cw_trigger[NUM_QUEUES-1:0]``    out clk   one cycle high for each codeword played on port n
``scan_en``                       in        scan shift enable; 0 in functional use
``scan_mode``                     in        scan mode, bypasses the reset synchronizers; 0 in use
``scan_in[7:0]``                  in        scan chain inputs
``scan_out[7:0]``                 out       scan chain outputs; no functional data
================================= === ===== =========================================================

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, in the functional
mode at the slow corner.

======================== ===================== =====================
ports                    base revision         ECO revision
======================== ===================== =====================
``meas_*`` input delay   3.48 ns               4.35 ns
``cw_*`` output delay    3.91 ns               4.78 ns
AHB inputs and outputs   9 ns                  9 ns
every port in scan shift 20 ns at 40 ns period 20 ns at 40 ns period
======================== ===================== =====================

Drivers are taken as ``sg13g2_buf_4`` and loads as 20 fF. ``qiu_metal`` has
the budgets of the base revision and ``qiu_eco_metal`` those of the ECO
revision.

Host port
---------

The host port is an AHB-Lite slave. It accepts 32-bit transfers only
(``hsize`` = 2, ``haddr[1:0]`` = 0). ``hburst``, ``hprot`` and
``hmastlock`` are not used: every transfer is taken as single. An IDLE or BUSY
transfer, or one with ``hsel`` low, gets a zero-wait OKAY. A transfer into the
unit gets wait states until the core has done it, then OKAY (a register
access takes 5 to 7 ``hclk`` cycles, a memory access 7 or 8, and either takes
longer when its request waits, as described below). Address, size and
alignment errors are answered with ERROR at once, and an IMEM access while
running with ERROR after the wait states. ``hrdata`` is valid in the last
cycle of a read that ends OKAY. An IMEM read answered with ERROR while the
unit runs can change it.

Each transfer into the unit raises a request to the core at an ``hclk``
edge. The core takes the request, copying its address, data and direction,
at the third ``clk`` edge after that ``hclk`` edge, and does a register write
at the fourth, always before the OKAY. A data-memory access uses the SRAM in
the first cycle after the fourth edge with no load or store in EX. A transfer
answered with ERROR at once raises no request. The request is raised at the first ``hclk`` edge that
meets all of these conditions:

* it ends the address phase of a read or the first data-phase cycle of a
  write, or comes later;
* it is at least the third ``hclk`` edge after ``hresetn`` rises;
* it is at least the third ``hclk`` edge after the ``clk`` edge at which the
  core dropped the acknowledge of the previous transfer into the unit.

The request of a transfer falls at the ``hclk`` edge that ends its wait
states, after which ``hreadyout`` (or ``hresp``, for an ERROR) is high. The
core drops its acknowledge at the third ``clk`` edge after that ``hclk``
edge. A write that has at least one idle ``hclk`` cycle between it and the
previous transfer into the unit therefore raises its request at the end of
its first data-phase cycle. A write that follows it with no idle cycle raises
its request one or two ``hclk`` edges later, depending on the phase of the
two clocks.

An edge of one clock at the same instant as an edge of the other does not see
what that edge launches. These counts hold where each synchronizer takes a
new level at its first edge, as in simulation. In silicon a synchronizer can
take one edge more, and the write then comes one ``clk`` edge later.

Memory map
~~~~~~~~~~

========================= ====== ========================================
address                   region access
========================= ====== ========================================
0x0000_0000 - 0x0000_1FFF IMEM   read and write when the unit is not
                                 running; ERROR while it runs
0x0000_4000 - 0x0000_43FF DMEM   read and write at any time; the core has
                                 priority, the host takes a free cycle
0x0000_8000 - 0x0000_803F CSR    registers below
anything else                    ERROR
========================= ====== ========================================

Registers
~~~~~~~~~

====== ============ ====== =================================================
offset name         access fields
====== ============ ====== =================================================
0x00   ``CTRL``     W      bit 0 ``START``, bit 1 ``HALT``, bit 2 ``ABORT``;
                           reads 0. With several bits, ``ABORT`` wins, then
                           ``HALT``.
0x04   ``STATUS``   R      bit 0 running, bit 1 draining, bit 2 idle
0x08   ``START_PC`` RW     bits [12:2]; other bits read 0. Reset 0
0x0C   ``STICKY``   R/W1C  bit 0 ``LATE``, bit 1 ``PRED_PENDING``,
                           bit 2 ``ILLEGAL``
0x10   ``LATE``     R      late entries dropped since start (16 bits)
0x14   ``PENDED``   R      entries dropped on a set predicate flag (16 bits)
0x18   ``TIMELINE`` R      timeline
0x1C   ``RESULTS``  R      result bits [23:0]
0x20   ``PENDING``  R      pending flags [23:0]
0x24   ``HALT_PC``  R      PC at IS while the unit runs. Once issue has
                           stopped, the PC of the first instruction not
                           issued in program order, which is the target of a
                           taken branch or jump still in RD or EX
0x28   ``CW_MASK``  RW     bit n-1 mutes codeword port n (bits [6:0] with
                           seven queues); other bits read 0. Reset 0 by the
                           core reset. Metal revisions only
others              R/W    read 0, writes ignored
====== ============ ====== =================================================

The counts stop at 65,535. Each register answers at its own offset only.
Writes to a register marked R are ignored, and a read changes no register.

Codeword port mask
~~~~~~~~~~~~~~~~~~

``CW_MASK`` exists in ``qiu_metal`` and ``qiu_eco_metal``. In ``qiu``,
``qiu_eco`` and ``qiu_140`` offset 0x28 is unused: it reads 0 and ignores
writes.

With bit n-1 set, port n shows the following.

======================= ======================================================
signal or register      with the bit set
======================= ======================================================
``cw_trigger[n-1]``     low, for predicated and unconditional codewords alike
port n ``cw_codeword``  loaded with every codeword that plays, in the cycle its
                        trigger would rise, as without the mask
``LATE``, ``PENDED``,   as without the mask: the queue plays, drops and counts
``STICKY``              its entries as before. A muted readout (below) is the
                        exception
``TIMELINE``,           as without the mask, except after a muted readout
``STATUS``, ``PENDING``
======================= ======================================================

A new value applies to the triggers registered from the first ``clk`` edge
after the one at which the core does the write (see `Host port`_), and the
trigger registered at that edge follows the old value. The core reset clears
the register. A fabric reset alone, ``START``, ``HALT``, ``ABORT``, the end of
a program and the end of draining leave it unchanged. With every bit set, the
unit runs and drains as without the mask, as long as no program measures a
qubit through a muted port.

Muted readout
~~~~~~~~~~~~~

A port whose trigger starts a readout at the discriminator (port 6 in the
testbench) must not be muted while a program measures through it. A readout
codeword that plays on the muted port starts no readout, so its qubit stays
pending until a result for it arrives at ``meas_valid``, ``ABORT`` or a core
reset. Issue stalls at the next ``qmeas`` or ``qfbr`` that names the qubit,
and an entry predicated on the qubit is dropped and counted in ``PENDED``.
The specification (section Muted readout) gives the instructions that stall
and those that go on. The registers show the following.

============================================ ============ =========== ============
state                                        ``STATUS``   ``PENDING`` ``TIMELINE``
============================================ ============ =========== ============
issue waits at a ``qmeas`` or ``qfbr`` of    running (1)  qubit set   counts
the qubit
the program ended before such an instruction draining (2) qubit set   counts
after ``HALT``                               draining (2) qubit set   counts
after the port's ``CW_MASK`` bit is cleared  unchanged    qubit set   counts
after ``ABORT``                              idle (4)     0           stopped
============================================ ============ =========== ============

After ``HALT``, ``HALT_PC`` holds the address of the waiting instruction.
After ``ABORT``, the next ``START`` runs the program as without the mask.
For example, with ``CW_MASK`` 0x20, the program ``qwait 40; qmeas 0x08, 0,
0; qcw 0x83, 0x20, 1; qfbr x5, 0x08, 0; ebreak`` waits at the ``qfbr``
(0x0C) with ``PENDING`` 0x08. Unmasked, it reaches idle with ``x5`` = 8.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource, the outcome is as
below.

===================================================== ===========================================================
case                                                  outcome
===================================================== ===========================================================
``qmeas`` leaves EX as a result for one of its qubits the result bit takes the result, pending and predicate
is written                                            flags are set (the measure wins)
result for a qubit that is not pending                the result bit is updated, the flags stay clear
result in the cycle the timeline reaches a measure's  the result wins: the flags are clear and the stamp is
stored stamp                                          dropped
both slots of a pair write one register               the younger instruction's value remains
classical and ``qfbr`` results for one register in    as above, by program order
flight
host and core on the data memory                      the core goes first, the host takes the next free cycle;
                                                      the order between a host access and a program's access
                                                      to one word is free unless the program waits for the host
queue write and read of one SRAM address              never in one cycle; an entry written in cycle w can be read
                                                      from cycle w+1
a codeword for a queue with fewer than 4 free entries quantum issue stalls until the queue has room; nothing is
(a count of 253 of 256, or 509 of 512, or more)       lost
two entries with one stamp in one queue               the first is written and plays; the second is not written,
                                                      and is dropped and counted as late when it would have been
                                                      written. The entries behind it play on time
late entry                                            dropped and counted (``LATE``); never blocks its queue
due entry whose predicate flag is still set           dropped and counted (``PRED_PENDING``)
``STICKY`` write-1-to-clear in the cycle a new event  the flag stays set
sets the flag
count at 65,535                                       stays at 65,535
``START`` while running or draining                   ignored
``HALT`` while draining or idle                       ignored
``ABORT`` while idle                                  no effect on state
``CTRL`` with several bits set                        ``ABORT`` wins, then ``HALT``, then ``START``
``START_PC`` written while running                    used at the next ``START``
host IMEM access while running                        ERROR, no effect
host IMEM access while draining or idle               done
core reset during a host transfer into the core       the transfer ends with ERROR (two cycles) from the second
                                                      ``hclk`` edge after ``rst_n`` falls, or with OKAY where
                                                      the core had done the access and the first edge already
                                                      saw its acknowledge. An access that the core did before
                                                      its reset edge stays done, and no other memory word
                                                      changes
fabric reset during a host transfer                   the core finishes the access once from its own copy
                                                      if it took the request before ``hresetn`` fell (third
                                                      ``clk`` edge after the request edge); otherwise the
                                                      access is never done, and the request is dropped
                                                      without an acknowledge
first transfer after ``rst_n`` rises                  ERROR until the release has crossed to ``hclk``: the
                                                      first done is the one whose address phase ends at the
                                                      third ``hclk`` edge after the second ``clk`` edge that
                                                      follows ``rst_n``
first transfer after ``hresetn`` rises                accepted, including one whose address phase ends at the
                                                      first ``hclk`` edge
``CW_MASK`` written at the ``clk`` edge that          that trigger follows the old value, the next trigger the
registers a trigger of a port whose bit changes       new one
``CW_MASK`` written while the port's queue plays      the queue plays on; from the next ``clk`` edge the trigger
                                                      follows the new value, and the codeword, drops, counts and
                                                      timeline are as without the mask
core reset in mid-traffic with ``CW_MASK`` set        ``CW_MASK`` is 0 from the reset on, so every port triggers
                                                      when the unit runs again
fabric reset alone in mid-traffic with ``CW_MASK``    ``CW_MASK`` keeps its value and the muted ports stay muted
set
``CW_MASK`` access in the first ``hclk`` cycle after  ERROR with no effect, as for every transfer, until the
``rst_n`` rises                                       release has crossed; then the register reads 0
``CW_MASK`` access whose address phase ends at the    done; a write's request is raised at the third ``hclk``
first ``hclk`` edge after ``hresetn`` rises           edge, and the core does the write four ``clk`` edges later
``CW_MASK`` write with no idle cycle after another    its request waits one or two ``hclk`` edges for the old
transfer into the unit                                acknowledge to fall, and the core does the write four
                                                      ``clk`` edges after the request
``hresetn`` falls during a ``CW_MASK`` write before   the write is never done and ``CW_MASK`` keeps its old
the core has taken it                                 value
``hresetn`` falls during a ``CW_MASK`` write after    the write is done at the fourth ``clk`` edge after the
the core has taken it                                 request edge, as without the reset
``START``, ``HALT``, ``ABORT`` or the end of draining ``CW_MASK`` keeps its value
with ``CW_MASK`` set
readout codeword plays on a muted port while its      no readout starts and the qubit stays pending. Issue stalls
qubit is pending                                      at the next ``qmeas`` or ``qfbr`` that names it, or the unit
                                                      drains without end once the program has ended
``HALT`` while a muted readout keeps a qubit pending  the unit drains and never reaches idle
``CW_MASK`` bit cleared after a muted readout         no readout starts later, and the qubit stays pending
``ABORT`` while a muted readout keeps a qubit pending the pending flags clear and the unit is idle. The next
                                                      ``START`` runs as usual
===================================================== ===========================================================
