.. ===========================================================================
.. load_port_fixes.rst - ECO 2, releases 1.3 and 2.1
.. ===========================================================================

=================
Load port fixes
=================

Releases 1.2 and 2.0 carried two faults of the load port, both in release
1.1's RTL. A frame sent after a fabric reset while the old job still ran
was loaded into a Gram buffer and then emptied by the buffer flush that
waits for that job, so its packet never came and later frames paired with
the wrong weights. A beat without ``ld_in_first`` was judged against the
core's current CARRIER, so after a CARRIER change inside an own frame the
rest of that frame was forwarded, another carrier's beats were appended to
it, and a frame mixed from two matrices could commit. A third fault was in
CI: the routed-layout check counted the router markers of the detailed
route, while the layout that it checks comes from the ECO stage's reroute.

1 RTL and bench
===============

ECO 2's patch (eco/eco2.patch) applies to a copy after ECO 1's.

* The job control brings its pending flush out (``flush_wait``), and the
  frame control holds an own first beat while it is set, as it does when no
  Gram buffer is free. The filter drops its own frame at the flush only if
  that frame's first beat has left the input register (``start_held`` from
  the skid buffer), so a held frame loads into buffer 0 after the flush.
* The filter keeps the carrier of the own frame in progress and, for each
  carrier, whether its last first beat was forwarded. A beat without a first
  flag is consumed when it carries the own frame's carrier, forwarded when
  its carrier's last first beat was forwarded, and otherwise judged as
  before. The frame control compares a continuing beat with the carrier of
  its open frame, and a forwarded first beat cuts that frame only when it
  carries the frame's carrier.

Two bench runs were written from the specification by someone other than
the RTL's author. reset_frame follows fabric_reset and carrier_change
follows stream_errors in the same simulation (``+then``), since the bench
may hold 12 runs. On release 1.1's RTL reset_frame failed with 17 errors
(the first: ``260 beats of the new frame taken while job 0 runs, expected at
most 2``) and carrier_change with 430 (the first: ``east beat 28: first 0
carrier 2 ..., expected first 0 carrier 0``). Both pass on the patched RTL.

The patch changes two things in the bench that the new rules touch. The
east monitor allowed one cycle of latency for a forwarded beat unless an
older forwarded beat waited. A forwarded beat right behind an own first beat
held by the flush now waits too, which interface 3.3 gives, so the monitor
also excuses it while ``ld_in_ready`` is low. ECO 1's frame_errors run
closed its last one-beat own frame with an own first beat taken with ENABLE
low. Under the new rule that beat makes the own carrier's next beats part
of a forwarded frame, so the run's stray beats were forwarded and the run
failed with 70,437 errors. It now closes that frame with a whole own frame,
whose job gives its result, and every count that it checks is unchanged.

2 Layouts
=========

The runs are listed in the run table. E2 applied the change to release
1.2's routed database by the method of ECO 1 (synthesis of the patched RTL,
comparison endpoint by endpoint, edits of the changed cones), extended to
registers that only the new synthesis has (8 scan flops spliced into their
chains). The change reached 750 endpoints, since the hold on a first beat
changes the enables of 663 registers of the skid and the mirror assembly,
and the edits added 757 cells and removed 540. After the ECO stage's repair
setup was at -87.5 ps, with the west pins through seven copied cells into
the skid's ``out_valid`` and the frame control's counters 78 ps short:

::

   -87.5     7       2  ld_in_carrier[1]      u_load_port.u_skid.out_valid$_SDFFE_PP0P_/D
   -78.8    13       3  u_load_port.u_frame.turn$_SDFFE_PP0P_/QN  u_load_port.u_frame.discarded_count[8]$_SDFFE_PP0P_/D

The copied cones come without the sizing and buffering of a placed flow,
and the cells of the release keep theirs, so E2 was given up, and the
extension of the ECO scripts was not kept. Both releases were laid out
afresh instead, by the flow of release 1.0 at 0.909 ns and by the grade's
settings at 0.833 ns, on release 1.0's outline, pins and abstract.

The filter's forward decision is the deepest logic behind the west pins.
Four forms of it were laid out (L1 to L4 at 0.909 ns, G6 to G9 at
0.833 ns). The form that compares the pins with CARRIER and with the open
frame's carrier, and takes the forwarded record of the own carrier alone,
came out best at both clocks and is the one in the patch:

========================================== ============= =============
Form of the decision (setup slack, ps)     0.909 ns      0.833 ns
========================================== ============= =============
first patch, decision register in filter   +8.7 (L1)     -21.2 (G6)
decision recomputed from registers         +16.4 (L2)    -17.6 (G7)
table of eight values selected by pins     +0.8 (L3)     -25.3 (G8)
two compares, own carrier's record alone   +13.3 (L4)    -7.4 (G9)
========================================== ============= =============

A fifth form, with the first flag selecting the own carrier's rule, gave
+1.7 ps (L5) and -26.6 ps (G10). In every form synthesis maps the decision into two AO331
cells of about 50 ps each behind the west pin's buffer, and the skid's
registers are clocked 52 ps ahead of the mean arrival that the port budget
counts from.

G9 misses the grade's clock on two port paths, both on the skid:

::

   -7.4     6       1  ld_in_first            u_load_port.u_skid.out_valid$_SDFFE_PP0P_/D
   -3.1     3       1  ld_out_ready           u_load_port.u_skid.clockgate$_1/ENA

The second path has no new logic: release 2.0 kept +7.0 ps on it, and the
new placement lost 10 ps there. Two further trials on G9 did not close it.
G11 let the routed layout's repair weigh area at 20 against the period
(``set_opt_config -area_per_period``), after the repair had reported that a
further step was not worth its area; it resized one cell and ended at
-9.1 ps. G12 put a buffer ahead of the clock pins of ``out_valid`` and
``skid_forward``, which closed the decision path, but ``out_valid`` came to
380.7 ps of insertion delay, over the 380 ps limit, and the stream gates'
enables from ``ld_out_ready`` ended at -6.7 ps. Neither change was kept.
Release 2.1 is G9's layout. On sign-off's extraction (section 4) the
decision path keeps 0.0 ps and no path is negative, while the flow's own
routed check reads -7.4 ps, which tb/pending lists.

P7 ran the spare cell stage of release 1.2 with the same settings on L4's
layout: 104 modules, 2,704 cells, the farthest standard cell 22.85 um from
a module, 2 hot bins and no site moved off them, 208 tie nets, 240 nets
rerouted, setup unchanged at +13.3 ps. The stage moved one via stack of the
port net ``ld_out_data[10]`` by 0.192 um, with no change of length. S23
judged that layout (section 4), and its clk insertion delay led to release
1.3's present layout (section 5).

The floorplan check on a final layout lists the density of the channels in
front of the macro pins without a verdict. Release 1.3's routed layout has
53.0% cells in its densest channel (54.5% with the spares) against 22.2% at
placement, since the routed stages put their hold buffers there.

3 Routed-layout check
=====================

scripts/check_routed.tcl reads the router report that the make target names
(``CHECK_ROUTE_REPORT``): reports/eco_drc.rpt of the ECO stage in the flow,
and reports/final_drc.rpt of the last routing in a build made by a stage of
its own (the spare cells). It fails when no report is named or the report
is missing, and ``make check_routed_marker_fails`` (in CI) shows it failing
on the final layout with one hand-written marker
(tests/cases/route_marker.rpt) appended to the last report:

::

   FAIL router/violations             1 router violations
   ROUTED CHECK FAIL (1 items)

The ECO stage left 0 markers in release 1.0's layout and in release 2.0's,
and 0 in releases 1.3 and 2.1.

4 Sign-off
==========

S23 is the whole sign-off of release 1.3 (``make signoff_spares`` with
``--record``, commit a136cab, in the working tree). Every check of the
command passed but one goal of the configuration:

::

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 448 (at most 257)
   SIGNOFF FAIL hornpipe_mus_eco2 (not signed off): 29 passed; failed: goals

The bound had been taken from the layout comparison's count of rerouted
nets (240), while the frozen check counts 448. It is now 479, the frozen
check's figure with 7% in hand, as in release 1.2. A run of the frozen
check alone (S23g) gave 448 again, but the goals cannot be judged without
the whole run's other figures, and no whole run with the corrected bound
was made. S23's layout was therefore not signed off.

S23's figures: setup +23.2 ps at SS, hold +5.8 ps at FF, 82,181
synthesized cells, 100.4 mW on the bench workload at TT, static drop
1.30% on VDD and 1.09% on VSS, 2,150 cycles a job and 17 cycles of
turnaround, coverage, mutants, equivalence, crossings, DRC and LVS passed.
Of the own checks, the floorplan, routed, flow latency, abutted path
(403.8 ps of slack), scan shift and both reset checks passed. The latency
check on sign-off's extraction failed:

::

   FAIL latency/clk worst 381.5 ps at u_load_port.u_skid.main_data[56]$_DFFE_PP_/CLK (gate levels 1), 40 of 19765 sinks above 380.0 ps

The skid's main registers come 3.3 ps later on the sign-off extraction
than on the flow's (378.2 ps), over the specification's 380 ps. This is the
class that stopped grade trial G3, and tb/pending lists it.

S24t ran the timing groups of release 2.1's configuration alone (slack,
clocks' parasitics, electrical and corners, with its own output folder):
every slack item passed, the worst setup at SS being 0.0 ps on
``ld_in_first`` into ``out_valid``.

S25r and S26r renewed runs/signoff.csv with ``--record`` for the groups
that give its figures: bench, size, placement, routing, power, slack,
constrained and exceptions for release 2.1 (its first record), and the
same but the bench, with frozen, clocks, electrical and the goals, for
release 1.3's layout of section 5, whose RTL and bench figures are S23's.
Every group run passed. S26r's goals had no bench figure to judge, since
the bench was not in the run, and the frozen check counted 446 rerouted
nets against the bound of 479. The table below gives the figures that
moved.

============================== ============ ============ ============
Figure                         S23 (P7)     S26r (P9)    S25r (G9)
============================== ============ ============ ============
Setup at SS                    +23.2 ps     +23.2 ps     +0.0 ps
Hold at FF                     +5.8 ps      +8.4 ps      +6.1 ps
Power, bench workload at TT    100.4 mW     100.3 mW     110.3 mW
Port skew                      35.4 ps      14.5 ps      n/a
Worst clk sink, own check      381.5 ps     368.6 ps     n/a
Rerouted nets (frozen check)   448          446          n/a
============================== ============ ============ ============

The own checks on P9 with S26r's extraction all passed: latency 368.6 ps
(clk) and 222.1 ps (hclk), abutted stream path 401.5 ps of slack, idle
power 10.2% (3.48 over 34.08 mW), Liberty within 8.1 ps of flat timing,
scan shift through every chain, both reset checks, the floorplan, routed
and abstract checks, and the abstract and pin order equal to release 1.0's.
The release runs S27 and S28 that signed off both releases are recorded in
"Releases 1.3 and 2.1".

5 Insertion delay of release 1.3
================================

S23's latency miss sits behind the buffers that the clock tree stage puts
ahead of the 17 stream gates, each of which adds its delay to the gate's
skid registers. L6 built the tree without them, as the 1.2 GHz grade does.
The builder then balanced the load port's branch anew: its arrivals came
10 to 17 ps later than in L4 with the same buffer levels, and the mirror's
registers became the latest sinks, 378.4 ps in the flow. The spare stage on
it (P8) and sign-off's extraction of that layout alone (S26p) gave 384.6 ps,
worse than S23:

::

   384.6  15 sinks  u_load_port.u_mirror.stage_slot_entry
   381.2 117 sinks  u_load_port.u_mirror.assembly
   379.2  35 sinks  u_load_port.u_mirror.carry

A scratch session on P7's layout with S23's extraction took the 17 buffers
out and gave 361.1 ps at the skid's main registers, with 18.7 ps left on the
gates' enables. The ``ld_in_data`` inputs into those registers lost 19 ps
(to -2.0 ps), but they pass through four hold buffers whose hold slack had
grown by 14 ps. So the buffers stay while the tree is built and routed, and
the flow's ECO stage takes them out of the routed layout, before its trim
of surplus hold buffers and its repair (``eco_remove_stream_gate_buffers``
in flow/grade_1g1.tcl, the settings of release 1.3's layout). L7 is that
flow: its detailed route is byte-equal to L4's (fac703a5...), and the ECO
stage took out 17 buffers and 104 surplus hold buffers and routed 5,119
nets again (4,985 in L4).

============================== ============ ============ ============
Worst clk sink (ps)            L4 / P7      L6 / P8      L7 / P9
============================== ============ ============ ============
flow's parasitics              378.2        378.4        363.8
sign-off's extraction          381.5 (S23)  384.6 (S26p) 368.6 (S26r)
============================== ============ ============ ============

L7 keeps setup at +13.3 ps and hold at +10.8 ps in the flow. P9 is the
spare stage on L7: the same 104 modules and 2,704 cells, the farthest cell
22.85 um from a module, 208 tie nets, 237 nets rerouted and one clock net
patched. The router added one 0.043 x 0.032 um M6 patch to
``clknet_0_u_load_port_u_mirror__0040_`` beside two rerouted signal nets,
and kept all 172 of its segments. The layout comparison now tells such a
net (old segments all kept, new ones only patches) from a rerouted one,
lists it, and does not fail on it. ``make compare_layouts_fails`` shows it
failing on the moved port and clock wires and listing a planted patch. No
port net changed in P9, so the comparison again holds port and clock nets,
as in release 1.2.

The 1.2 GHz grade's last misses in the flow sit on the skid in the same
way. G13 put a BUFx2 ahead of ``out_valid``'s clock pin in the ECO stage of
G9's layout: the decision path closed, but the stream gates' enables from
``ld_out_ready`` stayed negative (-3.5 ps), so release 2.1 keeps G9's
layout. In a scratch session with S25r's extraction, buffers ahead of the
stream gates gave the enables +10 ps but took the east outputs
``ld_out_data`` to -4.4 ps and the west inputs' hold to -2.9 ps, since the
skid's main registers share about 20 ps among the three budgets at
0.833 ns.

6 Not done
==========

The Liberty comparison of release 1.3 with 1.2 and of 2.1 with 2.0 was not
written, since every arc moves with a new layout. The extension of the ECO
scripts used in E2 is not in the tree.
