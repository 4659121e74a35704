.. ===========================================================================
.. stream_gates.rst - closing the stream port paths (run R7)
.. ===========================================================================

==========================================
Stream port paths and hold buffers (R7)
==========================================

Run R7 took the flow inputs of commit e713758 from synthesis to GDS. It
followed R6, whose routed setup slack was -55.7 ps (runs/first_routing.rst).

1 Diagnosis
===========

The worst R6 path ran from ld_out_ready into the enable of a clock gate of
the skid register's main register:

::

   -55.8   4   2  ld_out_ready   u_load_port.u_skid.clockgate$_3/ENA

The wire from the east pin was not the main cost. The clock tree step had
sized these gates up to ICGx6p67DC, which needs 115 ps of enable setup at
SS against about 46 ps for ICGx4 in LVT, and the tree put a BUFx24 below
each gate, so the gate's clock came earlier than its registers' by that
buffer's delay. The second group, west data into the main register
(-34 ps), carried two hold buffers each, added before routing against
clock arrivals that later moved; 57 ps of hold slack was left on them at
the end.

Because these paths missed by up to 219 ps after the tree, the repair after
the tree judged the target out of reach (RSZ-9960) and stopped early, which
left the lanes' partial products at -40 ps as well.

2 Fix
=====

The clock tree stage holds the gates that ld_out_ready reaches (17 of them)
at ICGx4 LVT, and after the tree moves the root buffer from below each gate
to ahead of it, so the gate's clock arrives later while its registers keep
their latency (14 of the 17 had that structure). The ECO round removes a
hold buffer on a path within 20 ps of failing setup when the hold slack at
its output still covers its delay and the 10 ps margin, one at a time, before
and after its setup repair (101 removed).

A finer split of the lanes' partial products (nibbles, with the pair sums a
stage later) was tried as well. It passed the bench bit-exact with a
turnaround of 18 cycles, but added about 2,400 cells, grew the die to
197.4 x 246.2 um, and left 16 router violations on the power vias. With the
gates fixed it was not needed, and it was not kept.

3 Figures
=========

The table below compares R6 and R7 (SS corner, ps; hold from the flow's
own timer).

==================== ================= =================
Figure               R6                R7
==================== ================= =================
Clock tree WNS       -70.9             -28.4
Global route WNS     -69.8             +1.7
Route overflow edges 792               652
Final WNS            -55.7             +7.6
Final TNS            -1,951            0
Final hold           +5.2              +9.0
Router violations    0                 0
Standard cells       108,023           108,815
Clock slew over 60   2,615 pins        4,193 pins
Worst clock slew     132 ps            140.5 ps
Insertion delay      300 to 472 ps     269 to 406 ps
==================== ================= =================

The sign-off command's timing group on the R7 layout (``--only timing``)
passed slack, corners, electrical, parasitics, exceptions, constrained and
sdc, with setup +13.2 ps at SS and hold +4.4 ps at FF, and failed clocks on
clock slew at the typical corner (3,627 of 20,200 pins over 60 ps, worst
140 ps). The tree builder made 532 leaf buffers instead of 832 in R6, and
the failing pins sit on leaves with up to 44 loads. Capping the sinks of a
leaf is the next step; it was not tried in R7.
