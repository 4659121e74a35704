.. ===========================================================================
.. merged_tree_grid.rst - stream gates, tree and grid together (run R10)
.. ===========================================================================

=========================================
Stream gates, tree and grid (run R10)
=========================================

Run R10 took the flow inputs of commit 5e3a1d0 to GDS. That commit joins
the stream-gate and hold-trim changes of R7 (runs/stream_gates.rst) with
the two changes of the trials R8 and R9 (runs/clock_slew_trial.rst): the
lane regions are removed before the clock tree, and the M9 straps stand
10.8 um apart at an offset of 8.64 um. It also mends the hold-buffer trim of
the ECO round, which stopped with STA-0104 on this layout: a removal deleted
pins of paths that were still to be read, so the names are now gathered
first.

1 Figures
=========

The figures are given in the table below. The sign-off rows come from
``signoff run --only slack,clocks,ir`` on the R10 layout (23.5 minutes).

=============================== ============== =============== ================
Figure                          S1 (R6)        R7              R10
=============================== ============== =============== ================
Placement WNS (flow)            +2.5           +2.5            -1.4
Final WNS / TNS (flow)          -55.7 / -1,951 +7.6 / 0        -9.5 / -17.1
Final hold (flow)               +5.2           +9.0            +9.6
Standard cells                  108,023        108,815         101,279
Router violations               0              0               0
Setup at SS (sign-off)          -55.7          +13.2           -7.3 (2 endpoints)
Hold at FF (sign-off)           +3.0           +4.4            +12.6
Clock slew at TT (sign-off)     134.7, 2,268   140, 3,627      103.6, 40 pins
IR drop VDD / VSS (sign-off)    5.82 / 6.54%   not measured    2.70 / 2.51%
Clock skew (flow report, SS)    172            137             95
=============================== ============== =============== ================

Lines from the sign-off report:

::

   fail setup/func/SS: -0.007295 ns (at least 0), ld_out_ready to u_load_port.u_skid.out_valid$_SDFFE_PP0P_/D; 2 of 43612 endpoints miss
   fail slew/func/TT: 103.63 ps (at most 60), u_load_port.u_skid.main_enable$_DFFE_PP_/CLK; 40 of 20200 pins over
   fail drop/VDD: 2.7031 % (at most 2.5), 18.9 mV at u_compute_core.g_vector[7].u_vector_ram.u_ram (149.224, 72.048)
   fail drop/VSS: 2.5116 % (at most 2.5), 17.6 mV at u_compute_core.g_vector[0].u_vector_ram.u_ram (45.608, 171.84)

2 Diagnosis and next steps
==========================

The lane registers now meet the clock slew limit. The 40 pins over it sit
behind the stream gates, whose root buffer the clock tree stage moves ahead
of the gate, so those gates drive their registers unbuffered; a buffer
below them again, sized for the slew, is the next step. The two setup
endpoints from ld_out_ready miss by 7 to 10 ps and are the same stream
paths as before. IR drop now peaks at the vector RAMs, whose current rises
through 0.12 um M5 macro straps to M8 straps 10.8 um apart. None of these
steps was run.

The own checks (clock latency, abutted path, scan shift, idle power) ran
in the CI dry run of commit 5e3a1d0, which passed in 17.8 minutes.
