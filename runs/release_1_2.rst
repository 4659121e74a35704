.. ===========================================================================
.. release_1_2.rst - release 1.2, spare cells on release 1.1
.. ===========================================================================

=============================================
Release 1.2: spare cells on release 1.1
=============================================

Release 1.2 is release 1.1's routed layout with 104 spare cell modules
added by flow/spares.tcl (specification, section 10.4). Its trials, its
metal-only trial and its whole sign-off run S19 are recorded in "Spare
cells". The release commit is 2abff54.

1 Release runs
==============

One clean clone of 2abff54 was made beside the locked files, with an empty
HOME, and the three sign-offs ran in it one after the other, each with
``--release`` and 8 cores. Release 2.0's layout was then rebuilt in the
same clone. The commands were::

   make signoff        SIGNOFF_FLAGS=--release SIGNOFF_CORES=8   # S20, release 1.0
   make signoff_eco1   SIGNOFF_FLAGS=--release SIGNOFF_CORES=8   # S21, release 1.1
   make signoff_spares SIGNOFF_FLAGS=--release SIGNOFF_CORES=8   # S22, release 1.2
   make grade                                                    # release 2.0's layout

Their verdicts are given in the table below. Every own check passed in
each of the three runs.

===== ================= =========== ================================================ =======
Run   Make target       Release     Verdict                                          Minutes
===== ================= =========== ================================================ =======
S20   signoff           1.0         SIGNOFF PASS hornpipe_mus: 30 passed             37
S21   signoff_eco1      1.1         SIGNOFF PASS hornpipe_mus_eco1: 31 passed        42
S22   signoff_spares    1.2         SIGNOFF PASS hornpipe_mus_spares: 31 passed      42
n/a   grade             2.0         layout rebuilt                                   5
===== ================= =========== ================================================ =======

S22's lines from the report were::

   setup/func/SS   0.009336 ns (at least 0), ld_in_data[171] to u_load_port.u_skid.skid_data[171]$_DFFE_PP_/D
   hold/func/FF    0.009744 ns (at least 0), u_sequencer.u_job_control.weight_word[27]$_DFFE_PP_/QN to u_load_port.u_frame.stray_count[0]$_SDFFE_PP0P_/SI
   drop/VDD        1.1827 % (at most 2.5)
   drop/VSS        1.0901 % (at most 2.5)
   port_skew/func/SS/clk  0.029529 ns (at most 0.04545), 0 of 651 port registers over
   slew/func/TT    46.33 ps (at most 60), 0 of 20200 pins over
   frozen          ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals           cells_added 2704 (2569 to 2839), cells_removed 0, cells_moved 0, nets_rerouted 523 (at most 560)
   mutants         28 of 30 caught, 19 of 20 caught (control)
   coverage        lines 100 %, branches 99.758 %, 823 of 825
   rebuilt         views/release_1_2: 6 of 6 equal to the rebuilt files

S20 and S21 repeat the figures of S16 and S17: setup +16.3 and +9.9 ps at
SS, hold +13.0 and +9.7 ps at FF, and every own check passed in both.

2 Layouts rebuilt
=================

The four final DEFs of the clone have the sums below. Release 1.0's, 1.1's
and 2.0's equal those of their releases, and release 1.2's equals the DEF
of trial P6 and of S19.

======= ==================================================================
Release Final DEF sha256
======= ==================================================================
1.0     28919822509dfb49db76598f72ff63984542bc4ed9d31b573d308acd97d4bd18
1.1     dbef75955fbd1011da4a3461f538b10b8eeb87f843d241732abc7b3d9bcf3061
1.2     3dfaa3ab4f0941506eb2862f898904d57e81a01b645eed041adf79bef0e43c2a
2.0     2a5c537d06d8b808840102653b463d6cdedb53c43f96cd3db610ab147cfdf736
======= ==================================================================

3 Spare figures
===============

The spare table of S22 (``make spares_table``, views/release_1_2/
hornpipe_mus_spares.csv) gives the figures below.

============================== ==========================================
Figure                         Value
============================== ==========================================
Modules                        104 (10 in the five priority units, 94 on
                               the grid)
Cells                          2,704, all free
Area                           332.07 um2
Inputs tied high               2,496 (24 a module)
Inputs tied low                3,432 (33 a module)
Open outputs                   2,496
Farthest cell from a module    23.25 um (``u_load_port._14212_`` at 153.8,
                               130.3 um); none beyond 30 um
Threshold flavours             101,271 cells: 75,047 RVT, 26,224 LVT,
                               no SLVT
============================== ==========================================

4 Own checks
============

The own checks of S22 ran on release 1.2's layout and all passed, as given
in the table below.

=============================== ===================================================
Own check                       Result (run S22)
=============================== ===================================================
abstract and pin order          equal to release 1.0's byte for byte and row for row
floorplan and pin pairing       FLOORPLAN CHECK PASS on the final layout, 261 pairs;
                                208 tied spare flops and 312 tied spares apart from
                                the chains and scan_en; lane tiles listed only
layout comparison               no port net and no clock net changed against
                                release 1.1
routed layout                   ROUTED CHECK PASS, 0 router violations
threshold share                 0 SLVT of 101,271 cells
clock latency, flow extraction  clk 365.9 ps, hclk 251.8 ps; 208 tied spares apart
clock latency, sign-off SS      clk 366.8 ps, hclk 258.1 ps
abutted path                    378.3 ps of slack (stream), 422.1 ps (ready)
scan shift                      4,096 bits through every chain
reset, RTL and netlist          RESET XCHECK PASS
idle power                      10.0%, 3.499 mW over 34.924 mW at TT
Liberty against flat timing     LIBERTY CHECK PASS at SS, TT and FF
abstract                        ABSTRACT CHECK PASS
abstract grid                   2,812 of 2,812 pins joined, 0 router violations
=============================== ===================================================

No figure of release 1.1's run S11 moved by more than 1 ps in S22, and the
Liberty tables that moved by more than 1 ps against views/release_1_1 are
explained in "Spare cells", section 3.

5 Not checked
=============

The floorplan check lists, without a verdict, the 15 lane cells that
release 1.0's repair stages left just outside their tile, on the final
layout. The metal-only trial ran in a scratch build on 60cabbb's stage,
whose layout is byte-equal to the released one, and was not repeated in
the release clone. No ECO that uses a spare flip-flop or clock gate was
tried. The SRAM views are typical only, so timing through the SRAMs at SS
and FF, power and IR drop are estimates, as in every release. A CI dry run
of 2abff54 from a clean clone with an empty HOME passed in 25 minutes
beside S20.
