.. ===========================================================================
.. release_1_3.rst - releases 1.3 and 2.1, the load port fixes
.. ===========================================================================

=========================================
Releases 1.3 and 2.1: load port fixes
=========================================

Releases 1.3 and 2.1 are the ECO 2 source laid out afresh at 1.1 GHz and
at 1.2 GHz, release 1.3 with 104 spare cell modules. Their fixes, layouts,
trials and record runs are recorded in "Load port fixes". The release
commit is 411d2c8.

1 Release runs
==============

One clean clone of 411d2c8 was made beside the locked files, with an empty
HOME, and the two sign-offs ran in it one after the other, each with
``--release`` and 8 cores. The commands were::

   make signoff_spares SIGNOFF_FLAGS=--release SIGNOFF_CORES=8   # S27, release 1.3
   make signoff_1g2    SIGNOFF_FLAGS=--release SIGNOFF_CORES=8   # S28, release 2.1

Their verdicts are given in the table below. Every own check passed in
both runs.

===== ================= =========== ================================================ =======
Run   Make target       Release     Verdict                                          Minutes
===== ================= =========== ================================================ =======
S27   signoff_spares    1.3         SIGNOFF PASS hornpipe_mus_eco2: 31 passed        52
S28   signoff_1g2       2.1         SIGNOFF PASS hornpipe_mus_1g2_eco2: 30 passed    49
===== ================= =========== ================================================ =======

S27's lines from the report were::

   setup/func/SS   0.023226 ns (at least 0), u_compute_core.g_lane[3].u_lane.operand_vector[9]$_DFF_P_/QN to u_compute_core.g_lane[3].u_lane.imag_real_high[12]$_DFF_P_/D
   hold/func/FF    0.008386 ns (at least 0), ld_in_data[78] to u_load_port.u_skid.skid_data[78]$_DFFE_PP_/D
   drop/VDD        1.3011 % (at most 2.5)
   drop/VSS        1.0906 % (at most 2.5)
   port_skew/func/SS/clk  0.014511 ns (at most 0.04545), 0 of 651 port registers over
   slew/func/TT    0 pins over; worst 0.1582 ns (at most 0.32)
   frozen          ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals           cells_added 2704 (2569 to 2839), cells_removed 0, cells_moved 0, nets_rerouted 446 (at most 479)
   mutants         27 of 30 caught, 19 of 20 caught (control)
   coverage        lines 100 %, branches 99.759 %, 827 of 829
   record          19 of 19 items passed
   rebuilt         views/release_1_3: 6 of 6 equal to the rebuilt files

S28's lines from the report were::

   setup/func/SS   1.3e-05 ns (at least 0), ld_in_first to u_load_port.u_skid.out_valid$_SDFFE_PP0P_/D
   hold/func/FF    0.006118 ns (at least 0), ld_in_data[55] to u_load_port.u_skid.main_data[55]$_DFFE_PP_/D
   drop/VDD        2.156 % (at most 2.5)
   drop/VSS        1.4714 % (at most 2.5)
   port_skew/func/SS/clk  0.0097732 ns (at most 0.04165), 0 of 651 port registers over
   slew/func/TT    0 pins over; worst 0.1803 ns (at most 0.32)
   goals           bench_selection_cycles 2150 (at most 2600), die_area_um2 47555 (at most 47555)
   mutants         27 of 30 caught, 19 of 20 caught (control)
   coverage        lines 100 %, branches 99.759 %, 827 of 829
   record          19 of 19 items passed
   rebuilt         views/release_2_1: 5 of 5 equal to the rebuilt files

Release 2.1's worst setup path at sign-off, ``ld_in_first`` into the
skid's ``out_valid``, keeps 0.013 ps. The flow's own parasitics give
-7.4 ps on it and -3.1 ps on the stream gates' enables from
``ld_out_ready``, so the flow's routed check passes only under its row in
tb/pending (``flow_setup_slack``). Its static drop on VDD is 2.16%, within
2.5% but well above release 2.0's 1.29% (run S12) and release 1.3's 1.30%.
The worst points are three clock buffers of the west band tap's trees and
the lane gate's copy (``clkbuf_2_2__f_htree_tap_band_west_clock`` and its
neighbours), placed side by side at the west end of a row segment that
starts at x = 38.5 um, y = 121.8 um, so one rail end carries their current.
Of all supply pins, 20 read more than 1.5% of drop, in that spot and at
the west end of the row at y = 111.0 um.

2 Layouts rebuilt
=================

The final DEFs of the clone have the sums below. Each equals the DEF of the
working tree's run that the record runs judged (L7 and P9 for release 1.3,
G9 for release 2.1).

=========================== ==================================================================
Layout                      Final DEF sha256
=========================== ==================================================================
1.3 before the spare stage  e54e368c18acad18a4ae269a06d77ddc394eabafba05f094c2ffd8c205556380
1.3                         665ff60454822833aba43789e9a04d42b1f22db621c318c0252930ac6a66a166
2.1                         831a2143f1fc3e6e44e1552d814f2a8348a1da9bdd93d4446bbd77d6461ff3e3
=========================== ==================================================================

3 Own checks
============

The own checks of S27 ran on release 1.3's layout and all passed, as given
in the table below.

=============================== ===================================================
Own check                       Result (run S27)
=============================== ===================================================
abstract and pin order          equal to release 1.0's byte for byte and row for row
floorplan and pin pairing       FLOORPLAN CHECK PASS on the final layout, 261 pairs;
                                channel density (54.5%) and lane tiles listed only
layout comparison               no port net changed and no clock net rerouted
                                against the layout before the spare stage; one
                                clock net patched
routed layout                   ROUTED CHECK PASS, 0 router violations
threshold share                 0 SLVT of 100,512 cells (77,087 RVT, 23,425 LVT)
clock latency, flow extraction  clk 363.8 ps, hclk 217.1 ps; 208 tied spares apart
clock latency, sign-off SS      clk 368.6 ps, hclk 222.1 ps
abutted path                    401.5 ps of slack (stream), 429.7 ps (ready)
scan shift                      4,096 bits through every chain
reset, RTL and netlist          RESET XCHECK PASS
idle power                      10.2%, 3.485 mW over 34.080 mW at TT
Liberty against flat timing     LIBERTY CHECK PASS at SS, TT and FF
abstract                        ABSTRACT CHECK PASS
abstract grid                   2,812 of 2,812 pins joined, 0 router violations
=============================== ===================================================

The own checks of S28 ran on release 2.1's layout and all passed. Their
figures are given in the table below.

=============================== ===================================================
Own check                       Result (run S28)
=============================== ===================================================
abstract and pin order          equal to release 1.0's byte for byte and row for row
floorplan and pin pairing       FLOORPLAN CHECK PASS, 261 pairs
routed layout                   ROUTED CHECK PASS, 0 router violations; setup
                                -7.4 ps under its row in tb/pending, hold +7.9 ps
threshold share                 0 SLVT of 94,954 cells (61,676 RVT, 33,278 LVT)
clock latency, flow extraction  clk 366.3 ps, hclk 246.7 ps
clock latency, sign-off SS      clk 368.8 ps, hclk 250.6 ps
abutted path                    342.0 ps of slack (stream), 370.2 ps (ready)
scan shift                      4,096 bits through every chain
reset, RTL and netlist          RESET XCHECK PASS
idle power                      9.9%, 3.781 mW over 38.293 mW at TT
Liberty against flat timing     LIBERTY CHECK PASS at SS, TT and FF
abstract                        ABSTRACT CHECK PASS
abstract grid                   2,812 of 2,812 pins joined, 0 router violations
=============================== ===================================================

4 Not checked
=============

Release 1.0's sign-off was not run again in the release clone. Its flow was
rebuilt in the working tree with this commit's scripts, whose ECO stage now
holds the buffer removal behind a setting that is off for it, and gave a
final DEF byte-equal to release 1.0's (28919822...d4bd18). The SRAM views
are typical only, so timing through the SRAMs at SS and FF, power and IR
drop are estimates, as in every release. Three mutants of the draw survive
in S27 and S28, and no test catches them yet (lines of the patched source):
frame_control.v line 191 (bit 0 of state stuck at 1 in busy),
gram_write_queue.v line 101 (busy inverted) and skid_buffer.v line 126
(inner_valid stuck at 0 in start_held), with one control mutant, lane.v
line 544 (entry_bank[1] stuck at 1 in vector_write). No Liberty comparison
with releases 1.2 and 2.0 was made, since every arc moves with a new
layout. A CI dry run of 411d2c8 from a clean clone with an empty HOME
passed in 21 minutes beside S27.
