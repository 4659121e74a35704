.. ===========================================================================
.. rtl_freeze.rst - RTL freeze and the frozen outline
.. ===========================================================================

============
RTL freeze
============

The RTL is frozen at commit 5a460b0, the last commit that changed rtl/. The
runs since then (R7, S1 and the own checks) called for no RTL change:
routed setup and hold were met by the flow (R7), the idle power is 10.0% of
full load, and the remaining misses (IR drop, clock slew, insertion delay)
lie in the power grid and the clock tree. From here on an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage.

1 Coverage
==========

All runs of the bench together cover 100% of the RTL's lines and 99.8% of
its branches (sign-off coverage check, run S1 and again on this commit).
The two branches not reached are in the result streamer:

::

   rtl/result_streamer.v:254  else of if (pending[oldest])  in IDLE
   rtl/result_streamer.v:259  else of if (output_free)      in HEADER

The streamer's clock gate stops its clock while nothing is pending, so IDLE
sees no edge without a pending packet, and the output register is always
free when a header is loaded, since the last beat of the previous packet
has left by then.

2 Frozen netlist and outline
============================

The figures of the frozen netlist (R7 synthesis and floorplan) are given in
the table below.

=============================================== ===============
Figure                                          Value
=============================================== ===============
Synthesized cells (LANES = 4)                   82,495
Registers                                       20,200
Standard-cell area before scan                  12,576 um2
Standard-cell area with scan flops              14,339 um2
Macro area (18 SRAMs)                           13,821 um2
Core at 62% utilization, height 1.25 x width    190.512 x 239.760 um, 45,677 um2
Die (2.16 um margin on each side)               194.832 x 244.080 um, 47,555 um2
=============================================== ===============

The outline can join the limits as a goal on die_area_um2 of at most
47,555 um2.
