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
