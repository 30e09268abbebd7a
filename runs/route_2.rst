Route 2: port buffers, scan shift hold, no crosstalk buffering
==============================================================

This run took the fixes of route 1 through the whole flow from synthesis.
The clock tree stage put a buffer on every port that switches, the new
stage after it repaired hold under the scan shift constraints, and the
repairs no longer buffered resets and SRAM inputs against crosstalk. Its
whole sign-off ended in SIGNOFF OPEN, with 28 checks passed and only the
pending recovery items failing. DRC took 1,412 s and found no marker.

Diagnosis and fix
-----------------

With its crosstalk buffering off, the repair after the clock tree no longer
added buffers on the reset nets and SRAM inputs, and setup at the slow
corner rose::

    route 1   clock tree: slow setup WNS 0.661 ns TNS 0.000 ns, hold WNS 0.174 ns
    route 2   clock tree: slow setup WNS 1.431 ns TNS 0.000 ns, hold WNS 0.202 ns

The port buffers (127 inputs, 96 outputs, sg13g2_buf_1) cleared the
electrical check. Two hold buffers under the scan shift constraints, and the
input buffers on ``scan_in``, cleared the hold misses in scan shift. Hold
after extraction was 0.068 ns at the fast corner, above the 0.05 ns at which
the repair on extracted wires starts, so the routed layout became the final
one unchanged.

==========================================  ===========  ===========
Figure (sign-off)                           Route 1      Route 2
==========================================  ===========  ===========
Setup WNS, func, slow                       1.415 ns     1.397 ns
Hold WNS, all modes, fast                   -0.039 ns    0.063 ns
Recovery WNS, shift, slow                   -14.743 ns   -14.832 ns
Clock skew at the registers                 0.167 ns     0.177 ns
Skew of port registers                      0.085 ns     0.107 ns
Ports without a buffer                      101          0
Unread inputs not listed                    9            0
Hold buffers after the clock tree           347          330
Hold buffers on extracted wires             454          0
Cell area                                   487,466 um2  487,665 um2
==========================================  ===========  ===========

What stays open
---------------

The recovery misses in scan shift are the constraint fault that route 1
describes. They are listed in the pending file with their figures.

The platform's view of the 512x64 SRAM states a capacitance limit of
6.4e-14 pF on its data outputs, which no wire meets. The repairs buffer the
128 outputs of both instruction SRAMs for it and report the limit as still
broken. Sign-off does not judge that limit, and the buffers cost time on
the fetch path, which still has over 1.4 ns of slack.
