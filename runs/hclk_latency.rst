.. ===========================================================================
.. hclk_latency.rst - hclk insertion delay from R11 to R12
.. ===========================================================================

=============================================
hclk insertion delay from R11 to R12
=============================================

The hclk tree is built by the tree builder from the hclk pin at the south
edge centre. On the sign-off extraction at SS its registers came out about
30 ps later in R12 than in R11, which the record of R12 (Skid register at
the band centre, section 3) left undiagnosed. R11 was rebuilt at commit
688dafb with the settings' 8 threads. The rebuild repeated the recorded
figures (placement WNS +17.4 ps, 1,104 edges over the reserve, final WNS
+15.7 ps and hold +13.9 ps), and its layout was compared with that of
release 1.0, which is the R12 layout.

1 Cause
=======

The rise lies in the trunk from the hclk pin to the second buffer level,
and it was made in the clock tree stage. The builder's own estimate after
the tree was already 27 to 29 ps later in R12, before any routing:

::

   R11  [INFO CTS-0901]  Latency 233.3 - 238.4 ps, skew 5.1 ps, largest slew at a register 27.8 ps, wire 1423 um
   R12  [INFO CTS-0901]  Latency 261.9 - 265.0 ps, skew 3.1 ps, largest slew at a register 31.7 ps, wire 1359 um

The hclk pin lies under the south centre Gram pair, so the root buffer
stands in the first row east of that pair. In R12 it stands 16.3 um
further east, and from there two segments of about 130 um, routed on M6 and
M7, reach the write FIFO at the west edge of the band. The first ends at
the level 1 buffer, which drives the second, and the second ends at the
level 2 buffer, which drives the cluster buffers. These were a BUFx16f and
a BUFx24 in R11, and a BUFx8 and a BUFx12 in R12. The timer's clock path
to the latest register on the sign-off extraction shows the two weaker
buffers:

::

   R11  1   16.3   22.5   44.2   85.6 ^ clkbuf_1_0_0_hclk/Y (BUFx16f_ASAP7_75t_L)
   R11 12   20.0   23.9   52.5  138.1 ^ clkbuf_2_0_0_hclk/Y (BUFx24_ASAP7_75t_L)
   R12  1   18.7   41.8   57.0  104.3 ^ clkbuf_1_0_0_hclk/Y (BUFx8_ASAP7_75t_L)
   R12  6   22.0   35.9   64.9  169.2 ^ clkbuf_2_0_0_hclk/Y (BUFx12_ASAP7_75t_L)

The levels below the trunk (cluster and leaf buffers, the 30 clock gates
and the wires to the registers) are 2 ps faster in R12. Both trunks run on
M6 and M7 within about 2% of their Manhattan length, so neither a wire
layer nor a detour around the clk H-tree plays a part. The whole hclk tree
has less wire in R12 (1,359 um against 1,423 um), but the trunk from the
pin to the second level is 37 um longer (299 um against 263 um), because
the root buffer stands further east while the registers lie to the west.

The skid square, the only other layout change between the two commits, set
this off through placement. The stream clock gate move has no part in it,
since R12's placed checkpoint through R11's clock tree stage gives the same
hclk tree. The hclk registers moved little, the write FIFO's centroid by
4.6 um north and the AHB slave's by 13.8 um west. The clock tree stage was
rerun from both placed checkpoints, also with the 469 hclk registers and 30
hclk clock gates moved to the other run's places. The builder's trunk
follows small shifts of both the sinks and the cells around them, as the
table below shows (mean hclk latency at SS, estimated from placement).

============================================ ========== ==================
Placed checkpoint                            Mean (ps)  Level 1 and 2
============================================ ========== ==================
R11                                          246.7      BUFx16f, BUFx24
R11 with the hclk cells at their R12 places  248.8      BUFx16f, BUFx16f
R12 with the hclk cells at their R11 places  256.2      BUFx12, BUFx24
R12                                          276.2      BUFx8, BUFx12
============================================ ========== ==================

The builder is given a skew and a slew target, but no latency target for
hclk. Its choice of trunk buffers therefore moved by up to 30 ps between
placements that differ by a few microns, and no one moved group of cells
carries the whole rise.

2 Figures
=========

The table below compares the worst hclk register's clock path at SS on the
sign-off extraction (``scripts/check_clock_latency.tcl`` and the timer's
clock path, ps). R11's extraction comes from the sign-off command's
parasitics check on the rebuilt layout, which also gives S2's clk figure of
376.8 ps again.

============================================ ========== ==========
Stage                                        R11        R12
============================================ ========== ==========
Pin and port wire to the root buffer         10.1       14.2
Root buffer (BUFx24)                         31.3       33.2
Level 1 buffer with its input wire           44.2       57.0
Level 2 buffer with its input wire           52.5       64.9
Cluster and leaf buffers                     63.5       62.7
Clock gate and register wire                 27.3       26.1
Worst register                               228.9      258.0
============================================ ========== ==========

The latency of each of the 469 registers on the same kinds of parasitics
is given in the table below (SS, ps, min / mean / max). The driving cell
of the constraints is counted by ``scripts/check_clock_latency.tcl`` and
left out of the hand-off views.

============================================ ===================== =====================
Parasitics and driver                        R11                   R12
============================================ ===================== =====================
Sign-off extraction, driving cell            223.6 / 225.8 / 228.9 253.8 / 255.7 / 258.0
Flow extraction, driving cell                221.5 / 223.8 / 227.0 246.9 / 249.0 / 251.2
Flow extraction, no slew at the pin (views)  205.0 / 207.3 / 210.5 226.0 / 228.0 / 230.2
============================================ ===================== =====================

Per register the rise is 26.2 to 33.5 ps on the sign-off extraction and
21.3 to 28.7 ps on the flow's. The sign-off extraction adds 6.8 ps to the
worst register of R12 and 1.9 ps to that of R11. The trunk takes 7.0 ps of
it in R12 and 2.4 ps in R11, where the weaker buffers drive nets with more
vias (32 against 18 on the level 1 net) and the second level sees a slew of
64.5 ps against 45.6 ps. The views of the R11 layout give 162.7 ps at TT
and 136.8 ps at FF as the late mean, against 176.0 ps and 146.4 ps in R12.
These R12 figures are the ones that the integration notes give (Clocks,
section 3) at SS, TT and FF, and they still hold for release 1.0.

The record of R11 (Planned trunk, H-tree and vector RAM grid, section 4)
gives the hclk registers at 205 to 227 ps. The first figure is from the
views, without the driving cell, and the second from
``scripts/check_clock_latency.tcl``, with it. Taken on one basis, R11 is at
205.0 to 210.5 ps without the driving cell and 221.5 to 227.0 ps with it.

The hclk registers stand at the west edge of the band in both runs, as
given in the table below (centroids in um).

========================= ======= ==================== ====================
Unit                      Flops   R11                  R12
========================= ======= ==================== ====================
AHB slave                 67      43.2, 136.1          29.4, 139.1
Write FIFO                384     6.6, 139.8           8.0, 144.4
Reset control             16      22.3, 122.6          10.9, 128.1
Read handshake            2       15.1, 128.9          11.5, 138.4
========================= ======= ==================== ====================

3 Not checked
=============

The trials of section 1 stop at the clock tree stage and use the placement
estimate. They were not routed, and they are not in the run table. No
change to the flow was tried, such as planned trunk buffers for hclk or a
fixed root buffer place. The whole sign-off was not run on the rebuilt R11
layout, only its parasitics check. R12 keeps 122 ps of margin to the
specification's 380 ps limit on hclk. The specification places the AHB
slave at the north edge centre, next to its pins, but nothing in the flow
holds it there, and in both runs it lies more than 100 um from those pins.
This was not changed here.
