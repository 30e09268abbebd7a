The grade's routed timing against sign-off
==========================================

In grade run 7 the flow read its final layout at +0.188 ns of setup slack
and sign-off read the same layout at +0.285 ns, both in the functional mode
at the slow corner with 1.12 times the nominal capacitance. The two readings
of one path were compared stage by stage on run 7's final layout, which was
not built again.

The path
--------

Both worst paths run from ``g_queue[6].u_queue.head_index[0]`` into
``g_queue[6].u_queue.cw_codeword[5]``, 23 cells through the head index
decode and the codeword select. Sign-off's goes through ``_28600_``, a
``nand2_1`` that drives 115 fF, and the flow's through its twin ``_28604_``,
which sign-off reads 0.2 ps better. The figures below follow sign-off's
path. Sign-off's report of it ends::

     4  115.3254    1.0713    0.9207    5.0296 v _28600_/Y (sg13g2_nand2_1)
    ...
                                        8.9433   data arrival time
                              0.2351    9.5454   clock reconvergence pessimism
                             -0.3173    9.2280   library setup time
                                        0.2847   slack (MET)

The slack splits into these parts (ns, the capture clock counted from its
edge):

============================== ========== ======== ===============
part                           flow       sign-off flow - sign-off
============================== ========== ======== ===============
launch clock at the register   2.6923     2.6786   +0.0137
data path, cells               6.2584     6.1627   +0.0957
data path, wires               0.0956     0.1020   -0.0064
capture clock at the register  2.4415     2.4283   +0.0132
clock uncertainty              -0.2600    -0.2600  0
reconvergence pessimism        +0.2360    +0.2351  +0.0009
library setup time             -0.3174    -0.3173  -0.0001
slack                          +0.1957    +0.2847  -0.0890
============================== ========== ======== ===============

The clock parts cancel to 0.4 ps. The gap lies in the cells of the data
path, 3 to 9 ps at each of them, and each of these cells drives a little
more capacitance in the flow's reading:

================ ======== ========= ============= ============ ============ ==========
cell             type     load (fF) load (fF)     delay (ns)   delay (ns)   difference
                          flow      sign-off      flow         sign-off     (ps)
================ ======== ========= ============= ============ ============ ==========
``_28600_``      nand2_1  115.6     115.3         0.9281       0.9207       7.4
``_28601_``      nand2b_1 14.7      14.1          0.4046       0.3959       8.7
``_28623_``      nor2_1   20.2      19.9          0.2531       0.2478       5.3
``_28633_``      a22oi_1  8.0       7.5           0.2262       0.2198       6.4
``_28634_``      nand4_1  4.2       4.0           0.2400       0.2343       5.7
``_28671_``      a21oi_1  4.5       4.0           0.1493       0.1435       5.8
``_28673_``      nor3_1   6.7       6.5           0.2014       0.1959       5.5
``rebuffer4724`` inv_2    140.8     139.7         0.3972       0.3883       8.9
``_28679_``      nor2_1   41.6      41.0          0.5335       0.5269       6.6
================ ======== ========= ============= ============ ============ ==========

Cause
-----

Each timer was given the other's extraction, with the slow corner's scaling
in both:

========================= =================== =====================
setup slack of the path   router's extraction sign-off's extraction
========================= =================== =====================
flow's timer              +0.1957             +0.2831
sign-off's timer          +0.1971             +0.2847
========================= =================== =====================

The timers differ by 1.4 to 1.6 ps and the extractions by 87 ps. Both
extract with the same rules file and the technology LEF's via resistance,
but the router extracts with its own engine and sign-off with OpenROAD's.
Over the whole layout the router's file holds 2.9% more capacitance
(323.8 pF against 314.5 pF) and 0.4% less resistance, and the excess sits on
short nets:

==================== ===== =============== =====
net at sign-off (fF) nets  router's excess ratio
==================== ===== =============== =====
under 2              13341 +0.14 fF        1.139
2 to 5               6351  +0.24 fF        1.077
5 to 10              4999  +0.41 fF        1.056
10 to 30             6548  +0.52 fF        1.032
30 to 100            1474  +0.23 fF        1.004
over 100             403   -0.01 fF        1.000
==================== ===== =============== =====

Each stage of the path drives a few tenths of a femtofarad more and hands a
slower edge to the next, so a chain of weak gates at 1.08 V and 125 C adds
up to 0.09 ns. The router's extraction options (coupling threshold,
resistance merge, neighbour reach, context depth) changed nothing, and its
older engines read 1.2% more in place of 2.9%.

These are the same in both readings and were ruled out: the constraints
(the functional mode read alone or after scan shift gives +0.1879 ns in
both cases), derates of 1.05 and 0.95 on cells and nets, 0.26 ns of
uncertainty, propagated clocks with no source latency, reconvergence
pessimism, the slow Liberty files, the 1.12 capacitance unit and the via
resistance. No net on the path is left to an estimate: the only drivers
without parasitics in the flow are the 224 unused port A outputs of the
queue SRAMs and ``rebuffer345``, an ``inv_1`` whose output drives nothing.

Fix
---

``extract_routed`` in ``flow/routed_eco.tcl`` writes a DEF of the layout in
memory and has OpenROAD extract it (``flow/extract.tcl``), which is what
sign-off runs. On run 7's layout the result equals sign-off's nominal file
line for line but the date, and the flow then reads the layout within 2 ps
of sign-off:

=========================== ============ =========== ==========
figure (ns)                 flow, before flow, after sign-off
=========================== ============ =========== ==========
setup, functional, slow     +0.1879      +0.2831     +0.2847
the path via ``_28600_``    +0.1957      +0.2831     +0.2847
setup, scan shift, slow     +0.237       +0.3122     +0.3145
hold, functional, fast      +0.175       +0.1740     +0.1734
hold, scan shift, fast      +0.182       +0.1805     +0.1805
=========================== ============ =========== ==========

The figures before the fix with three digits are the shift repair's own
report of run 7. An extraction now takes about 14 s, and a build runs three.

Not checked
-----------

* The grade was not built again, so the repairs have not yet run on the new
  extraction, and whether they still need 0.1 ns of setup in hand is open.
* The hand-off SPEF views (``flow/view_parasitics.tcl``) and the I/O ECO's
  report (``eco/eco.tcl``) still take the router's extraction.
* Setup at the fast corner reads +2.272 to +2.292 ns in the flow, by the
  order in which the modes are read, and +2.336 ns at sign-off, on output
  paths such as ``cw_codeword[19]`` with the same data arrival (1.866 ns).
  The output delay there counts from a different register near the mean
  clock arrival: queue 0's ``cw_codeword[1]`` in the flow and
  ``u_exec.exec_quantum_forward_classical[1]``, behind a clock gate, at
  sign-off. This was not followed further.
* The typical corner was not compared.
