.. ===========================================================================
.. grade_1g2.rst - trials of the 1.2 GHz speed grade (G1 to G5)
.. ===========================================================================

=============================================
Speed grade 1.2 GHz trials
=============================================

The grade lays out release 1.1's RTL (release 1.0's RTL with the patch of
ECO 1) afresh at 0.833 ns, on release 1.0's die, pins and abstract
(specification, section 12). Five trials were laid out from synthesis to
GDS in the grade's build folder, each with the settings of
flow/grade_1g2.tcl as they stood, and judged at placement and global route
before the final layout was read. Trial G2's settings landed in commit
678520e and G5's in ee078cd; the others are that commit with the changes
named below. Slacks are at SS on the flow's own parasitics unless marked
as sign-off figures, which come from ``signoff run --only`` with the timing
groups on the trial's final DEF.

1 Trials
========

The trials are given in the table below. Areas are the placed standard
cells and macros of the final stage. The idle ratio is that of the own
idle power check on the trial's final netlist, with the bench at 0.833 ns.

===== ============================================== ========= ======= ====== ====== ===========
Trial Change from the one before                     Final WNS Hold    SLVT   Idle   Area (um2)
===== ============================================== ========= ======= ====== ====== ===========
G1    synthesis at medium effort in LVT and RVT,     +7.2      +11.3   8.7%   10.2%  29,899
      SLVT in layout repair, hold margin 11 ps
G2    planned hclk trunk                             +9.4      +10.4   7.8%   n/a    29,871
G3    no SLVT, synthesis at high effort              +8.0      +9.8    0.0%   11.0%  30,374
G4    input nets held from placement on, no buffer   -3.2      +9.6    0.0%   n/a    30,181
      ahead of the stream gates
G5    G3 with no buffer ahead of the stream gates,   +6.1      +7.4    0.0%   10.7%  30,207
      input buffers restored and kept after setup
      repair on the global routes, hold margin 7 ps
===== ============================================== ========= ======= ====== ====== ===========

G1 met the period in the flow and at sign-off (setup +1.5 ps, hold
+10.9 ps; electrical, clocks, sdc, constrained and exceptions passed).
Synthesis at medium effort had missed its own layout estimate by 38 ps
(FLOW-044 in its log), and layout repair made up for it with 8.7% SLVT
cells. G2 kept G1 and planned the hclk trunk (specification 12.5), which
put the hclk registers at 198 to 243 ps in the flow's clock report against
about 258 ps at sign-off in release 1.0.

G2's abstract was not release 1.0's. The abstract writer lists every
implant layer that the layout uses, and G2's SLVT cells added obstructions
on SLVTN and SLVTP, four lines of the LEF, while pins, size and routing
obstructions were equal. G3 therefore kept SLVT out and synthesized at high
effort, which met the clock at placement with LVT and RVT alone (+18.4 ps
against G1's +16.1 ps) and gave an abstract byte-equal to release 1.0's.
G3 had two faults. Setup repair on the global routes took out the input
buffers of five west inputs (ld_in_data[12], [24], [62], [103] and [155]),
so that sign-off's electrical check failed on ports that meet logic with
no buffer, and the skid's main registers came to 381.2 ps of insertion
delay, over the 380 ps limit (own latency check):

::

   FAIL latency/clk worst 381.2 ps at u_load_port.u_skid.main_data[199]$_DFFE_PP_/CLK (gate levels 1), 15 of 19757 sinks above 380.0 ps

The tree builder balances the band's branches to the lane tiles' latency
with buffers of its own, and the buffer ahead of each stream gate
(specification 8) comes on top after the tree is built. Its purpose is
time for the gate's enable from ld_out_ready, which still had 26.0 ps of
setup slack at the gates in G3. G4 left that buffer out and held every
input net against buffer removal from placement on. The held nets changed
setup repair on the placement (WNS -38.4 ps there against +18.4 ps), and
G4 ended 3.2 ps short on ld_in_data[84], a path of an input buffer and a
hold pad. G5 went back to G3's placement, left out the stream gate buffer,
restored and held the input buffers only after setup repair on the global
routes, and lowered the hold margin from 11 to 7 ps (specification 12.4),
since each ps of hold padding at FF on a west input costs about two at SS.

2 Path classes
==============

The worst setup path of each class at SS on the final layout is given in
the table below (``scripts/path_classes.tcl``, flow parasitics). G1's
classes are read from its final path report, which lists only the worst
20 endpoints. The error counter row is the patch's new counter logic, bit
0 to bit 15, which carried release 1.1's worst path (+9.9 ps at sign-off at
0.909 ns); synthesized afresh at 0.833 ns it keeps 269 ps.

=============================== ========== ========== ========== ==========
Class (slack in ps)             G1         G2         G3         G5
=============================== ========== ========== ========== ==========
west inputs to skid register    +7.2       +13.8      +14.6      +8.5
skid register to east outputs   +9.5       +9.4       +17.5      +7.2
ld_out_ready to the skid        over 20    +29.5      +8.0       +7.0
ld_in_ready                     over 20    +36.7      +53.8      +39.4
south result outputs            over 20    +102.6     +101.6     +78.4
lane post-processing            +13.3      +10.0      +14.8      +6.1
lane multiply-accumulate        +19.6      n/a        +17.5      +11.4
gain pipelines                  over 20    +20.7      +19.9      +11.9
argmax tree                     over 20    +53.0      +27.6      +28.2
factor unit                     over 20    +35.8      +53.1      +37.7
load port, inside               over 20    +22.5      +33.2      +30.9
clock gate enables              over 20    +39.6      +20.2      +7.0
SRAM read data                  over 20    +486.9     +482.1     +483.9
error counter, bit 0 to bit 15  over 20    +276.2     +245.0     +269.2
=============================== ========== ========== ========== ==========

G5's worst path at SS is a lane squaring (``u_post.imag_square_low``,
15 cells), and the stream ports follow within 2 ps. Its clock gate enable
class is ld_out_ready into the skid's stream gates, which gave up most of
its slack to the removed buffer.

3 Stages of G5
==============

G5's stages are given in the table below.

============ ======== ========= ====== ========= ======= =====
Stage        WNS      TNS       Hold   Overflow  LVT     SLVT
============ ======== ========= ====== ========= ======= =====
placement    +18.4    0         -8.4   n/a       29.8%   0
clock tree   -13.1    -89.8     +7.0   n/a       31.9%   0
global route -4.1     -16.2     +1.2   569       34.7%   0
final        +6.1     0         +7.4   n/a       34.0%   0
============ ======== ========= ====== ========= ======= =====

On the same layout, sign-off's timing groups gave setup +7.5 ps at SS and
hold +8.3 ps at FF, with electrical and clocks passing. The worst clk sink
was at 375.4 ps in the own latency check (u_load_port.u_mirror's
stage_data, two gate levels), and the abstract and pin order came out
equal to release 1.0's. The flow's extraction read setup 1.4 ps worse and
hold 0.9 ps worse than sign-off's on G5, within the hold margin's allowance.

G5's final layout, the layout of release 2.0, is shown below with its
signal and clock wiring (``make grade_images``, drawn from the grade's
final DEF, which rebuilds byte-equal to the released one).

.. image:: grade_1g2_layout.png

The 569 gcell edges over the routing reserve in G5's global route, after
its repair, are shown below in the form of the release 1.0 congestion map
(yellow one or two tracks over, orange three, red four or more). They lie
over the two band macros and in narrow columns of the band, as in release
1.0.

.. image:: grade_1g2_congestion.png

4 Not checked
=============

Only G1 and G5 had sign-off's timing groups run, and G3 its slack and
electrical groups; the whole sign-off of the grade is recorded in the
release record. G2 and G4 had no idle power run. G4 was a single trial,
and the change of its placement is put down to the held nets from a
comparison with G3 alone, whose inputs were otherwise identical. The path
classes are the worst path of each start and end group, not of each cone.
