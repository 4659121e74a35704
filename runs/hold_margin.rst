.. ===========================================================================
.. hold_margin.rst - why the flow's last hold repair ends 0.1 ps short
.. ===========================================================================

==========================================
Hold margin of the flow's last repair
==========================================

The flow repairs hold with a margin of 10 ps. Release 1.0's final report
(run R12) gives a worst hold slack of 9.9 ps at the fast corner, 0.1 ps
under that margin, while sign-off's own hold at FF is +13.0 ps (run S3).
The eco stage of release 1.0 was run again on a copy of R12's routed
database with probes between its steps (four threads; at four threads the
unchanged eco and final stages rebuilt R12's eco.def and final.def byte for
byte).

1 Cause
=======

Only one endpoint ends under the margin, ``u_load_port.u_skid.main_data[86]``
from ``ld_in_data[86]``. Its hold slack through the eco stage is given in
the table below.

======================================= ========= ==============================
Point in the eco stage                  Hold (ps) Hold buffers on the path
======================================= ========= ==============================
Start, on the route stage's extraction  20.43     hold15192, hold17198
After the hold repair                   33.19     hold15192, hold17198, hold19914
After the second trim of hold buffers   10.01     hold17198
After detailed placement                10.01     (no cell moved)
On the eco stage's own extraction       9.81
After fill (final report)               9.85
======================================= ========= ==============================

The trim of surplus hold buffers, which runs after the repair, took two
buffers off the path (``TRIM hold15192 slack 33.19 delay 13.26`` and
``TRIM hold19914 slack 22.78 delay 12.65``). It removes a buffer whenever
the slack at its output less its delay covers the margin, so it left the
path at the margin exactly, 10.01 ps on the estimated wires. The route of
the changed net then took 0.11 ps off the data arrival and put the capture
clock 0.09 ps later. The repair itself did not give up (no RSZ-0060 or
RSZ-0064), the placement moved no cell, and the design has no generated
clock, so the corner mix of divided clocks plays no part.

The fault is in the flow's trim, which keeps no guard for the reroute that
follows it. Release 1.0's flow is left as it is, so that its layout
rebuilds byte for byte, and the 9.85 ps stands for release 1.0 (sign-off
gives the endpoint +14.8 ps at FF).

2 Mend
======

flow/eco_repair.tcl holds the repair procedures for ECO rounds. ECO 1
uses its placement, route and hold-closing procedures, and trims no hold
buffer, since it keeps release 1.0's cells. Its trim keeps a guard over the margin and re-times the loads
after each removal, putting a buffer back where one falls under. After
routing, ``eco_close_hold`` extracts the wires again, pads every endpoint
under the margin and guard with a buffer in front of its register (never
where that would break setup), routes the pads, and fails the stage if any
endpoint is still under the margin. The figures below come from a copy of
R12's routed database with these procedures in place of the eco stage's
repair, followed by the unchanged final stage (four threads).

=========================== ========= ======================================
Final extraction            R12       Mended repair (trim guard 2.0, check 0.5)
=========================== ========= ======================================
Worst hold (ps)             9.85      10.63
Worst setup (ps)            17.79     17.84
Area (um2)                  29,877    29,878
Padding buffers             0         1
Router violations           0         0
=========================== ========= ======================================

``eco_close_hold`` was seen to fail on R12's eco database with no padding
rounds allowed (``1 hold endpoints under 10 ps: main_data[86] 9.812240``).
In ECO 1 it padded ``main_data[86]`` from 9.82 to 21.33 ps
(runs/release_1_1.rst).

3 Not checked
=============

No sign-off run was made on the mended copy of R12, and it was run at four
threads only. The guards were chosen from this one case. The check after
routing runs before fill, which moved hold by +0.04 ps here. The padding
step judges setup before the pads are routed.
