.. ===========================================================================
.. integration.rst - notes for the chip integration of the macro
.. ===========================================================================

=================================
Hornpipe-MUS Integration Notes
=================================

Hornpipe-MUS is delivered as a flat ASAP7 hard macro of 194.832 x 244.080 um
(run R7). Four instances are abutted west to east, one for each component
carrier, and the Gram stream passes through all of them. These notes give
what the chip team needs to place, join and time the instances. The ports
and their behaviour are given in the interface specification
(doc/interface.rst).

1 Placement and abutment
========================

The instances stand in one row in orientation R0, each one's east edge on
the next one's west edge. The stream pins of the west and east edges lie
within the middle band of the macro, alternately on M4 and M6, 0.384 um
apart on each layer, and each ``ld_in_X`` pin has its ``ld_out_X``
partner at the same offset and layer, so the abutted pins touch without
routing. The floorplan script places them in the sorted order of the port
names, centered on the band.

The AHB-Lite pins lie on M5 at the center of the north edge. The result
stream lies on M5 west of the center of the south edge, and the clock,
reset and scan pins east of it, with clk and hclk in the middle.

2 Power
=======

The supply pins are the M9 straps of VDD and VSS. Signals use M1 to M7, so
M8 and M9 above the macro carry only its own grid, and the chip grid
connects to the M9 straps. The static drop of the macro's own grid is not
yet within its 2.5% limit (run S1), and the chip's share of the drop adds to
it.

3 Clocks and resets
===================

clk (909 ps) and hclk (2.5 ns) enter at the center of the south edge and
are asynchronous to each other. Each instance needs its own clk and hclk
pins driven; the insertion delay of the macro's clk tree is given with the
Liberty views once they are written. rst_n must be held low for at least
5 clk cycles and hresetn for at least 2 hclk cycles for the port rules of the
interface specification, and both clocks must run during either reset.

4 Timing at the boundary
========================

The west and east ports are constrained at 65% of the clk period outside
the macro, so that the path from one instance's skid register to its
neighbor's fits one period. With both halves summed on the routed macro,
that path leaves 343 ps of its period (run R6), before any clock skew
between neighbors. The result stream has 50% of the period outside, and
the AHB ports 1.25 ns of hclk.

5 Hand-off views
================

The GDS (``make final``, build/hornpipe_mus/final.gds) and the final
netlist are built. The abstract view, the Liberty models at SS, TT and FF,
the SPEF and the hand-off SDC are not yet written.
