.. ===========================================================================
.. release_1_1.rst - release 1.1 by ECO 1 (runs E1 and S5 to S11)
.. ===========================================================================

=====================================
Release 1.1: FRAME_ERRORS by ECO
=====================================

Release 1.1 changes one register. A read of FRAME_ERRORS now clears the
counts that it returns whole, and an event in the cycle of a clear is
counted after it (interface specification, section 5.4). The change was
made as an ECO (ECO 1) on release 1.0's routed layout, the way a block
that has been handed over is changed. Release 1.0's RTL, scripts and
build are unchanged, so ``make final`` still rebuilds release 1.0. Its
final DEF rebuilt in the integration build to a file byte-equal to the one
of the release run S4 (sha256 2891982250...d4bd18, kept in
eco/release_1_0.sha256), and the ECO stage checks that sum before it reads
the layout.

1 The change
============

The RTL, bench and model changes are one patch, eco/eco1.patch, which
``make eco1_source`` applies to a copy under build/hornpipe_mus_eco1. The
RTL change is small. A FRAME_ERRORS read carries in bits 4:3 of its word
address which count it leaves (a halfword or byte read), so the request
needs no new crossing and no new register. The core decodes the read and
clears the counts it returns in the cycle that takes them. The counters
load the event of the clearing cycle in place of 0, and the load port's
clock gate also opens for a read clear.

2 Netlist change
================

The patched RTL is synthesized with release 1.0's script
(build/hornpipe_mus_eco1/synth.v). Synthesis is global, so the new netlist
differs from release 1.0's in cells and names nearly everywhere (82,028
against 82,495 cells) while its registers keep their names.
``scripts/eco_netlist.py compare`` therefore compares the two syntheses
by function, endpoint by endpoint: every register's next value with its
clock gates read as enables, every clock gate of the RTL, every output
port and every SRAM input, 22,950 endpoints in all. Random rounds found 33
endpoints that differ, and the solver of the equivalence checker proved
35 more different and the other 22,882 equal. Of the 67 registers among
them, 66 have a new data input and one (``cut_pending``) differs only
through its clock gate. The endpoints are given in the table below.

================================================ ===== ===================
Endpoint                                         Count What changed
================================================ ===== ===================
u_load_port.u_frame.discarded_count, stray_count 32    data input
u_sequencer.u_read_handshake.read_data           32    data input
u_sequencer.u_ahb_slave.read_address[4:3]        2     data input
u_load_port.u_frame.cut_pending                  1     clock gate only
u_load_port.u_gate.u_icg (load port's gate)      1     enable
================================================ ===== ===================

``scripts/eco_netlist.py change`` then writes the layout's edits,
eco/eco1_netlist.tcl, by name. For each changed data input and gate enable
it copies the new synthesis's cone back to registers, SRAMs and ports,
which keep their names, and connects it in place of the old one. The
clock tree stage's copy of the load port's gate takes the same new enable.
The new synthesis clocks the error counters without their own two clock
gates, so those gates give way to clock buffers in their places, which
keep the counters' clock net. A released net that reaches an output port
gives its new loads a buffer of its own. The old cones' cells that drive
nothing afterwards are removed. The edit adds 372 cells (2 clock buffers
and 3 tap buffers among them) and removes 199. ``make eco1_netlist_check``
derives the edits again and holds the committed file equal to them.

3 ECO stage (run E1)
====================

flow/eco1.tcl reads release 1.0's routed and filled database. It
takes the fill out, applies the edits, starts
each new cell at the mean place of the cells on its nets and legalizes the
new cells alone, with every other cell locked. It repairs slew and
capacitance on the nets of the change with margins of 30% and 20% (4
buffers), with every cell of release 1.0 and every net that no new cell
touches held as they are. It routes the changed nets incrementally,
repairs slew and setup on the extracted wires with a setup margin of
10 ps (6 buffers, and 21 new cells resized; the repair moved one cell of
release 1.0, which went back), and routes again. The route took setup to
-46.1 ps on the new counters' paths, which a second round repaired on the
routed wires. Hold is then checked on the routed wires and padded where it
is under the margin and guard (runs/hold_margin.rst): one buffer took
``u_load_port.u_skid.main_data[86]``, the endpoint that release 1.0 left
at 9.85 ps, to 21.4 ps. Fill goes back where no new cell stands (113,663
of 113,970 fill cells in their old places) and new fill takes the gaps.
The stage takes about 90 seconds at eight threads. Its figures are given
in the table below, against release 1.0 (R12).

============================== ============ ============
Figure (flow extraction)       R12 (1.0)    E1 (1.1)
============================== ============ ============
Worst setup slack (SS)         +17.8 ps     +10.8 ps
Worst hold slack (FF)          +9.9 ps      +10.6 ps
Router violations              0            0
Cells                          98,383       98,567
Area (um2)                     29,877       29,894
Worst clk sink (SS)            365.5 ps     365.1 ps
============================== ============ ============

The worst setup paths of E1 outside the stream ports run through the new
counter logic, from ``stray_count[0]`` to ``stray_count[15]`` through 13
cells.

3.1 Port arcs moved by the ECO
------------------------------

The Liberty models of release 1.1 differ from those of release 1.0 by more
than 5 ps in 161 lines of runs/release_1_1_liberty.txt over SS, TT and FF.
Their causes were traced in release 1.0's final DEF (R12, rebuilt
byte-equal in S4 and S10, sha256 2891982250...d4bd18) and the final DEF of
E1 (byte-equal to S11's, sha256 dbef75955f...9bcf3061) by the two commands
below.

::

   make release_1_1_layout_compare    # scripts/compare_layouts.py
   make release_1_1_port_paths        # scripts/port_paths.tcl

The first compares the two DEFs cell by cell and net by net, and lists each
changed cell and net with the wire segments that it kept. The second times
the worst late and early path through each port of the table below, and
through the five rerouted port nets, in each layout at SS and FF. It uses
the libraries, constraints and extraction from which each release's views
were written, with the port delays at 0, and compares the two layouts path
by path and stage by stage. Its extraction of E1 at SS equals the SPEF of
the ECO build's views apart from the header. The figures of this section
come from one run of each command on those two DEFs, unless they are marked
as a reading. ``make compare_layouts_fails`` moves one wire segment of a
port net (``ld_in_valid``) and one of a clock net (``htree_bar_clock``) in a
copy of release 1.0's DEF, and the comparison names exactly those two nets
and exits 1.

The comparison of the two DEFs gives the figures in the table below.

======================== =====
Figure                   Count
======================== =====
Cells added              383
Cells removed            199
Cells moved              0
Cells retyped            0
Fill cells added         320
Fill cells removed       307
Nets added               389
Nets removed             197
Nets with pins changed   310
Nets rerouted            180
Port nets changed        5
Clock nets changed       12
======================== =====

No cell of release 1.0 changed its type or its place in E1. Of release
1.0's nets, 310 gained or lost pins and 180 more had wires moved by the
router while it routed the changed nets again. No port net gained or lost
a pin. Five port nets had a few segments rerouted (``ld_in_data[135]``,
``[175]``, ``[208]``, ``[243]`` and ``[255]``, each keeping all but 1 to 10
of its 21 to 40 segments). That changed them by 0.4 fF at most and the
delay of their own stage by 0.1 ps at most. No clock buffer or gate of a
port register was changed.

The record said before that only two branches of the west band tap and the
leaf that fed the two swapped clock gates were rewired among the clock
nets. The comparison does not repeat that. It finds 12 clock nets changed,
as given in the table below.

=========================================== ==================== ===============
Clock net                                   Change               Segments kept
=========================================== ==================== ===============
``clknet_1_0__f_htree_tap_band_west_clock`` rerouted             110 of 117
``clknet_3_0__f_htree_tap_band_west_clock`` rerouted             66 of 67
``clknet_leaf_7_u_load_port__01026_``       swapped gates' loads 18 of 75
``u_load_port.u_frame._0010_``, ``_0011_``  clock buffer driver  32 of 105,
                                                                 16 of 91
7 outputs of clock gates                    rerouted             92 to 100%
=========================================== ==================== ===============

The two branches of the west band tap kept 176 of their 184 segments, as
recorded. The counters' clock nets were rewired as section 2 describes. The
other seven are the outputs of clock gates in write queue 4 (two), the
mirror, the AHB slave, the core registers, job control and the read
handshake, where the router moved 0 to 9 segments of each
(``u_sequencer.u_ahb_slave._002_`` kept all 88 of its segments and gained
one). Where a timed path kept its register, the clock arrival at that
register moved by 0.9 ps at most at SS and 0.4 ps at most at FF.

The causes are given by arc in the table below, with the change of the
timed paths from release 1.0 to E1, on the port's rising or falling edge,
whichever moved more (setup and clock-to-output on the late path, hold on
the early path).

================================ ===== ================================ ============== ==============
Arc                              Lines Cause                            SS (ps)        FF (ps)
================================ ===== ================================ ============== ==============
``ld_in_data[86]`` hold          10    hold pad before the register     -25.8          -11.7
``ld_in_data[86]`` setup               hold pad before the register     +17.5          +5.9
25 ``ld_in_data`` bits, setup    103   new wires beside the input nets  +4.1 to +15.0  +2.4 to +6.9
25 ``ld_in_data`` bits, hold           new wires beside the input nets  -3.8 to -11.8  -1.9 to -5.4
``ld_out_valid``                 11    tap buffer on the register       +16.3          +7.4
``ld_in_ready``                  12    tap buffer, rerouted output net  +11.1          +6.3
``ld_out_first``                 4     tap buffer on the register       +6.6           +2.9
``hrdata[0]``                    6     new loads on the address flops   +15.8          +7.2
``hreadyout``, ``hresp``         7     new loads on the address flops   +11.9          +6.6
``clk`` minimum period           2     new counter path (SS)            +5.8           +1.9
``ld_out_data[1]``, [3], [217]   3     none, other table index points   +0.4           +0.2
================================ ===== ================================ ============== ==============

The run repeats every change in the table except one. The table gave
+7.5 ps for ``ld_out_valid`` at FF, and the run gives +7.448 ps, so that
figure is corrected to +7.4 ps.

``ld_in_data[86]`` gained the hold pad described above
(``eco_hold_pad21617``), which delays the early path to ``main_data[86]``
by up to 26.0 ps at SS. That path is now also the port's longest, 194.1 ps
for a falling input against 157.6 ps to ``skid_data[86]`` in release 1.0.

The 25 data bits lie between ``ld_in_data[125]`` and ``[255]`` and enter
the west edge 121.5 to 146.4 um from the south edge. E1 placed the new
cells of the counters (149), of the sequencer's read path (87) and of the
gate enable (14) 120 to 142 um from the south edge and 7 to 92 um from the
west edge, across the nets from these bits' input buffers to the skid
registers. These positions and counts are a reading of the DEF's pins and
of the comparison's listing, which no committed script repeats. No cell on
these paths changed. On the late paths of 8 bits every net kept its wires,
and on 17 the router moved a few segments (at most 3.3 um more wire, on
``ld_in_data[146]``). The nets of each path that kept its register gained
1.2 to 3.6 fF, and the input buffer is the stage that slows. These three
figures are read by hand from the path reports and the listing, which no
committed script joins. The scripts do not split the added capacitance
into coupling and ground, so its cause (coupling to the ECO's new nets and
to the nets that it reconnected) is a reading that the repository can't
repeat. On ``ld_in_data[171]``, ``net7478`` went from 13.8 to 17.0 fF and
``input7478`` from 49.1 to 57.1 ps at SS. Four of the 100 timed paths of
the 25 bits at SS end at the other skid register in E1 (the late paths of
``[230]`` rising and ``[171]`` falling, and the early rising paths of
``[192]`` and ``[251]``), because the ECO slowed one of two close paths.

The new logic reads ``out_valid``, ``main_first`` and ``in_ready``
through the tap buffers of section 2 (``eco1_tap_2``, ``_1`` and ``_0``),
and the registers' clock-to-output delays rose by 10.4, 4.3 and 3.1 ps at
SS for a rising output. The taps were meant to stand at their drivers, but
the later passes of the placement of added cells move them toward their
loads, and ``eco1_tap_2`` and ``eco1_tap_0`` ended 4.3 and 4.9 um north of
their registers (a reading of the listing and the DEF).
``ld_in_ready``'s output buffer is also driven through
``u_load_port._01031_``, which lost a removed cell of the old gate enable
and was routed again (7 of 81 segments kept). Its wire delay rose from 7.6
to 12.0 ps at SS.

The new read logic loads the AHB slave's ``capture_address[1]`` to
``[11]`` directly. The nets of ``capture_address[6]`` and ``[5]`` gained
three pins each, and the worst paths to ``hrdata[0]``, ``hreadyout`` and
``hresp`` on the edge that moved more now start there, in place of
``capture_address[8]`` and ``[3]``. Their clock-to-output delays in E1 are
120.7 and 115.0 ps at SS. The rises of 14.4 and 12.6 ps that the record
gave for them are a reading that the repository can't repeat, because
release 1.0's worst paths do not pass these registers.

The models give ``clk`` the clock period less the worst setup slack
between registers as its minimum period. That slack was 19.5 ps at SS in
release 1.0, at lane 2's ``imag_square_high[20]``. E1's new counter path to
``stray_count[15]`` has 13.7 ps, so the arc rose from 889.5 to 895.3 ps. At
FF the worst path between registers runs from the load port's mirror
(``stage_slot_entry[24]``) to write queue 0 in both layouts, not through
the counters, and its slack fell from 415.0 to 413.1 ps. That repeats the
models' +1.9 ps, which the record had left untimed.

``ld_out_data[1]`` at FF, ``[3]`` at SS and ``[217]`` at TT did not move.
Their model tables have other load index points in the two releases,
which the listing marks as other axes, and on their common points they
differ by 0.41 ps at most. The listing also gives each table whose number
of points changed, with its largest difference on the common points, such
as ``hreadyout`` at TT (8.2 ps) and the early ``ld_out_valid`` at TT
(9.9 ps), which moved for the causes above. The first version of the
comparison ignored the index axes and gave no figure for a table of
another size, so this record first counted 158 lines over 5 ps. Most of
the other axis changes in the listing are constraint tables whose last
slew point moved by less than 1 ps.

Where a model table was compared at zero input slew and the port's load,
it agreed with the timed change within 0.8 ps (``ld_in_data[86]`` and
``[171]`` and the six output ports above). That comparison was made by
hand and is a reading that the repository can't repeat. Only the worst
path through each port was timed, and TT was not timed, although every TT
line belongs to a port traced above. Coupling was counted as grounded
capacitance, as in the flow's timing, and no crosstalk analysis was made.
The lines between 1 and 5 ps were not traced one by one.

Nets that reach a port are kept out of a later ECO's reroute unless the
change needs them. In E1 that rule would have kept the wires of the five
port nets above, whose reroute moved their own stage by 0.1 ps at most,
and of ``u_load_port._01031_``, which only lost a load. The arcs of the
five ports moved by 0.6 to 3.8 ps at SS, mostly at their input buffers, as
for the 25 bits. The rest came from loads that the change needed and from
new wires beside the stream inputs, which the rule does not cover.

4 Sign-off of the ECO
=====================

signoff/hornpipe_mus_eco1.toml includes the same locked limits. Its
[frozen] table starts from release 1.0's final DEF and keeps the ports,
pin shapes, pin order, outline, clock tree and placement. Its ``except``
list names the two swapped clock gates, their buffers and the 32 counters
that they clock, and the 199 removed cells. Its goals bound the frozen
figures. They were set from the ECO stage's own counts, after a partial
run of the frozen check alone (``--only frozen``) on an earlier state of
the ECO, which gave 370 cells added, 199 removed, 1 moved and 1,036 nets
rerouted; no whole sign-off run of the ECO had been made then. equiv
compares the ECO's netlist with the patched RTL's synthesis, and rtl,
bench, coverage and mutants run on the patched RTL and bench.

5 Findings on release 1.0
=========================

Three findings on release 1.0 were worked at their cause.

The placement grid of the abstract. The signal pins are centred on the
kit's tracks, so the chip must place each instance with its origin a
multiple of 0.048 um in x and 0.192 um in y from its die corner, and
0.432 um and 8.64 um with whole sites and rows. The abutment pitch is 451
steps of 0.432 um, so one grid serves all four instances.
doc/integration.rst section 1.1 gives the derivation. ``make
check_abstract_grid`` routes four abutted instances of the abstract on
that grid and reaches all 2,812 signal pins with no violation and no open
net, and ``make check_abstract_grid_fails`` moves the row by 0.054 um and
2.16 um, where the router finds no access point on the M5 and M6 pins
(DRT-0073), as the rule predicts.

The hclk insertion delay. The rise of about 30 ps from R11 to R12 was
made by the clock tree stage, which chose weaker buffers for the hclk
trunk (BUFx8 and BUFx12 in place of BUFx16f and BUFx24) after the skid
square changed the placement; runs/hclk_latency.rst has the report lines.
The hclk figures in the integration notes were taken from R12's views and
still hold for release 1.0, and section 9 gives release 1.1's.

The hold margin of the flow. The trim of surplus hold buffers after the
last repair left ``main_data[86]`` at the margin exactly, and the reroute
took 0.2 ps more (runs/hold_margin.rst). Release 1.0's flow stays as it
is, so that its layout rebuilds byte for byte. The ECO's repair keeps a
guard, checks hold again on the routed wires and pads what is under the
margin, which took that endpoint to 21.4 ps in release 1.1.

6 Release runs
==============

The release runs were made from clean clones of the release commit, with
an empty HOME and a bare environment (PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE alone), by the two commands below, the second after the first
in the same clone.

::

   make signoff SIGNOFF_FLAGS=--release          # release 1.0
   make signoff_eco1 SIGNOFF_FLAGS=--release     # release 1.1

Three pairs of runs were made, as listed in the table below. S8 to S11
were given ``SIGNOFF_CORES=8`` in place of the default 4. The release
commit is 698a7bb.

==== ======== ============ ==================================================
Run  Commit   Target       Outcome
==== ======== ============ ==================================================
S6   a63fc1d  signoff      SIGNOFF PASS, 30 checks, every own check passed,
                           60 minutes
S7   a63fc1d  signoff_eco1 stopped unfinished, after every check that it
                           had reached (lock to drc) had passed
S8   778c30b  signoff      SIGNOFF PASS, 30 checks, every own check passed,
                           33 minutes
S9   778c30b  signoff_eco1 SIGNOFF PASS, 31 checks; the own check
                           reset_xcheck failed, 40 minutes
S10  698a7bb  signoff      SIGNOFF PASS, 30 checks, every own check passed,
                           34 minutes
S11  698a7bb  signoff_eco1 SIGNOFF PASS, 31 checks, every own check passed,
                           40 minutes
==== ======== ============ ==================================================

S9 failed at the Makefile, not at the design. The ECO's sub-makes were
given the patched RTL files as a listing with one file a line, so the RTL
reset check's simulator command ended after the first file and the shell
ran the second as a command (``argmax_tree.v: Permission denied``, make
error 126). Every other own check passed in S9. Commit 698a7bb passes the
files on one line. The loop of own checks of ``make signoff_eco1``, run
alone with that change in S9's clone, then passed, and S10 and S11 made
the release runs again from a clean clone of 698a7bb.

S10 rebuilt release 1.0's final DEF byte-equal to S4's (sha256
2891982250...d4bd18), and S11's ECO stage checked it against
eco/release_1_0.sha256 before it read it (``build/hornpipe_mus/final.def:
OK``). S11's ECO DEF is byte-equal to the one of S9 and of the
integration build (sha256 dbef75955f...9bcf3061). S10 ended SIGNOFF PASS
with the release bars, 30 checks passed (record 19 of 19, rebuilt 5 of 5,
goals 2 of 2) and frozen, antenna, levels and faults not applicable. Its
figures repeat S3, S4, S6 and S8: setup +16.3 ps at SS, hold +13.0 ps at
FF, 2,150 cycles, mutants 28 of 30 and 19 of 20, clk 366.5 ps and hclk
258.0 ps on the sign-off SS extraction, idle power 10.0%.

::

   SIGNOFF PASS hornpipe_mus: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.016321 hold_slack_ns=0.013038 ...

S11 ended SIGNOFF PASS with the release bars, 31 checks passed (frozen 7
of 7, goals 6 of 6, record 19 of 19, rebuilt 5 of 5, bench 16 of 16) and
antenna, levels and faults not applicable. Its figures repeat S5: setup
+9.9 ps at SS, hold +9.7 ps at FF, IR drop 1.18%, 2,150 cycles, mutants
28 of 30 and 19 of 20. The netlist change rederived equal to
eco/eco1_netlist.tcl, the abstract and pin order equalled release 1.0's,
and every own check passed on the ECO layout: threshold share 0 SLVT of
98,567 cells, clk 365.9 ps and hclk 251.8 ps on the flow extraction, clk
366.8 ps and hclk 258.1 ps on the sign-off SS extraction, abutted path
378.3 ps of slack, 4,096 bits through each of the 8 chains, reset on the
patched RTL and on the ECO netlist, idle power 10.0%, Liberty within
7.1 ps at SS, TT and FF, and the abstract.

::

   SIGNOFF PASS hornpipe_mus_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       7 of 7 items passed, 371 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS latency/clk worst 366.8 ps at u_load_port.u_skid.main_carrier[0]$_DFFE_PP_/CLK (gate levels 1), 0 of 19757 sinks above 380.0 ps
   PASS power/ratio idle 3.4986 mW over full load 34.9202 mW is 10.0%, limit 15%

The frozen figures of S11 are given against their goals in the table
below. S5 gave the same figures.

=============== ======== =====
Figure          S11      Goal
=============== ======== =====
cells_added     383      450
cells_removed   199      220
cells_moved     0        0
nets_rerouted   1,076    1,500
=============== ======== =====

7 Not checked
=============

The write's clearing-cycle event cannot be told from the ports, since a
lost event looks like a clear one cycle later, so the bench checks that it
is not counted twice but not that it is kept (the patched tb/README.rst).
The bench's clearing-cycle sweeps rely on a phase window worked out for
the specified clock periods. The comparison of the two syntheses proves
equality only where the solver answered, and its random rounds and proofs
judge next-state functions with free register states, so it lists changes
that no reachable state shows (the read decode of words 13, 21 and 29).
The ECO moved the Liberty arcs of many stream and AHB ports by a few
picoseconds (runs/release_1_1_liberty.txt), by new wires beside the
stream inputs, new loads and tap buffers rather than by rerouted port nets
(section 3.1), and the ECO's new logic
carries the block's worst setup path at +9.9 ps on the sign-off
extraction, against +16.3 ps in release 1.0. The SRAM views are typical
only, so figures through the SRAMs at SS and FF, power and IR drop are
estimates, as in release 1.0.
