.. ===========================================================================
.. whole_signoff_1.rst - first whole sign-off run (S1)
.. ===========================================================================

=============================
First whole sign-off (S1)
=============================

The sign-off command ran whole (``signoff run signoff/hornpipe_mus.toml -j 4``)
on the layout of run R6, rebuilt from a clean clone of commit 17df8ad. It
took 56.6 minutes. The verdict was SIGNOFF FAIL: 23 checks passed, ir,
slack, clocks and record failed, and mutants and goals were open on their
pending rows.

1 Results
=========

The checks and their results are given in the table below.

============ ======== ==============================================================
Check        Result   Figure or reason
============ ======== ==============================================================
lock         pass
design       pass
bench        pass     selection 2,150 cycles, turnaround 17 cycles
coverage     pass     100% of lines, 99.8% of branches
mutants      open     25 of 30 (bar 26), 19 of 20 in control logic
gatesim      pass     every run on the synthesized and final netlists
size         pass     82,477 synthesized cells
equiv        pass
rtl          pass     1,532 of 63,360 points rest on 20,000 random cycles
structure    pass
crossings    pass     429 crossings, all listed
placement    pass     108,111 placed cells, 68.0% utilization
macros       pass
grid         pass
routing      pass     no router violation, no open or short
power        pass     106.0 mW on the workload, of which 67.5 mW in the SRAMs
ir           fail     6.54% on VSS and 5.82% on VDD, limit 2.5%
drc          pass     100 of 500 windows, 43,136 markers in rules that stock blocks
                      break too
lvs          pass     metal and vias traced to the pins; SRAMs are black boxes
corners      pass
parasitics   pass
slack        fail     setup -55.7 ps at SS in func (89 endpoints); hold +3.0 ps at FF
clocks       fail     clock slew 134.7 ps at TT at a lane register, 2,268 of 20,200
                      pins over 60 ps
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
goals        open     bench_selection_cycles 2,150, goal 1,500 (the 8-lane figure)
record       fail     runs/signoff.csv has no row yet
============ ======== ==============================================================

Lines from the report:

::

   fail setup/func/SS: -0.055711 ns (at least 0), ld_out_ready to u_load_port.u_skid.clockgate$_3/ENA; 89 of 43612 endpoints miss, by 1.28 ns in all
   fail slew/func/TT: 134.72 ps (at most 60), u_compute_core.g_lane[1].u_lane.u_post.square_real[17]$_DFF_P_/CLK; 2268 of 20200 pins over
   fail drop/VDD: 5.815 % (at most 2.5), 40.7 mV at clkbuf_0_u_compute_core_g_lane_1__u_lane__01217_ (153.846, 152.01)
   fail drop/VSS: 6.54 % (at most 2.5), 45.8 mV at clkbuf_leaf_168_u_compute_core__2089_ (152.172, 92.34)

The SRAM views are typical only, so paths through them, power and IR drop
are estimates.

2 Since
=======

Run R7 closed the setup miss (runs/stream_gates.rst). IR drop, clock slew
and the record file stand in signoff/pending. The whole run has not been
repeated on the R7 layout.
