.. ===========================================================================
.. signoff_2.rst - second whole sign-off run (S2)
.. ===========================================================================

=============================
Second whole sign-off (S2)
=============================

``make signoff`` ran in a clean clone of commit cecfd12, with an empty
build folder. It rebuilt the layout of run R11 from synthesis to GDS and
the hand-off views, ran ``signoff run signoff/hornpipe_mus.toml -j 4
--record`` in both modes and at every corner, and then the project's own
checks. It took 56.8 minutes. The verdict was SIGNOFF OPEN: 27 checks
passed, the throughput goal was open on its pending row, and six checks had
nothing to judge. Every own check passed, and the make target ended with
exit 0. The run wrote runs/signoff.csv, which later runs are held to.

1 Results
=========

The checks and their results are given in the table below.

============ ======== ==============================================================
Check        Result   Figure or reason
============ ======== ==============================================================
lock         pass
design       pass
bench        pass     selection 2,150 cycles, turnaround 17 cycles
coverage     pass     100% of lines, 99.8% of branches (two else arms in
                      result_streamer.v at lines 254 and 259)
mutants      pass     26 of 30 (bar 26), 19 of 20 in control logic
gatesim      pass     every run on the synthesized and final netlists
size         pass     82,348 cells without buffers and ties
equiv        pass     20,218 registers and 361 outputs against the synthesized
                      netlist
rtl          pass     1,517 of 63,360 points rest on 64 random runs of 20,000
                      cycles
structure    pass
crossings    pass     every crossing listed
placement    pass
macros       pass
grid         pass
routing      pass     no router violation, open or short; no signal above M7
power        pass     101.8 mW on the workload at TT
ir           pass     1.99% on VDD, 1.36% on VSS, limit 2.5%
drc          pass     100 of 500 windows, 52,319 markers in 15 rules that stock
                      blocks break too
lvs          pass     metal and vias traced to the pins; SRAMs are black boxes
corners      pass
parasitics   pass
slack        pass     setup +14.0 ps at SS, hold +13.4 ps at FF
clocks       pass     slew 41.6 ps at TT (limit 60); port register skew 36.0 ps
                      at SS (limit 45.5)
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
goals        open     bench_selection_cycles 2,150, goal 1,500 (the 8-lane figure)
record       n/a      17 figures written to runs/signoff.csv
frozen       n/a      the configuration freezes nothing
antenna      n/a      the kit has no antenna rules
rebuilt      n/a      no committed view is listed
levels       n/a      one flat level, no hardened block inside
faults       n/a      no planted fault is listed
============ ======== ==============================================================

Lines from the report:

::

   PASS  slack        36 of 36 items passed, 647 s
   PASS  clocks       16 of 16 items passed, 1745 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 2656 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_selection_cycles: 2150 (at most 1500) [open: 2,150 cycles a job at 4 lanes ...]
   figures: ... setup_slack_ns=0.013971 hold_slack_ns=0.013399 ...
   SIGNOFF OPEN hornpipe_mus (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed gave the figures below.

=========================== ====================================================
Own check                   Result
=========================== ====================================================
Routed layout               pass: no unrouted net, 0 router violations
Floorplan and scan          pass: 8 chains, 261 pin pairs at one offset and layer
SLVT share                  pass: 0%
Clock insertion delay       pass: clk 319.1 to 374.1 ps at SS
Abutted stream path         pass: 393.4 ps of slack
Scan shift                  pass: 4,096 bits through every chain
Four-state reset            pass: each reset alone and both
Idle power                  pass: 10.9% of full load
Liberty accuracy            pass: every arc within 2.0 ps at SS, TT and FF
=========================== ====================================================

2 Not checked
=============

The SRAM views are typical only, so timing through the SRAMs at SS and FF,
the power and the IR drop are estimates. The drc check read 100 of the
die's 500 windows. No antenna check exists for the kit. The rtl check rests
1,517 compare points (in the gain pipelines) on random runs instead of a
proof; the project's own equivalence check proves the final netlist with
its clock gate copies folded (runs/planned_clock_tree.rst).
