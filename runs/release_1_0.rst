.. ===========================================================================
.. release_1_0.rst - release 1.0 (run S4)
.. ===========================================================================

=====================
Release 1.0 (S4)
=====================

Release 1.0 is commit 3865ba9. Its layout is that of run R12, and its views
in views/ are those of R12. The release run S4 was made in a clean clone of
that commit, with an empty build folder, an empty HOME and a bare
environment:

::

   git clone <repository> main && cd main
   env -i PATH=$PATH HOME=<empty folder> FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
     PYTHON_EXE=$PYTHON_EXE make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt the layout from synthesis to GDS and the hand-off
views, ran ``signoff run signoff/hornpipe_mus.toml -j 4 --release``, and then
the project's own checks. It took 53 minutes and ended with exit 0. The
final DEF is byte-equal to that of S3 and of R12. The verdict was:

::

   SIGNOFF PASS hornpipe_mus: 30 passed; not applicable: frozen, antenna, levels, faults

With the release flag nothing may be open, and the run is held to the
figures of runs/signoff.csv, which S3 wrote from the same layout:

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  mutants      2 of 2 items passed, 2690 s
   figures: bench_selection_cycles=2150 ... die_area_um2=47555 ... power_mw=101.06
            period_ns=0.909 setup_slack_ns=0.016321 hold_slack_ns=0.013038

Every other check gave the figures of S3 (runs/closure.rst), which has the
table of checks and the worst paths.

1 Exit criteria on the release layout
=====================================

The exit criteria that the project measures itself were run again on the
release layout by the same make target. Their results are given in the
table below.

=============================== ==============================================
Criterion                       Result on the release layout
=============================== ==============================================
Signed off at every corner      SIGNOFF PASS with the release bars, both
from a clean build              modes, SS, TT and FF
Liberty arcs against flat STA   every arc of the three models within 7.1 ps
                                (hwdata[29] setup, limit 10 ps) over 5 to
                                200 ps and 1 to 60 fF (make check_liberty)
Pin pairing                     261 west/east pairs on the database
                                (check_floorplan) and on the abstract
                                (check_abstract)
Idle power from the idle run    3.50 mW idle over 34.86 mW full load, 10.0%
                                (make idle_power, limit 15%)
Clock insertion delay           clk worst 366.5 ps on the sign-off extraction
                                at SS, 365.5 ps on the flow's (limit 380 ps)
Hand-off views                  rebuilt and equal to views/ (rebuilt check)
=============================== ==============================================

The insertion delays at each corner, from the views of the release layout
(build/hornpipe_mus/views/hornpipe_mus_*_insertion.rpt), are given in the
table below. They are the ones in the integration notes.

======= ===== ============================ ============================
Corner  Clock Late min / mean / max (ps)   Early min / mean / max (ps)
======= ===== ============================ ============================
SS      clk   298.4 / 316.6 / 348.2        256.9 / 270.8 / 302.6
SS      hclk  226.0 / 228.0 / 230.2        194.4 / 196.4 / 199.3
TT      clk   231.5 / 242.5 / 265.1        199.5 / 208.1 / 231.0
TT      hclk  174.1 / 176.0 / 178.4        150.7 / 152.3 / 154.7
FF      clk   189.7 / 200.2 / 217.2        163.6 / 172.3 / 189.6
FF      hclk  144.4 / 146.4 / 148.8        125.2 / 126.9 / 129.8
======= ===== ============================ ============================

2 Own checks
============

Every own check of the make target passed: check_routed, check_floorplan,
vt_share, check_clock_latency, check_clock_latency_signoff,
check_abutted_path, scan_shift, reset_xcheck, reset_xcheck_netlist,
idle_power, check_liberty and check_abstract. The CI target (``make ci``)
passed on the same commit in a separate clean clone in 15.8 minutes.

3 Hand-off
==========

The chip team takes views/ (the Liberty models at SS, TT and FF, the
abstract and the pin order), doc/integration.rst, and the GDS, netlist,
SPEF and SDC that ``make final views`` rebuilds from this commit. The
GDS, netlist and SPEF are built, not committed.

4 What was not checked
======================

The drc deck ran on 100 of its 500 windows. The kit has no LVS deck, so
lvs traced metal and vias to the pins and extracted no devices. The SRAMs
have typical views only, so their timing at SS and FF, power and IR drop
are estimates, and so are the Liberty arcs and insertion delays that pass
through them. Two mutants survive (28 of 30 caught). The netlist reset
check starts the reset handshake from a state given by a bounded proof.
The Liberty check reads the models at their index points and the range's
ends, not between them.
