.. ===========================================================================
.. first_routing.rst - first routed layout of the 4-lane design
.. ===========================================================================

=====================================
First routed layout (run R6)
=====================================

Run R6 took the 4-lane design from synthesis to GDS with the flow inputs of
commit 5a460b0, on the floorplan in which each lane stands between its two
Gram macros. The whole flow took 6 minutes 12 seconds at 8 threads.

1 Figures
=========

The figures of each stage are given in the table below (SS corner, ps).

============= ======== ========== ====== ========= ============
Stage         WNS      TNS        Hold   Std cells Area (um2)
============= ======== ========== ====== ========= ============
placement     +2.5     0          -8.3   88,739    28,957
clock tree    -70.9    -6,003     +0.8   102,544   30,596
global route  -69.8    -3,443     +5.4   106,029   30,892
final         -55.7    -1,951     +5.2   108,023   31,059
============= ======== ========== ====== ========= ============

Global routing left 792 gcell edges over the 25% routing reserve and none
short of tracks. Detailed routing ended with no router violation. The clk
tree reaches the registers between 300 and 472 ps at SS, above the 380 ps
limit, with 172 ps of skew. No SLVT cell is used, and 22% of the cells are
LVT.

2 Causes
========

The run before R6 (the flow inputs of commit 4d78f61) missed by 58.6 ps on
two groups of paths. The first was rst_n to its synchronizer, whose bound of
one period counted from the port's input delay of half a period. The second
was ld_in_valid into the clock gates that synthesis had inferred on the skid
register's load enables (to -54 ps):

::

   -54.2   5   2  ld_in_valid   u_load_port.u_skid.clockgate$_1/ENA
   -52.2   5   3  ld_in_valid   u_load_port.u_skid.clockgate$_18/ENA

Commit 5a460b0 lets the skid register load whenever it is free, valid beat
or not, so ld_in_valid reaches only the valid flags, and bounds the reset
pins over two periods. Both groups are gone in R6. The worst paths are now
the east ready into the gates of the main register, the west data into that
register, and the lanes' partial products:

::

   -55.8   4   2  ld_out_ready                          u_load_port.u_skid.clockgate$_3/ENA
   -40.1  17   2  g_lane[3].u_lane.operand_vector[3]    g_lane[3].u_lane.imag_real_low[23]
   -34.1   4   3  ld_in_data[211]                       u_load_port.u_skid.main_data[211]

The stream ports have 35% of the period inside the macro, and the skid
register sits at the band center, about 95 um from either edge. Excluding
the skid register from clock gating in synthesis made the east ready drive
the data selects instead and was worse (WNS -99.3 ps), so it was not kept.

3 Next
======

The stream port paths need shorter wires (routing layers with less
resistance for the port nets, or the main register's gates placed toward
the east edge) or a different split of the skid register. The lanes'
partial products need one more pipeline stage or a faster adder map. The
insertion delay needs the planned trunk and H-tree. None of these was tried
in R6.
