# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro of
194.832 x 244.080 um with 18 SRAM macros, at 1.1 GHz and in a 1.2 GHz
grade on the same outline and pins. Four instances stand abutted in a row,
one per component carrier, and pass the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro (run R12): eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle with the skid register at its centre">

The block is **signed off**. Release 1.2 is current at 1.1 GHz: release
1.1's routed layout with 104 spare cell modules for metal-only fixes
(doc/specification.rst section 10.4, runs/spare_cells.rst,
doc/integration.rst section 11). Release 2.0 is current at 1.2 GHz
(doc/specification.rst section 12, runs/grade_1g2.rst). The list of open
items is tb/pending, which is empty.

## Targets and measured results

The figures of release 1.2 come from its whole sign-off run S19 (`make
signoff_spares`, commit 60cabbb, runs/spare_cells.rst section 3) and those
of release 2.0 from run S12 (`make signoff_1g2`, commit 477f4b4,
runs/release_2_0.rst). Both are recorded in runs/signoff.csv. Slacks are
at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV and the
specification's uncertainty. The figures of releases 1.0 and 1.1 stand in
their run records.

| Target | Limit | Release 1.2, 1.1 GHz (S19) | Release 2.0, 1.2 GHz (S12) | Status |
|---|---|---|---|---|
| Core clock | 909 ps; 833 ps for the grade | setup +9.3 ps in func, +4.40 ns in shift | setup +7.5 ps in func, +4.48 ns in shift | met |
| Hold | no negative slack | +9.7 ps at FF | +8.3 ps at FF | met |
| Placed cells | about 80,000 | 82,010 synthesized, 101,271 placed with 2,704 spare cells | 80,210 synthesized, 96,709 placed | measured |
| Throughput | at most 2,600 cycles a job at 4 lanes | 2,150 cycles | 2,150 cycles | met |
| Step turnaround | at most 20 cycles | 17 cycles | 17 cycles | met |
| Outline | height 1.25 times the width, 47,555 um2 | 194.8 x 244.1 um, 47,554.6 um2 | the same | met |
| SLVT share | at most 25% of cells | 0% | 0% | met |
| Clock insertion delay | at most 380 ps | clk 366.8 ps, hclk 258.1 ps | clk 379.0 ps, hclk 239.9 ps | met |
| Abutted stream path | fits one period | 378.3 ps of slack | 357.3 ps of slack | met |
| Router DRC, DRC, LVS | none | 0, pass, pass | 0, pass, pass | met |
| Static IR drop | at most 2.5% per rail | 1.18% | 1.29% VDD, 1.31% VSS | met |
| Idle power | at most 15% of full load | 10.0% (3.50 over 34.92 mW at TT) | 10.7% (4.53 over 42.31 mW) | met |
| Scan | 8 chains, full scan | 4,096 bits through every chain; spare flops off the chains | 4,096 bits through every chain | met |
| Reset | no control output unknown after reset | RTL and netlist pass | RTL and netlist pass | met |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 99.8%; 28 of 30 and 19 of 20 | the same | met |
| Equivalence | final netlist equal to the RTL | equiv, rtl and `make spares_equivalence` pass | equiv, rtl and `make grade_equivalence` pass | met |
| Liberty accuracy | within 5% or 10 ps of flat STA | within 7.1 ps | within 6.1 ps | met |
| Pin pairing, abstract | every west pin paired; one abstract for all | abstract and pin order equal to release 1.0's | the same | met |

## Releases

Each release was signed off by release runs from a clean clone of its
commit, with an empty HOME and `SIGNOFF_FLAGS=--release`. The chip team
takes views/release_1_2 for 1.1 GHz and views/release_2_0 for 1.2 GHz, with
doc/integration.rst. A row that holds a 1.1 GHz instance runs at 1.1 GHz.

| Release | Commit | What it is | Release runs | Verdict |
|---|---|---|---|---|
| 1.0 | 3865ba9 | first layout | S4 (runs/release_1_0.rst) | SIGNOFF PASS, every own check passed |
| 1.1 | 698a7bb | ECO 1: a FRAME_ERRORS read clears its counts | S10, S11 (runs/release_1_1.rst) | SIGNOFF PASS, every own check passed |
| 2.0 | 97b24c9 | 1.2 GHz grade of release 1.1's RTL | S16 to S18 (runs/release_2_0.rst) | SIGNOFF PASS, every own check passed |
| 1.2 | 2abff54 | release 1.1 with 104 spare cell modules | S20 to S22 (runs/release_1_2.rst) | SIGNOFF PASS for 1.0, 1.1 and 1.2, every own check passed |

Every release still rebuilds from this checkout: in the release runs of
1.2, the final DEFs of releases 1.0, 1.1, 1.2 and 2.0 rebuilt byte-equal
to the released ones. A CI run of 2abff54 from a clean clone with an empty
HOME passed in 25 minutes beside those runs.

## Open items and weaknesses

Nothing is open in tb/pending. The weaknesses that stand are listed in the
run records: the SRAM views are typical only, so timing through the SRAMs
at SS and FF, power and IR drop are estimates; two mutants survive
(tb/README.rst); the equivalence check folds the clock tree's gate copies
back into their gates; release 2.0's worst clk sink is 1.0 ps inside
380 ps; release 1.1's ECO moved many Liberty arcs of the stream ports
(runs/release_1_1.rst section 3.1); no ECO has yet used a spare flip-flop
or clock gate.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's self-check, the bench on the RTL with coverage and
mutants, release 1.0's flow at full size through GDS with its own checks,
early sign-off and equivalence, ECO 1's patched bench, netlist change,
layout, early sign-off and equivalence, release 1.2's spare stage with its
layout comparison, early sign-off, equivalence and checks, and the 1.2 GHz
grade's flow through GDS with its checks, in three makes side by side.

`make signoff`, `make signoff_eco1`, `make signoff_spares` and `make
signoff_1g2` build releases 1.0, 1.1, 1.2 and 2.0 and run the sign-off and
the own checks on each. `make metal_eco_trial` runs the metal-only trial on
release 1.2 in a scratch build.

The project needs the installed `signoff` command, which is its sign-off,
and the four tools named in tools/README.rst. The flow reads the ASAP7
kit's files from the flow's install, which FLOW_HOME must name. Build
results go to build/, which starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes, pictures |
| model/, tests/cases/ | reference model, generated cases and hand-written bad inputs |
| rtl/, macros/, tb/ | RTL, SRAM models, testbench and tb/pending |
| constraints/, flow/ | SDC by mode; one script per layout stage, ECO and spare stages, settings |
| scripts/ | own checks, comparisons, view writers, GDS merge and pictures |
| tools/ | tool names, command lines and synthesis script |
| signoff/ | sign-off configurations and locked limits |
| views/ | released views, one folder a release |
| eco/ | ECO 1's patch and netlist change, sums of released DEFs |
| runs/ | run table, run records and runs/signoff.csv |
