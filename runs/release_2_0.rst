.. ===========================================================================
.. release_2_0.rst - release 2.0, the 1.2 GHz speed grade
.. ===========================================================================

=============================================
Release 2.0: the 1.2 GHz speed grade
=============================================

Release 2.0 is release 1.1's RTL laid out afresh at 0.833 ns on release
1.0's die, pins and abstract, with the settings of flow/grade_1g2.tcl
(specification, section 12). Its trials are recorded in "Speed grade
1.2 GHz trials", and its layout is trial G5's, rebuilt byte-equal (final
DEF sha256 2a5c537d06d8b808840102653b463d6cdedb53c43f96cd3db610ab147cfdf736).

1 Whole sign-off (run S12)
==========================

``make signoff_1g2 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` was run in the
working checkout at commit 477f4b4, with the Makefile's grade_final target
(which redrew the 1.0 pictures in doc/ and nothing else) taken out during
the run. It rebuilt the grade's layout and views, wrote the grade's rows of
runs/signoff.csv, and took 44 minutes. The verdict and the figures were:

::

   figures: bench_selection_cycles=2150 bench_turnaround_cycles=17 ... synth_cells=80210 die_area_um2=47555
            core_area_um2=45677 cell_area_um2=16208 wire_length_um=9.5861e+05 power_mw=114.27 period_ns=0.833
            setup_slack_ns=0.007543 hold_slack_ns=0.008349 timed_endpoints=87970 exceptions=15
   SIGNOFF PASS hornpipe_mus_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the reports:

::

   setup/func/SS   0.007543 ns (at least 0), ld_out_ready to u_load_port.u_skid.clockgate$_1/ENA
   hold/func/FF    0.008349 ns (at least 0), ld_in_data[211] to u_load_port.u_skid.skid_data[211]$_DFFE_PP_/D
   setup/shift/SS  4.4803 ns (at least 0)
   drop/VDD        1.2869 % (at most 2.5)
   drop/VSS        1.3093 % (at most 2.5)
   slew/func/TT    42.193 ps (at most 60), 0 of 20200 pins over
   port_skew/func/SS/clk  0.015213 ns (at most 0.04165), 0 of 651 port registers over
   mutants         28 of 30 caught, 19 of 20 caught (control)
   coverage        lines 100 %, branches 99.758 %, 823 of 825

The own checks ran after it on the grade's layout, and all passed:

=============================== ===================================================
Own check                       Result (run S12)
=============================== ===================================================
routed layout                   ROUTED CHECK PASS
floorplan and pin pairing       261 pairs, FLOORPLAN CHECK PASS at start and placed
threshold share                 0 SLVT of 96,709 cells
clock latency, flow extraction  clk 375.4 ps, hclk 236.2 ps
clock latency, sign-off SS      clk 379.0 ps, hclk 239.9 ps
abutted path at 833 ps          357.3 ps of slack (stream), 361.8 ps (ready)
scan shift                      4,096 bits through every chain
reset, RTL and netlist          RESET XCHECK PASS for each reset alone and both
idle power                      10.7%, 4.53 mW over 42.31 mW
Liberty against flat timing     within 6.1 ps at SS, TT and FF
abstract                        ABSTRACT CHECK PASS; equal to release 1.0's byte for
                                byte, pin order row for row
abstract placement grid         2,812 of 2,812 pins joined, 0 router violations
=============================== ===================================================

2 Worst paths by class
======================

The grade's worst setup paths by class at SS on the flow's extraction
(``make path_classes`` on G5's layout) are given in the table below,
against release 1.1's sign-off worst (run S5), which was the ECO's new
counter logic.

=============================== ================== ==================
Class                           Release 1.1        Release 2.0
=============================== ================== ==================
clock period                    909 ps             833 ps
worst path overall              +9.9 ps, error     +6.1 ps, lane
                                counter            squaring
west inputs to skid register    +17.8 ps (R12)     +8.5 ps
skid register to east outputs   +19.0 ps (R12)     +7.2 ps
ld_out_ready to stream gates    over 20 ps (R12)   +7.0 ps
lane post-processing            +19.5 ps (R12)     +6.1 ps
error counter, bit 0 to bit 15  +9.9 ps (S5)       +269.2 ps
=============================== ================== ==================

The error counter logic that carried release 1.1's worst path is
synthesized afresh in the grade and keeps 269 ps at 0.833 ns. The release
1.1 figures other than the counter's are release 1.0's layout (run R12),
which the ECO kept.

3 Release runs
==============

The release commit is 97b24c9. The release runs were made twice in clean
clones of it, each time with an empty HOME and the three runs one after the
other at SIGNOFF_CORES=8:

::

   make signoff       SIGNOFF_FLAGS=--release SIGNOFF_CORES=8     # S13, S16: release 1.0
   make signoff_eco1  SIGNOFF_FLAGS=--release SIGNOFF_CORES=8     # S14, S17: release 1.1
   make signoff_1g2   SIGNOFF_FLAGS=--release SIGNOFF_CORES=8     # S15, S18: release 2.0

The second set, S16 to S18, is the release's record, since it is the one in
which every run and every own check finished. The verdicts of both sets
are given in the table below.

==== ============ ======== =========================================================
Run  Release      Minutes  Verdict
==== ============ ======== =========================================================
S13  1.0          48       SIGNOFF PASS, 30 passed (record 19/19, rebuilt 5/5,
                           goals 2/2); every own check passed
S14  1.1          44       SIGNOFF PASS, 31 passed (frozen 7/7, goals 6/6, record
                           19/19); netlist change rederived, abstract and pin order
                           equal to release 1.0's; every own check passed
S15  2.0          over 45  SIGNOFF PASS, 30 passed (rebuilt 5/5, goals 2/2, record
                           19/19); abstract and pin order equal to release 1.0's;
                           own checks through the reset check passed, the rest were
                           still running when the session ended
S16  1.0          30       SIGNOFF PASS, 30 passed; every own check passed
S17  1.1          37       SIGNOFF PASS, 31 passed; netlist change rederived
                           (ECO NETLIST MATCHES), abstract and pin order equal to
                           release 1.0's; every own check passed
S18  2.0          37       SIGNOFF PASS, 30 passed; abstract and pin order equal to
                           release 1.0's; every own check passed
==== ============ ======== =========================================================

The report lines of the second set are the following.

::

   S16  SIGNOFF PASS hornpipe_mus: 30 passed; not applicable: frozen, antenna, levels, faults
   S17  SIGNOFF PASS hornpipe_mus_eco1: 31 passed; not applicable: antenna, levels, faults
   S18  SIGNOFF PASS hornpipe_mus_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

Every layout rebuilt byte-equal in both sets. The final DEF of S13 and S16
has the sha256 of eco/release_1_0.sha256
(28919822509dfb49db76598f72ff63984542bc4ed9d31b573d308acd97d4bd18), the ECO
DEF of S14 and S17 that of S11
(dbef75955fbd1011da4a3461f538b10b8eeb87f843d241732abc7b3d9bcf3061), and the
grade's final DEF of S15 and S18 that of trial G5
(2a5c537d06d8b808840102653b463d6cdedb53c43f96cd3db610ab147cfdf736).

The figures of S16 and S17 repeat S10 and S11, and those of S18 repeat
S12. They are given in the table below.

=============================== ============== ============== ==============
Figure                          S16 (1.0)      S17 (1.1)      S18 (2.0)
=============================== ============== ============== ==============
setup, SS                       +16.3 ps       +9.9 ps        +7.5 ps
hold, FF                        +13.0 ps       +9.7 ps        +8.3 ps
clk latency, sign-off SS        366.5 ps       366.8 ps       379.0 ps
hclk latency, sign-off SS       258.0 ps       258.1 ps       239.9 ps
abutted stream path slack       383.2 ps       378.3 ps       357.3 ps
idle over full load             10.0%          10.0%          10.7%
SLVT cells                      0 of 98,383    0 of 98,567    0 of 96,709
scan shift                      4,096 bits through every chain, each run
Liberty against flat timing     LIBERTY CHECK PASS at SS, TT and FF, each run
=============================== ============== ============== ==============

In S18 the own checks ran in this order and each passed: abstract and pin
order equal to release 1.0's, routed layout, floorplan at start and placed,
threshold share, clock latency on both extractions, abutted path, scan
shift, the reset check on the RTL and on the netlist, idle power, Liberty
accuracy (worst 6.1 ps, setup of hwdata[28] at SS), the abstract check and
the abstract grid test (2,812 of 2,812 pins joined).

An earlier attempt at the second set was made in a clone where no lock was
at hand. Its release 1.0 run passed with the lock stage not applicable
(29 passed), so it was stopped during release 1.1's run and the set was
made again in a clone that has the lock. Two CI runs from clean clones ran
beside S16 to S18 (commits b5586d4 and b9f588f) and passed in 19 minutes
each.

4 Not checked
=============

The SRAM views are typical only, so timing through the SRAMs at SS and FF,
power and IR drop are estimates, as in release 1.0. The grade's worst clk
sink lies 1.0 ps inside the 380 ps limit on the sign-off extraction
(u_load_port.u_mirror's stage_data), with no margin for another
extraction. The grade's bench is release 1.1's bench at 0.833 ns, which
measures cycles and not the time between the resets' edges. The trials'
path classes were read on the flow's extraction, not on sign-off's.
