.. ===========================================================================
.. release_1_1.rst - release 1.1 by ECO 1 (runs E1, S5 and S6)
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

The release runs were made from clean clones of the release commit
a63fc1d, with an empty HOME and a bare environment (PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE alone), by these commands:

::

   make signoff SIGNOFF_FLAGS=--release          # S6, release 1.0
   make signoff_eco1 SIGNOFF_FLAGS=--release     # S7, release 1.1

S7 ran after S6 in the same clone, and its ECO stage checked the final DEF
that S6 had built against eco/release_1_0.sha256 before it read it
(``build/hornpipe_mus/final.def: OK``). A second run of S7's command in
another clean clone of the same commit, started while S6 was still
running in case S7 could not end within the session, was stopped
unfinished once S7 had passed it; it had passed every check it reached.

S6 ended SIGNOFF PASS with the release bars in 60 minutes, 30 checks
passed (record 19 of 19, rebuilt 5 of 5, goals 2 of 2) and frozen, antenna,
levels and faults not applicable, and every own check passed. Its figures
repeat S3 and S4: setup +16.3 ps at SS, hold +13.0 ps at FF, IR drop
1.18%, 2,150 cycles, mutants 28 of 30 and 19 of 20, clk insertion 366.5 ps
and hclk 258.0 ps on the sign-off SS extraction, idle power 10.0%.

::

   SIGNOFF PASS hornpipe_mus: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS record 19 of 19 items
   PASS latency/clk worst 366.5 ps at u_load_port.u_skid.main_carrier[0]$_DFFE_PP_/CLK (gate levels 1), 0 of 19757 sinks above 380.0 ps
   PASS power/ratio idle 3.4955 mW over full load 34.8558 mW is 10.0%, limit 15%
   ABSTRACT GRID CHECK PASS

S7 had passed every check that it had reached when this record was
written (lock, rebuilt 5 of 5, frozen 7 of 7, design, bench 16 of 16,
coverage, equiv, rtl, crossings, structure, placement, grid, lvs, macros,
electrical, parasitics, slack 36 of 36, corners, power, routing, ir,
exceptions, clocks, constrained, sdc, gatesim 24 of 24 and drc 3 of 3);
mutants, the record and its own checks were still running when the work
had to land, so S7 has no verdict on record and release 1.1 has not been
through a complete run with the release bars. S5 (``--record``) is its
last whole sign-off, with SIGNOFF PASS. The own checks of
``make signoff_eco1`` were run on the same ECO layout in the integration
build (its final DEF is byte-equal to the one that the CI dry run built
from the release commit), and all passed: threshold share 0 SLVT of
98,567 cells, clk 365.9 ps and hclk 251.8 ps on the flow extraction, clk
366.8 ps and hclk 258.1 ps on S5's sign-off SS extraction, abutted path
378.3 ps of slack, scan shift of every chain, reset on the patched RTL and
the ECO netlist, idle power 10.0%, Liberty within 7.1 ps at SS, TT and FF,
the abstract, and the abstract and pin order equal to release 1.0's.

The frozen figures of S5, on the same layout, are given against their
goals in the table below.

=============== ======== =====
Figure          S5       Goal
=============== ======== =====
cells_added     383      450
cells_removed   199      220
cells_moved     0        0
nets_rerouted   1,076    1,500
=============== ======== =====

::

   SIGNOFF PASS hornpipe_mus_eco1: 30 passed; not applicable: antenna, levels, faults, record   (S5)
   figures: cells_added=383 cells_removed=199 cells_resized=0 cells_moved=0 nets_rerouted=1076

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
The ECO's reroute moved the Liberty arcs of many stream and AHB ports by a
few picoseconds (runs/release_1_1_liberty.txt), and the ECO's new logic
carries the block's worst setup path at +9.9 ps on the sign-off
extraction, against +16.3 ps in release 1.0. The SRAM views are typical
only, so figures through the SRAMs at SS and FF, power and IR drop are
estimates, as in release 1.0.
