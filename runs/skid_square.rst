.. ===========================================================================
.. skid_square.rst - skid register at the band centre (run R12)
.. ===========================================================================

=============================================
Skid register at the band centre (R12)
=============================================

Run R12 took the flow inputs of commit 54eb1c9 from synthesis to GDS. It
answers two weaknesses of R11 (runs/planned_clock_tree.rst): the latest clk
sink was 3.2 ps inside the 380 ps limit when measured on the sign-off
extraction, and the global route had 1,104 edges over the routing reserve
against 699 in R10. Both came from the placement of the skid register.

1 Insertion delay
=================

On the sign-off parasitics of run S2 (R11's layout), the latest clk sinks
were the skid's main registers behind the stream clock gates, at 376.8 ps
(``check_clock_latency.tcl`` with the SS extraction of S2). The stream
gates' own clock is held late, because their enable comes from
``ld_out_ready`` with 65% of the period outside the macro. What followed
each gate was the cause. The skid register's 512 bits had spread over
100 um of the band, so the 15 or 16 registers of one gate lay up to 40 um
apart, and the tree builder put a root buffer and leaf buffers below the
gate. The gate sat by its enable logic, up to 35 um from them:

::

   gate CLK 298.2   GCLK 328.9   registers up to 375.4   ($_5, S2 parasitics)
   gate CLK 282.3   GCLK 315.9   registers up to 368.5   ($_1)

Four changes were tried on trial layouts before the one that was kept
(flow parasitics, SS):

============================== ========== ======== ====== ==========
Trial                          Worst sink WNS      Hold   Edges over
============================== ========== ======== ====== ==========
R11                            374.1      +15.7    +13.9  1,104
Leaf buffers replaced by gate
copies                         376.2      +8.6     +10.8  1,060
Gates split to 8 registers     399.8      -21.3    +11.1  n/a
Gates moved to their registers 379.4      +4.1     +8.5   1,153
Skid region 50 um wide         365.4      +6.3     +7.4   1,403
Skid square 24 um (R12)        365.5      +17.8    +9.9   639
============================== ========== ======== ====== ==========

Splitting the gates spread their enable loads, and the enable paths from
``ld_out_ready`` failed by 52 ps after the tree. Moving the gates alone left
the registers spread. A 50 um region across the band held the skid bits
together, but the placer kept every other cell out of the region, which
then stood at 7% density while the load port's logic crowded the band on
either side. R12 holds the skid register (244 um2 of cells) to a 24 um
square at the band centre, as the plan places it, and moves each stream
gate to the middle of its registers before the tree is built.

On the sign-off extraction at SS the latest clk sink of R12 is 366.5 ps
(``make check_clock_latency_signoff`` on the parasitics of a partial
sign-off run of the R12 layout), 13.5 ps inside the limit. The port
registers' skew at SS fell from 36.0 to 29.5 ps (limit 45.5 ps).

2 Congestion in the band
========================

The global route's edges over the reserve lie in the band, almost all on
horizontal edges (1,085 of 1,104 in R11). Their nets, counted over every
congested edge of R11, are the load port's: the write queues' word inputs
(``u_load_port.queue[k].u_queue``, 5,854 edge crossings with the load
port's own nets), the alignment and mirror words (``u_load_port``,
``u_load_port.u_mirror``, 6,095), the skid register (1,156), and then the
result streamer and factor RAM reads (687). The picture (doc/congestion.png,
from ``scripts/congestion_image.py``) shows them in narrow columns at the
M9 strap positions, where the rails' stacked vias take tracks on M4 and M6,
and over the factor and weight macros, where only M5 and above cross.

A trial with R10's grid (M8 pitch 10.8 um, vector straps 0.12 um) on the
same flow gave 708 edges against 1,060, so the rise from R10 to R11 came
with the grid change that R11 needed for its IR drop (2.70% in R10), not
with the clock tree. Placement set the rest: with the skid register spread
over the band, the stream's 260 wires in each direction ran across it to
bits placed anywhere along it. In R12 the skid square takes the stream
straight to the band centre, and the edges over the reserve fell to 639.
A trial that held the outer write queues between their band macro and the
centre gave 994 edges but missed setup by 56 ps after placement, and was
not kept.

.. image:: ../doc/congestion.png
   :width: 320

3 Figures
=========

The table below compares R11 and R12 (SS corner, ps, flow parasitics unless
marked).

================================ ================= =================
Figure                           R11               R12
================================ ================= =================
Placement WNS                    +17.4             +7.1
Clock tree WNS                   +2.3              +0.6
Global route WNS                 +12.6             +6.1
Final WNS / TNS                  +15.7 / 0         +17.8 / 0
Final hold                       +13.9             +9.9
Global route edges over reserve  1,104             639
Router violations                0                 0
Standard cells placed            98,906            98,295
Worst clk sink                   374.1             365.5
Worst clk sink, sign-off SS      376.8 (S2)        366.5
Port register skew, sign-off SS  36.0 (S2)         29.5
Abutted path slack               393.4             383.2
Idle over full-load power        10.9%             10.0%
================================ ================= =================

The sign-off command's parasitics, slack, clocks and electrical checks
passed on the R12 layout (partial run), with setup +16.3 ps at SS and hold
+13.0 ps at FF, and a clock slew of 46.3 ps at TT. The hclk sinks came
out at 253.8 to 258.0 ps on the sign-off extraction, 30 ps later than in
R11, which was not diagnosed. The final hold slack of the flow's own timer
is 9.9 ps, 0.1 ps under its repair margin. The equivalence check, the scan
shift simulation, the idle power check and the layout checks passed on
R12. The whole sign-off run on this layout is S3 (runs/closure.rst).
