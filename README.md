# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro at
1.1 GHz with 18 SRAM macros, and four instances stand abutted in a row, one
per component carrier, passing the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro: eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle">

The block is **not signed off**. The design is built at full size through
routing and GDS, and its bench passes, but routed timing misses the clock
by 55.7 ps and the whole sign-off has not yet been run.

## Targets and measured results

Figures come from run R6 (the flow inputs of commit 5a460b0, LANES = 4) and
from the bench and mutant runs of the CI dry run of commit 011ff0d, unless a
row says otherwise. Slacks are at the SS corner (0.63 V, 100 C) with 5%
OCV and the specification's uncertainty, by the flow's own timer, not by
sign-off.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock | 1.1 GHz (909 ps) | placement WNS +2.5 ps (ideal clocks); routed WNS -55.7 ps, TNS -1,951 ps | open |
| Hold | no negative slack | routed worst hold +5.2 ps (SS corner only) | open (FF not yet timed) |
| Placed cells | about 80,000 | 82,495 synthesized, 108,023 placed after scan, tree and repair | measured |
| LANES | 4 to 8 | 4 (runs/trial_synthesis.rst) | closed |
| Throughput | 1,500 cycles a job (locked, 8 lanes); about 2,600 at 4 lanes | 2,150 cycles (bench workload) | pending: the locked goal is the 8-lane figure |
| Step turnaround | at most 20 cycles | 17 cycles (bench turnaround) | closed |
| Utilization at start | 62% | 62% of a 190.5 x 239.8 um core (63% placed, 68% routed) | closed |
| Outline | height 1.25 times the width | die 194.8 x 244.1 um (1.253) | closed |
| SLVT share | at most 25% of cells | 0% (scripts/check_vt_share.py) | closed |
| Clock insertion delay | at most 380 ps | 300 to 472 ps at SS (flow clock report) | open |
| Router DRC | none | 0 violations | closed |
| Static IR drop | at most 2.5% per rail | not measured | open |
| Idle power | at most 15% of full load | not measured | open |
| Scan | 8 chains, full scan | 8 chains stitched (7 on clk, 1 on hclk); no shift simulation yet | open |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30, 19 of 20 | pending: survivors listed |
| Equivalence | final netlist equal to the RTL | proved (make eqcheck) | closed |

## Status

Closed: the specification, interface and review table (doc/), the
bit-exact reference model and its 34 cases (model/, tests/cases/), the RTL
of all five units at full size, the top-level testbench with eleven runs
(tb/), constraints for both modes, and the flow through synthesis,
floorplan, scan, placement, clock tree, routing, an ECO round and GDS with a
check at each stage.

Open, each with its row in signoff/pending where a check measures it:
routed setup slack (ld_out_ready and ld_in_data across the 95 um from the
band center to the east and west pins, and the lanes' partial products);
clock insertion delay (the planned trunk and H-tree are not built yet, the
tree is the tool's own); the locked throughput goal, which is the 8-lane
figure; five mutants that no port-level test can see. Not yet run: the
whole sign-off (`make signoff`), the FF corner, IR drop, idle power,
four-state reset simulation, scan shift simulation, coverage, and the
hand-off views (LEF, Liberty).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's self-check, the bench on the RTL with its mutants, the
flow at full size through routing and GDS, the routed-layout, floorplan and
threshold checks (each also shown to fail on a bad input), the early
sign-off on the placed layout and the equivalence check of the final
netlist. It takes about 15 minutes. `make final` builds the layout alone,
and `make signoff` runs the whole sign-off.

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
