# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro at
1.1 GHz with 18 SRAM macros, and four instances stand abutted in a row, one
per component carrier, passing the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro (run R11): eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle">

The RTL is frozen at commit 5a460b0 (runs/rtl_freeze.rst), with a die of
194.832 x 244.080 um. The block is **not signed off**: the whole sign-off
run S2 (commit cecfd12) ends SIGNOFF OPEN, and its one open item was the
throughput goal, then locked at the 8-lane figure. The limits now hold the
4-lane figure, which the bench meets; no whole run has been made since.

## Targets and measured results

Figures come from run R11 (the flow inputs of commit 688dafb, LANES = 4)
and from the whole sign-off run S2, which rebuilt the same layout from a
clean clone of commit cecfd12 (runs/signoff_2.rst, runs/signoff.csv).
Slacks are at the SS corner (0.63 V, 100 C) for setup and at FF for hold,
with 5% OCV and the specification's uncertainty. The records are in runs/.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock | 1.1 GHz (909 ps) | S2: setup +14.0 ps at SS in func, +4.48 ns in shift (flow: +15.7 ps, TNS 0) | met |
| Hold | no negative slack | S2: +13.4 ps at FF in both modes | met |
| Placed cells | about 80,000 | 82,495 synthesized, 98,906 placed after scan, tree and repair (R11) | measured |
| LANES | 4 to 8 | 4 (runs/trial_synthesis.rst) | closed |
| Throughput | at most 2,600 cycles a job at 4 lanes | 2,150 cycles (bench workload) | met |
| Step turnaround | at most 20 cycles | 17 cycles (bench turnaround) | closed |
| Utilization at start | 62% | 62% of a 190.5 x 239.8 um core | closed |
| Outline | height 1.25 times the width | die 194.8 x 244.1 um (1.253) | closed |
| SLVT share | at most 25% of cells | 0% (scripts/check_vt_share.py, R11) | closed |
| Clock insertion delay | at most 380 ps | R11: clk 319.1 to 374.1 ps, hclk 205 to 227 ps at SS (scripts/check_clock_latency.tcl) | closed |
| Clock slew | at most 60 ps at TT (sign-off) | S2: 41.6 ps at TT, 0 of 20,200 pins over | closed |
| Abutted stream path | fits one period | R11: 393.4 ps of slack with both halves summed (scripts/check_abutted_path.tcl) | closed |
| Router DRC, DRC, LVS | none | R11: 0 router violations; S2: drc and lvs pass | closed |
| Static IR drop | at most 2.5% per rail | S2: 1.99% VDD, 1.36% VSS | closed |
| Idle power | at most 15% of full load | R11: 10.9%, 3.87 mW idle over 35.58 mW in the workload's steady state, standard cells at TT (scripts/check_idle_power.tcl) | closed |
| Scan | 8 chains, full scan | 8 chains stitched; 4,096 bits through every chain in the scan shift simulation | closed |
| Reset | no control output unknown after reset | four-state reset check passes on the RTL after a power-up reset, then for each reset alone and both; `make reset_xcheck_netlist` runs it on the final netlist | closed |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | closed |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | closed |
| Equivalence | final netlist equal to the RTL | proved with the clock gate copies folded into their gates (make equivalence); S2 equiv and rtl pass | closed |
| Liberty accuracy | each arc within 5% or 10 ps of flat STA | R12: within 7.1 ps at SS, TT and FF, over 5 to 200 ps at the inputs and 1 to 60 fF at the outputs (scripts/check_liberty.tcl) | closed |
| Pin pairing | every west pin paired on the east | 261 pairs at the same offset and layer (scripts/check_floorplan.tcl) | closed |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, pin order | built by `make final views` (doc/integration.rst) | closed |

## Status

Closed: the specification, interface, review table and integration notes
(doc/), the bit-exact reference model and its 34 cases (model/,
tests/cases/), the RTL of all five units at full size and its freeze, the
top-level testbench with eleven runs (tb/), constraints for both modes, the
flow through synthesis, floorplan, scan, placement, the planned trunk and
H-tree, routing, an ECO round, GDS and the hand-off views, and the
project's own checks (floorplan and pin pairing, abstract, routed layout,
threshold share, clock latency, abutted path, scan shift, reset, idle
power, Liberty accuracy), each seen to fail on a bad input. The macro is
one flat level, so flat timing across a hierarchy does not apply to it.

Open: no whole sign-off run has been made against the present limits,
which hold the 4-lane throughput goal (at most 2,600 cycles, 2,150
measured) and the outline as a goal (die area at most 47,555 um2, 47,554.6
drawn). signoff/pending is empty.

Weaknesses that stand: the equivalence check proves the netlist with the
clock tree stage's gate copies folded back into their gates, since the
checker pairs no register behind a copy; the SRAM views are typical only,
so timing through the SRAMs at SS and FF, power and IR drop are estimates;
the four-state reset check on the netlist starts the reset handshake's
registers from their proven settled state, since a four-state simulation
cannot follow the handshake's round trips (tb/README.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's self-check, the bench on the RTL with its coverage and
mutants, the flow at full size through routing and GDS, the hand-off views,
the project's own checks on the layout and the netlists (each also shown to
fail on a bad input), the early sign-off on the placed layout and the
equivalence check of the final netlist. It takes about 18 minutes.
`make final` builds the layout alone, `make views` the hand-off views, and
`make signoff` rebuilds everything, runs the whole sign-off with
`--record` and then the own checks (57 minutes in run S2).

The project needs the installed `signoff` command, which is its sign-off,
and the four tools named in tools/README.rst with their versions. Build
results go to build/, which starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes, layout pictures |
| model/ | reference model, case generator and self-check |
| rtl/ | RTL, one module per file |
| macros/ | behavioural models of the SRAM macros |
| tb/ | top-level testbench |
| tests/cases/ | generated job cases and hand-written bad inputs |
| constraints/ | SDC for the func and shift modes |
| flow/ | one script per layout stage, the hand-off views and the flow settings |
| scripts/ | own checks, gate copy folding, abstract and pin order writers, GDS merge and pictures |
| tools/ | tool names, command lines, synthesis script |
| signoff/ | sign-off configuration, locked limits, pending list |
| views/ | released Liberty models, abstract and pin order, written by `make release_views` |
| runs/ | run table, run records and the sign-off record |
