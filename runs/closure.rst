.. ===========================================================================
.. closure.rst - whole sign-off run S3 of the closure layout
.. ===========================================================================

=====================================
Closure sign-off (S3)
=====================================

``make signoff`` ran in a clean clone of commit 34f086b, with an empty build
folder and an empty HOME. It rebuilt the layout of run R12
(runs/skid_square.rst) from synthesis to GDS and the hand-off views, ran
``signoff run signoff/hornpipe_mus.toml -j 4 --record`` in both modes and at
every corner, and then the project's own checks. It took 53 minutes and
ended with exit 0. The verdict was SIGNOFF PASS:

::

   SIGNOFF PASS hornpipe_mus: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final DEF, the synthesized netlist and the views of S3 are byte-equal
to those of the R12 layout in the integration build, and runs/signoff.csv
holds the figures of S3.

1 Sign-off checks
=================

The checks and their results are given in the table below.

============ ======== ==============================================================
Check        Result   Figure or reason
============ ======== ==============================================================
lock         pass     limits with the 4-lane throughput goal and the outline goal
rebuilt      pass     5 committed views equal the ones just built
design       pass
bench        pass     selection 2,150 cycles, turnaround 17 cycles
coverage     pass     100% of lines, 99.8% of branches (two else arms in
                      result_streamer.v at lines 254 and 259)
mutants      pass     28 of 30 (bar 26), 19 of 20 in control logic
gatesim      pass     22 runs on the synthesized and final netlists
size         pass     82,348 cells without buffers and ties
equiv        pass     20,218 registers and 361 outputs against the synthesized
                      netlist, with scan_en at 0
rtl          pass     1,507 of 63,360 points rest on 64 random runs of 20,000
                      cycles
structure    pass
crossings    pass     every crossing listed
placement    pass
macros       pass
grid         pass
routing      pass     no router violation, open or short; no signal above M7
power        pass     101.1 mW on the workload at TT
ir           pass     1.18% on VDD, 1.09% on VSS, limit 2.5%
drc          pass     100 of 500 windows; 54,373 markers in 15 rules that stock
                      blocks break too, not judged
lvs          pass     metal and vias traced to the pins; SRAMs are black boxes
corners      pass
parasitics   pass
slack        pass     setup +16.3 ps at SS, hold +13.0 ps at FF
clocks       pass     slew 46.3 ps at TT (limit 60); port register skew 29.5 ps
                      at SS (limit 45.5)
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
goals        pass     bench_selection_cycles 2,150 (at most 2,600); die_area_um2
                      47,555 (at most 47,555)
record       n/a      17 figures written to runs/signoff.csv
frozen       n/a      the configuration freezes nothing
antenna      n/a      the kit has no antenna rules
levels       n/a      one flat level
faults       n/a      no project fault listed
============ ======== ==============================================================

The command's notes that bear on the result: paths through the SRAMs, power
and IR drop rest on the SRAMs' typical views and the specification's macro
powers, so they are estimates; equivalence is proved with scan_en at 0 and
without the scan outputs; the drc deck ran on 100 of 500 windows; and power
activity comes from a run without cell delays, so glitch power is left out.

2 Own checks
============

The project's own checks ran after the sign-off command in the same make
target, and all passed. Their results are given in the table below.

============================== ==============================================
Check                          Result
============================== ==============================================
check_routed                   0 unrouted nets, 0 router violations, setup
                               +17.8 ps, hold +9.9 ps (flow's own timer)
check_floorplan                62.04% at start, pins, pairs, macros, chains
vt_share                       0 SLVT of 98,383 cells (limit 25%)
check_clock_latency            clk worst 365.5 ps (flow parasitics)
check_clock_latency_signoff    clk worst 366.5 ps on the sign-off extraction
                               at SS (limit 380 ps)
check_abutted_path             383.2 ps of slack, both halves summed
scan_shift                     4,096 bits through each of the 8 chains
reset_xcheck                   RTL: power-up reset, each reset alone, both
reset_xcheck_netlist           final netlist: the same four steps
idle_power                     3.50 mW idle over 34.86 mW full load, 10.0%
                               (limit 15%)
check_liberty                  every arc within 7.1 ps at SS, TT and FF over
                               5 to 200 ps and 1 to 60 fF
check_abstract                 703 pins on their sides, 261 pairs, supply
                               pins on M8 and M9, every used layer obstructed
============================== ==============================================

3 Worst paths
=============

The five worst setup paths at SS and the five worst hold paths at FF of each
mode are given in the tables below, from the sign-off timing reports of S3
(timing/MODE/CORNER/setup.rpt and hold.rpt, five paths for each path group,
sorted by slack).

Setup at SS, mode func:

======= ======================= ============================== ==============
Slack   Start                   End                            Limited by
(ps)
======= ======================= ============================== ==============
+16.3   ld_in_data[141]         u_skid.skid_data[141]          input budget
+18.1   ld_in_data[121]         u_skid.skid_data[121]          input budget
+19.4   ld_in_data[95]          u_skid.main_data[95]           input budget
+19.5   ld_in_data[154]         u_skid.main_data[154]          input budget
+19.7   ld_in_data[121]         u_skid.main_data[121]          input budget
======= ======================= ============================== ==============

Each starts at a west pin with 65% of the period outside the macro,
counted from the mean clock arrival at the registers (336.5 ps on the
launch side of the first path), and runs through the input buffer, a
repair buffer and a hold buffer of 78 ps into the skid register. That
register's clock arrives 45 ps before the mean (291.7 ps, behind the skid
gate $_27 on the band's east tap), which the path loses from its 35%
inside the macro. The next step for this class is to bring the skid
register's clock to the mean arrival and to trim the hold buffer that the
later clock then no longer needs, which the ECO round's trim can do once
the hold slack covers it.

Hold at FF, mode func:

======= ======================================= =============================== ==============
Slack   Start                                   End                             Limited by
(ps)
======= ======================================= =============================== ==============
+13.0   g_lane[3].u_lane.operand_vector[15]     operand_vector[14] (SI)         repair margin
+13.5   u_factor_unit.row[10][12]               row[11][12] (SI)                repair margin
+13.5   queue[3].u_queue.entry_data[3][9]       entry_data[1][9] (SI)           repair margin
+13.6   g_lane[0].u_gain_pipe.weight[9][0]      weight[15][0] (SI)              repair margin
+13.7   g_lane[1].u_gain_pipe.weight[4][4]      weight[9][2] (SI)               repair margin
======= ======================================= =============================== ==============

All five are scan links from one flop's output to the next flop's scan
input, which the constraints time in both modes. Each has no logic, so
its hold slack is what the hold repair leaves above its 10 ps margin after
routing. The next step for this class, if hold at FF ever falls short, is
a larger repair margin for the scan links alone, or a stitch order that
keeps both ends of a link on one leaf buffer.

Setup at SS, mode shift:

========= ========================================= ============= ==============
Slack     Start                                     End           Limited by
(ps)
========= ========================================= ============= ==============
+4,410.9  u_ahb_slave.capture_address[3]            hreadyout     output budget
+4,471.7  u_ahb_slave.capture_address[8]            hrdata[0]     output budget
+4,473.1  rst_n                                     u_rst_n_sync  reset bound
                                                    first stage
+4,481.2  u_ahb_slave.capture_address[3]            hresp         output budget
+4,490.7  u_write_fifo.write_gray[1]                hrdata[1]     output budget
========= ========================================= ============= ==============

In the shift mode every clock runs at 10 ns with half the period outside
each port, so the worst paths are the AHB outputs, whose address decode
feeds the response, with more than 4.4 ns to spare. No step is needed.

Hold at FF, mode shift: the same five scan links as in the func mode, with
the same slacks (+13.0 to +13.7 ps), because the clocks' arrival and the
scan links do not change with the mode.

4 What was not checked
======================

The drc deck ran on 100 of the 500 windows that it divides the die into.
The SRAMs have typical views only, so their timing at SS and FF, their
power and the IR drop are estimates. The kit has no LVS deck, so the lvs
check traced metal and vias to the pins and extracted no devices. The
equivalence of the final netlist with the RTL leaves 1,507 of 63,360
points to 64 random runs of 20,000 cycles. No mutant survivor was proved
equivalent by the command beyond the four it lists as such. The flow's own
final hold slack is 9.9 ps, 0.1 ps under the repair margin, while the
sign-off timer gives +13.0 ps at FF.
