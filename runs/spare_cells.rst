.. ===========================================================================
.. spare_cells.rst - trials of the spare-cell stage (P1 to P6, M1)
.. ===========================================================================

=============================================
Spare cells
=============================================

Release 1.2 adds 104 spare modules to release 1.1's routed layout with
flow/spares.tcl, as the specification's section 10.4 plans them. The stage
reads release 1.1's final database (its DEF sha256 dbef75955f...9bcf3061,
held by eco/release_1_1.sha256) and a congestion map from a global route of
that layout in a session of its own (flow/spares_congestion.tcl, 695 gcell
edges over the routing reserve, 30 hot bins). Six trials were run in the
spare build folder on e7054aa with the stage as it then stood, and each was
judged on its stage report, its global route and the comparison of its DEF
with release 1.1's (``make spares_layout_compare``). P6 is the stage that
landed in 60cabbb. The stage takes 10 to 20 s, and two runs of P6 gave the
same DEF byte for byte (sha256 3dfaa3ab4f...).

1 Trials
========

The trials are given in the table below. Slacks are the flow's at SS
unless marked as sign-off figures, which come from ``signoff run --only``
with the timing groups on the trial's final DEF.

===== ================================================ ======== ====== ===================================
Trial Change from the one before                       WNS (ps) Hold   Outcome
===== ================================================ ======== ====== ===================================
P1    sites by query, cells legalized around the       n/a      n/a    stopped after the global route:
      sites, stopped after the global route                            104 modules, 2 edges over the reserve
P2    detailed route and fill                          +11.0    +10.6  0 router violations; the netlist
                                                                       could not be read at sign-off
P3    tie cells renamed, clock pins tied too           +7.1     +9.3   sign-off: 5 clock nets rerouted,
                                                       sign-off        setup 2.8 ps below release 1.1
P4    dont_touch on clock and port nets for the route  n/a      n/a    the same 5 clock nets rerouted
P5    clock and port wires marked FIXED for the route  n/a      n/a    6 router violations, no extraction
P6    own placement at free sites clear of clock and   +10.7    +10.6  no clock or port net rerouted;
      port wires on M1 and M2                          +9.3     +9.7   sign-off setup 0.6 ps below 1.1
                                                       sign-off
===== ================================================ ======== ====== ===================================

P1 placed the sites and judged them before any detailed route. The first
pass gave 10 modules, the grid 94 and the third pass none, so the plan's
count of 104 stands. Three grid sites were moved off hot bins and none was
left out. The farthest cell of the units was 23.21 um from a module
(``u_load_port._11643_`` at 154.4, 129.7 um, in the east band). The
incremental global route of the 208 tie nets reported 2 edges over the
reserve, the same two that release 1.1's database already held from ECO 1
(nets of ``eco1_u_load_port.u_frame`` at 21.7 to 23.9 um, 134 um), so the
modules added none. P1 still tied only the pins of signal type, so the
spare flip-flops' and clock gates' clock pins were left open, which P3
mended.

P2 routed the tie nets with no violation left (536 in the first pass of
the router). Its sign-off run stopped before any logic check: the tie
cells had the names of their own nets (``spare_000_tie_high``), which the
sign-off's netlist reader refuses. The tie cells are now
``spare_NNN_tiehi_0`` and ``spare_NNN_tielo_0``.

P3's sign-off (logic and timing groups) passed structure, crossings, equiv
and rtl with the spares in. The frozen check failed on clock_tree alone,
which counted the 208 spare flip-flops and 104 spare clock gates as added
sinks. Their clock pins are tied low and join no tree, so the sign-off
configuration lists them under ``except`` with that reason. The setup slack
at SS fell to +7.1 ps, on ``ld_in_data[141]`` into
``u_load_port.u_skid.skid_data[141]``, against +9.9 ps in release 1.1. The
DEF comparison gave the cause in general terms: the router had moved a
few segments of five clock nets (among them ``htree_tap_band_west_clock``,
70 of 75 segments kept) to make room for tie nets, and the port budgets
count from the mean clock arrival of registers on those trees. The path
itself was not traced further, because the stage must not reroute a clock
net at all.

The router moved the clock wires because spare cells stood under their M1
and M2 segments, so the tie nets needed those tracks. Neither of two router
settings held the wires. With dont_touch on every clock and port net (P4)
the same five clock nets moved. With their wires marked FIXED (P5) the
router left 4 shorts and 2 end-of-line spacing faults between clock wires
on M2 and spare cells under them (``htree_tap_band_west_clock`` over
``spare_039_flop_0``), and the extraction refused the layout. Placement
blockages over those wires could not serve either, since existing cells
stand under them and the legalizer fails on a fixed cell under a blockage.

P6 places the spare cells in the stage itself: each cell, widest first,
takes the free place on the site grid nearest its module's site, where a
free place is a row span clear of every placed cell and 0.1 um clear of
the M1 and M2 wires and vias of the clock and port nets (76,450 shapes).
No cell of release 1.1 moved, no port net and no clock net was routed
again, 315 other nets had segments moved, and the router ended with no
violation (489 in its first pass). The frozen check counts 523 rerouted
nets, the 208 new tie nets and those 315. On the sign-off extraction the
setup slack at SS is +9.34 ps and the hold slack at FF +9.74 ps, against
+9.91 and +9.75 ps for release 1.1's layout in the same run of the timing
groups on this machine. The largest spread of a module's cells from its
site is 6.4 um, and the farthest cell of the units is 23.25 um from a
module.

The spare modules over the placement are shown in the picture below (red),
with the macros (blue) and the gcell edges over the reserve in the
congestion map of release 1.1 (orange).

.. image:: spare_cells.png

2 Metal-only trial M1
=====================

In the scratch build ``build/metal_eco_trial``, which is not released,
flow/metal_eco_trial.tcl made one function-neutral edit on P6's layout by
metal alone. It took the first net by name that a register of the
sequencer's job control drives to one load (``_0043_``, into
``load_slew21613/A``), and put the two inverters of the nearest module
(``spare_002``, 7.6 um away) in series in front of the load. The edit lifts
dont_touch from the two inverters and their tie net, takes their inputs off
``spare_002_tie_low``, makes two new nets and routes only the four touched
nets. The command was::

   make metal_eco_trial

It writes the configuration ``build/metal_eco_trial/metal_eco_trial.toml``
with release 1.2's final DEF as start and keep = base_layers, ports, pins
and outline, and runs ``signoff run`` on it with ``--only frozen``. The
frozen check's lines were::

   PASS  frozen       4 of 4 items passed, 139 s
           pass base_layers: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The edit and its route took 14 s, the frozen check 2 min 21 s, and the
equivalence of the edited netlist with the RTL, which the same target
runs, about 30 s (EQUIVALENT). The router ended with no violation, and the
flow's setup slack at SS was +10.8 ps. The DEF comparison found 2 nets
added, 2 with changed pins and no other net touched. The spares can
therefore be reached by metal alone, and no redesign of the module or its
tie-off was needed. The trial did not time the edit at sign-off and did not
try a flip-flop or clock gate edit, for which the specification gives the
rules.

3 Whole sign-off S19
====================

``make signoff_spares SIGNOFF_CORES=8`` ran on P6's layout in the working
tree of 60cabbb, with ``--record``, which wrote the figures of
hornpipe_mus_spares into runs/signoff.csv. The command ended::

   PASS  frozen       7 of 7 items passed, 353 s
   PASS  slack        36 of 36 items passed, 383 s
   PASS  drc          3 of 3 items passed, 1714 s
   SIGNOFF PASS hornpipe_mus_spares: 30 passed; not applicable: antenna, levels, faults, record

Its frozen figures were cells_added 2,704, cells_removed 0, cells_moved 0
and nets_rerouted 523, within the goals. Every own check passed but the
clock latency check on both extractions, which failed one item::

   FAIL sinks/traced 208 clock pins reach no clock port through buffers and gates
        {spare_000_flop_0/CLK from spare_000_tielo_0 (TIELOx1_ASAP7_75t_R)} ...

The check traced every register's clock pin to a clock port, and the spare
flip-flops' pins are tied low by design. It now counts apart a register
that is named as a spare and whose clock pin is on a spare tie-low net, as
the floorplan check does for the scan chains, and ``make
spares_clock_latency_fails`` shows that it still fails on the two flops of
a module whose tie net loses its name. Run by hand on the same layout after
that change, it passed with the figures below. The layout was not changed.

The figures of S19 against release 1.1's release run S11 are given in the
table below. None moved by more than 1 ps.

================================ ================== ==================
Figure                           Release 1.1 (S11)  Release 1.2 (S19)
================================ ================== ==================
Setup slack, SS                  +9.9 ps            +9.3 ps
Hold slack, FF                   +9.7 ps            +9.7 ps
clk insertion, sign-off SS       366.8 ps           366.8 ps
hclk insertion, sign-off SS      258.1 ps           258.1 ps
Abutted stream path              378.3 ps           378.3 ps
Idle power                       10.0%              10.0% (3.499 over
                                                    34.924 mW)
Static IR drop, VDD              1.18%              1.18%
Liberty against flat timing      within 7.1 ps      within 7.1 ps
Scan shift                       4,096 bits, 8      4,096 bits, 8
                                 chains             chains
================================ ================== ==================

runs/release_1_2_liberty.txt (``make release_1_2_liberty``) lists the
tables of release 1.2's models that moved by more than 1 ps against
views/release_1_1 or have other index points. On equal index points four
arcs moved by more than 1 ps, and their causes were found with ``make
spares_layout_compare`` and scripts/port_paths.tcl run on both layouts:

* the minimum period of clk at FF rose by 2.24 ps. The worst path between
  registers at FF, from the mirror's ``stage_slot_entry[24]`` to write
  queue 0, passes ``net4581``, which the router moved to make room for a
  tie net (235 of 236 segments kept, 0.9 um longer), and its load's delay
  rose by 1.6 ps;
* ``ld_out_data[4]`` rose by 1.4 to 1.6 ps at SS and 1.1 ps at TT. Its
  inverter's output net ``net7903`` kept its wires but gained 0.75 fF,
  the coupling of a new tie net beside it;
* the setup of ``ld_in_data[246]`` rose by 1.1 ps at SS on the common
  points, since its input buffer's output net ``net7561`` was rerouted in
  one segment (0.14 um longer).

Every other listed table has other index points in the two releases,
chosen anew by the view writer, and its values on the common points
differ by 0.7 ps at most.

4 Not checked
=============

The congestion map is a global route of release 1.1 in a session that
takes the wires off, not the detailed route's own use of tracks. The P3
setup loss was not traced to its path, only to the moved clock wires that
P6 removed. Module placements with other grid pitches or hot-bin
thresholds were not tried, since P1 met the count and the reach.
