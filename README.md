# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro at
1.1 GHz with 18 SRAM macros, and four instances stand abutted in a row, one
per component carrier, passing the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro (run R10): eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle">

The RTL is frozen at commit 5a460b0 (runs/rtl_freeze.rst), with a die of
194.832 x 244.080 um. The block is **not signed off**. It is built at full
size through routing and GDS and its bench passes, but on the latest layout
(run R10) setup misses by 7.3 ps on two stream endpoints, 40 clock pins are
over the slew limit, static IR drop is just over 2.5%, and the clock reaches
30 registers later than 380 ps.

## Targets and measured results

Figures come from run R10 (the flow inputs of commit 5e3a1d0, LANES = 4),
by the flow's own timer and by `signoff run --only slack,clocks,ir` on its
layout, and from the first whole sign-off run S1 (on the earlier R6
layout) where a row says so. Slacks are at the SS corner (0.63 V, 100 C)
for setup and at FF for hold, with 5% OCV and the specification's
uncertainty. The records are in runs/.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock | 1.1 GHz (909 ps) | R10: sign-off setup -7.3 ps on 2 of 43,612 endpoints (flow: -9.5 ps, TNS -17.1 ps); placement WNS -1.4 ps | open |
| Hold | no negative slack | R10: +12.6 ps at FF (sign-off) | met |
| Placed cells | about 80,000 | 82,495 synthesized, 101,279 placed after scan, tree and repair (R10) | measured |
| LANES | 4 to 8 | 4 (runs/trial_synthesis.rst) | closed |
| Throughput | 1,500 cycles a job (locked, 8 lanes); about 2,600 at 4 lanes | 2,150 cycles (bench workload) | pending: the locked goal is the 8-lane figure |
| Step turnaround | at most 20 cycles | 17 cycles (bench turnaround) | closed |
| Utilization at start | 62% | 62% of a 190.5 x 239.8 um core | closed |
| Outline | height 1.25 times the width | die 194.8 x 244.1 um (1.253) | closed |
| SLVT share | at most 25% of cells | 0% (scripts/check_vt_share.py) | closed |
| Clock insertion delay | at most 380 ps | R10: 348 to 392 ps, 30 of 19,757 clk sinks over (scripts/check_clock_latency.tcl) | open |
| Clock slew | at most 60 ps at TT (sign-off) | R10: 103.6 ps, 40 of 20,200 pins over (S1: 2,268 over) | open |
| Abutted stream path | fits one period | R6: 343 ps of slack with both halves summed (scripts/check_abutted_path.tcl) | closed |
| Router DRC, DRC, LVS | none | R10: 0 router violations; S1: drc and lvs pass | closed |
| Static IR drop | at most 2.5% per rail | R10: 2.70% VDD, 2.51% VSS (S1: 5.82%, 6.54%) | open |
| Idle power | at most 15% of full load | 10.0%: 3.82 mW idle over 38.02 mW in the workload's steady state, standard cells at TT, R7 layout (scripts/check_idle_power.tcl) | closed |
| Scan | 8 chains, full scan | 8 chains stitched; 4,096 bits through every chain in the scan shift simulation | closed |
| Reset | no control output unknown after reset | four-state reset check passes for each reset alone and both | closed |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | closed |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30, 19 of 20 | pending: survivors listed |
| Equivalence | final netlist equal to the RTL | proved (make equivalence; S1 equiv and rtl pass) | closed |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF | GDS only | open |

## Status

Closed: the specification, interface, review table and integration notes
(doc/), the bit-exact reference model and its 34 cases (model/,
tests/cases/), the RTL of all five units at full size and its freeze, the
top-level testbench with eleven runs (tb/), constraints for both modes, the
flow through synthesis, floorplan, scan, placement, clock tree, routing, an
ECO round and GDS with a check at each stage, and the project's own checks
(floorplan, routed layout, threshold share, clock latency, abutted path,
scan shift, reset, idle power), each seen to fail on a bad input.

Open, each with its row in signoff/pending: setup on two stream endpoints
from ld_out_ready; clock slew and insertion delay behind the stream gates
(the planned trunk and H-tree are not built yet, the tree is the tool's
own); static IR drop at the vector RAMs; the record file of the sign-off's
figures; the locked throughput goal, which is the 8-lane figure; five
mutants that no port-level test can see. Not yet done: a whole sign-off run
on the R10 layout, and the hand-off views (LEF, Liberty with their
insertion delays, netlist, SPEF, SDC).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's self-check, the bench on the RTL with its coverage and
mutants, the flow at full size through routing and GDS, the project's own
checks on the layout and the netlists (each also shown to fail on a bad input), the early
sign-off on the placed layout and the equivalence check of the final
netlist. It takes about 18 minutes. `make final` builds the layout alone,
and `make signoff` runs the whole sign-off and then the own checks (about
an hour).

The project needs the installed `signoff` command, which is its sign-off,
and the four tools named in tools/README.rst with their versions. Build
results go to build/, which starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, layout pictures |
| model/ | reference model, case generator and self-check |
| rtl/ | RTL, one module per file |
| macros/ | behavioural models of the SRAM macros |
| tb/ | top-level testbench |
| tests/cases/ | generated job cases and hand-written bad inputs |
| constraints/ | SDC for the func and shift modes |
| flow/ | one script per layout stage and the flow settings |
| scripts/ | own checks, GDS merge and pictures |
| tools/ | tool names, command lines, synthesis script |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
