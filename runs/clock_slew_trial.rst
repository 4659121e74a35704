.. ===========================================================================
.. clock_slew_trial.rst - clock slew and IR drop trials (R8, R9)
.. ===========================================================================

==================================
Clock slew and IR drop trials
==================================

Runs R8 and R9 tried two flow changes against the clock-slew and IR-drop
misses of the first whole sign-off (runs/whole_signoff_1.rst), on the flow
inputs of commit 17df8ad (the R6 layout, before the stream-gate changes of
R7). Both changes landed later, joined with those of R7, in commit 5e3a1d0
(run R10, runs/merged_tree_grid.rst).

1 Causes
========

Clock slew. The tree builder and the legalizer keep every cell that is not
in a lane's placement group out of that lane's region, so no clock buffer
stood inside the four lane tiles. The leaf buffers of the lane-array gate
stood in a line along the band edges, 60 to 90 um from their registers,
with leaf wires of 100 to 180 um. The worst, clknet_leaf_267, drove 48
registers over 147 um of wire, with 132 ps at its worst pin at SS. The
gates inferred in the gain pipelines and the Gram RAM gates showed the same.
The same line of clock buffers was where the IR hot spots of S1 lay.

IR drop. The M1/M2 rails ran 21.6 um between stacks up to the M9 straps,
and each net had 9 M9 pin shapes.

2 Changes tried
===============

* The clock tree stage removes the lane regions and groups once the cells
  are placed, before the tree is built. Placed cells keep their sites.
* The M9 strap pitch goes from 21.6 to 10.8 um (17 to 18 pin shapes a net),
  with an offset of 8.64 um. At an offset of 5.4 um (R8) one VSS strap
  covered the end of a rail at a vector RAM's halo, the rail's stack was
  centred on the shortened rail, and its V8 cuts stood 30 nm from the M8
  strap's own, which left 6 cut-spacing violations. Offsets of 2.16, 6.48,
  7.02 and 8.1 to 9.18 um gave none in the router's checker on the grid
  alone.

3 Figures
=========

The figures are given in the table below (SS corner for setup, ps; sign-off
checks run with --only into separate folders).

========================= =============== ================= =================
Figure                    S1 (R6 layout)  R8 (offset 5.4)   R9 (offset 8.64)
========================= =============== ================= =================
Clock slew, worst at TT   134.7 ps        37.0 ps           not measured
Clock pins over 60 ps     2,268           0                 not measured
IR drop VDD               5.82%           2.70%             not measured
IR drop VSS               6.54%           2.77%             not measured
Final WNS / TNS           -55.7 / -1,951  -34.0 / -380.0    -1.6 / -1.6
Final hold                +5.2            +10.8             +13.1
Router violations         0               6                 0
========================= =============== ================= =================

The tree builder's own figures in R8: skew 19 to 23 ps (was 111 ps), latency
337 to 356 ps (was 350 to 461 ps), and 44.7 mm of clock wire (was 75 mm).
The setup difference between R8 and R9, which differ only in the strap
offset, is mostly placement noise.

4 Next
======

IR drop still misses by about 0.2 points, now at the vector RAMs, whose
current rises through 0.12 um M5 macro straps to M8 straps 10.8 um apart. A
tighter or wider M8 and more M5 to M8 connections over the macros are the
next steps; none was run. The region removal goes into the R7 clock tree
stage ahead of clock_tree_synthesis, beside the stream-gate section, and the
merged flow then needs the clocks, ir and timing checks of sign-off.
