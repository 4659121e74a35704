# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro at
1.1 GHz with 18 SRAM macros, with a 1.2 GHz speed grade on the same
outline and pins, and four instances stand abutted in a row, one per
component carrier, passing the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro (run R12): eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle with the skid register at its centre">

The RTL is frozen at commit 5a460b0 (runs/rtl_freeze.rst), with a die of
194.832 x 244.080 um. The block is **signed off**. Release 1.0 (commit
3865ba9) passed its release run S4, and release 1.1 (commit 698a7bb),
which is current at 1.1 GHz, passed its release run S11. Release 1.1 is
release 1.0's routed layout changed by ECO 1, in which a read of
FRAME_ERRORS clears the counts it returns (runs/release_1_1.rst,
doc/integration.rst section 9). Release 2.0 is the 1.2 GHz grade: release
1.1's RTL laid out afresh at 0.833 ns on release 1.0's die, pins and
abstract (doc/specification.rst section 12, runs/grade_1g2.rst,
doc/integration.rst section 10). Its whole sign-off run S12 ended SIGNOFF
PASS with every own check passing, and its release runs S16 to S18
(runs/release_2_0.rst) ended SIGNOFF PASS for all three releases with every
own check passing. Release 2.0 (commit 97b24c9) is current at 1.2 GHz.
Release 1.0 still rebuilds from this checkout with
`make final views`, to a final DEF byte-equal to the released one, and
`make signoff` signs it off; `make signoff_eco1` builds and signs off
release 1.1 on it, and `make signoff_1g2` builds and signs off release
2.0. The list of open items is tb/pending, which is empty.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 3865ba9 | S4, `make signoff SIGNOFF_FLAGS=--release` from a clean clone (runs/release_1_0.rst) | SIGNOFF PASS, 30 checks, every own check passed |
| 1.1 | 698a7bb | S10 (`make signoff`) and S11 (`make signoff_eco1`), each with `SIGNOFF_FLAGS=--release`, one after the other from a clean clone (runs/release_1_1.rst) | S10: SIGNOFF PASS, 30 checks; S11: SIGNOFF PASS, 31 checks; every own check passed in both |
| 2.0 (1.2 GHz) | 97b24c9 | S16 (`make signoff`), S17 (`make signoff_eco1`) and S18 (`make signoff_1g2`), each with `SIGNOFF_FLAGS=--release`, one after the other from a clean clone (runs/release_2_0.rst); an earlier set, S13 to S15, ended before S15's last five own checks had finished | S16: SIGNOFF PASS, 30 checks; S17: SIGNOFF PASS, 31 checks; S18: SIGNOFF PASS, 30 checks; every own check passed in all three, and each layout rebuilt byte-equal |

The chip team takes views/release_1_1 for 1.1 GHz (or views/release_1_0)
and views/release_2_0 for 1.2 GHz, with doc/integration.rst, from the
release commit; `make final views`, `make eco1_views` and `make
grade_views` rebuild the GDS, netlist, SPEF and SDC of each. A row that
holds a 1.1 GHz instance runs at 1.1 GHz, since the stream is timed from
instance to instance on one clk.

## Targets and measured results

Release 1.0's figures come from the whole sign-off run S3 (commit 34f086b,
runs/closure.rst, runs/signoff.csv), which the release run S4 repeated on
the same layout, and from run R12, the same layout in the integration
build (runs/skid_square.rst), with LANES = 4. Release 1.1's come from the
whole sign-off run S5 of the ECO (commit a3928d2, `signoff run
signoff/hornpipe_mus_eco1.toml --record`) and from the release run S11,
which repeated S5's figures and ran the own checks on the ECO's layout
(runs/release_1_1.rst). Release 2.0's come from its whole sign-off run
S12 (`make signoff_1g2 SIGNOFF_FLAGS=--record`, commit 477f4b4 with the
Makefile's grade_final target taken out, which does not touch the layout)
and the own checks that it ran on the grade's layout. Slacks are at the SS
corner (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV and the
specification's uncertainty.

| Target | Limit | Release 1.0 (S3 and R12) | Release 1.1 (S5 and S11) | Release 2.0, 1.2 GHz (S12) | Status |
|---|---|---|---|---|---|
| Core clock | 1.1 GHz (909 ps) | S3: setup +16.3 ps at SS in func, +4.41 ns in shift | S5: setup +9.9 ps at SS in func, +4.40 ns in shift | 1.2 GHz (833 ps): S12 setup +7.5 ps at SS in func, +4.48 ns in shift | met |
| Hold | no negative slack | S3: +13.0 ps at FF in both modes | S5: +9.7 ps at FF in both modes | S12: +8.3 ps at FF in both modes | met |
| Placed cells | about 80,000 | 82,477 synthesized, 98,383 placed after scan, tree and repair | 82,010 synthesized (patched RTL), 98,567 placed | 80,210 synthesized (patched RTL at high effort), 96,709 placed | measured |
| LANES | 4 to 8 | 4 (runs/trial_synthesis.rst) | 4 | 4 | closed |
| Throughput | at most 2,600 cycles a job at 4 lanes | S3: 2,150 cycles (bench workload) | S5: 2,150 cycles | S12: 2,150 cycles, 1.79 us a job at 0.833 ns | met |
| Step turnaround | at most 20 cycles | S3: 17 cycles (bench turnaround) | S5: 17 cycles | S12: 17 cycles | met |
| Utilization at start | 62% | 62.04% of a 190.5 x 239.8 um core | as release 1.0 (same floorplan) | as release 1.0 (same core) | met |
| Outline | height 1.25 times the width, 47,555 um2 | die 194.8 x 244.1 um (1.253), 47,554.6 um2 | as release 1.0 (frozen) | as release 1.0 (S12: 47,554.6 um2) | met |
| SLVT share | at most 25% of cells | S3: 0 of 98,383 (scripts/check_vt_share.py) | S11: 0 of 98,567 | S12: 0 of 96,709 (LVT 34.1%) | met |
| Clock insertion delay | at most 380 ps | S3: clk worst 366.5 ps at SS on the sign-off extraction, hclk 258.0 ps (scripts/check_clock_latency.tcl) | S11: clk worst 366.8 ps at SS on the sign-off extraction, hclk 258.1 ps | S12: clk worst 379.0 ps at SS on the sign-off extraction, 375.4 ps on the flow's; hclk 239.9 ps | met |
| Clock slew | at most 60 ps at TT | S3: 46.3 ps, 0 of 20,200 pins over | S5: clocks pass | S12: 42.2 ps, 0 of 20,200 pins over | met |
| Port register skew | 5% of the period | S3: 29.5 ps at SS (limit 45.5 ps) | S5: clocks pass | S12: 15.2 ps at SS (limit 41.7 ps) | met |
| Abutted stream path | fits one period | S3: 383.2 ps of slack with both halves summed (scripts/check_abutted_path.tcl) | S11: 378.3 ps of slack | S12: 357.3 ps of slack at 833 ps | met |
| Router DRC, DRC, LVS | none | S3: 0 router violations, drc and lvs pass | S5: 0 router violations, drc and lvs pass | S12: 0 router violations, drc and lvs pass | met |
| Static IR drop | at most 2.5% per rail | S3: 1.18% VDD, 1.09% VSS | S5: 1.18% VDD | S12: 1.29% VDD, 1.31% VSS with the scaled macro powers | met |
| Idle power | at most 15% of full load | S3: 10.0%, 3.50 mW idle over 34.86 mW, standard cells at TT (scripts/check_idle_power.tcl) | S11: 10.0%, 3.50 mW idle over 34.92 mW on the ECO layout | S12: 10.7%, 4.53 mW idle over 42.31 mW at 0.833 ns | met |
| Scan | 8 chains, full scan | 8 chains (7 of clk, 1 of hclk); 4,096 bits through every chain of the final netlist | S11: 4,096 bits through every chain of the ECO netlist | S12: 4,096 bits through every chain of the grade's netlist | met |
| Reset | no control output unknown after reset | S3: RTL and final netlist pass after a power-up reset, each reset alone and both | S11: patched RTL and ECO netlist pass | S12: patched RTL and the grade's netlist pass | met |
| Coverage | 90% of lines and branches | S3: 100% of lines, 99.8% of branches | S5: 100% of lines, 99.8% of branches | S12: 100% of lines, 99.8% of branches (bench at 0.833 ns) | met |
| Mutants | 26 of 30 and 14 of 20 | S3: 28 of 30, 19 of 20 | S5: 28 of 30, 19 of 20 | S12: 28 of 30, 19 of 20 | met |
| Equivalence | final netlist equal to the RTL | S3: equiv and rtl pass; make equivalence proves it with the clock gate copies folded | S5: equiv with the patched synthesis and rtl pass; make eco1_equivalence proves the ECO netlist | S12: equiv and rtl pass; make grade_equivalence proves the grade's netlist | met |
| Liberty accuracy | each arc within 5% or 10 ps of flat STA | S3: within 7.1 ps at SS, TT and FF over 5 to 200 ps and 1 to 60 fF (scripts/check_liberty.tcl) | S11: within 7.1 ps at SS, TT and FF | S12: within 6.1 ps at SS, TT and FF | met |
| Pin pairing | every west pin paired on the east | 261 pairs on the database and on the abstract (check_floorplan, check_abstract) | S11: abstract and pin order equal to release 1.0's (make eco1_views_match) | S12: abstract and pin order equal to release 1.0's (make grade_views_match) | met |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, pin order | views/ committed and held equal to the rebuilt ones (S3 rebuilt) | views/release_1_1 (S5 and S11 rebuilt) | views/release_2_0 (S12 rebuilt) | met |

## Status

Closed: the specification, interface, review table and integration notes
(doc/), the bit-exact reference model and its cases (model/,
tests/cases/), the RTL of all five units at full size and its freeze, the
top-level testbench (tb/), constraints for both modes, the flow through
synthesis, floorplan, scan, placement, the planned trunk and H-tree,
routing, an ECO round, GDS and the hand-off views, and the project's own
checks (floorplan and pin pairing, abstract and its placement grid, routed
layout, threshold share, clock latency, abutted path, scan shift, reset on
the RTL and the netlist, idle power, Liberty accuracy), each seen to fail
on a bad input. Release 1.1's ECO is closed with its patch, netlist
change, layout, views and sign-off configuration. The 1.2 GHz grade is
closed with its section of the specification and its review, its flow
settings (flow/grade_1g2.tcl), five trials, its layout, views, sign-off
configuration and whole sign-off run S12. The macro is one flat
level, so flat timing across a hierarchy does not apply to it. Nothing is
open in tb/pending.

Weaknesses that stand: two mutants survive, one that changes no reachable
behaviour of the load port's gate enable and one that shows only on an
internal gated clock, which the bench may not reach (tb/README.rst); the
equivalence check of the project proves the netlist with the clock tree
stage's gate copies folded back into their gates; the SRAM views are
typical only, so timing through the SRAMs at SS and FF, power and IR drop
are estimates; the four-state reset check on the netlist starts the reset
handshake's registers from their proven settled state, which a bounded
proof gives; the drc deck reads 100 of 500 windows. Release 1.0's own
final hold is 9.85 ps, 0.15 ps under the flow's repair margin, because the
trim of hold buffers keeps no guard for the reroute (runs/hold_margin.rst);
the flow of release 1.0 is kept as it is, and ECO 1 pads that endpoint. In
release 1.1 the ECO's reroute moved 569 Liberty tables at SS by more than
1 ps, most of them on the stream ports (runs/release_1_1.rst), and a
write's clearing-cycle event cannot be told from the ports, so the bench
does not check that it is kept (tb/README.rst of the patched bench). In
release 2.0 the worst clk sink lies 1.0 ps inside the 380 ps limit on the
sign-off extraction (379.0 ps), and the ready enable of the stream gates
has the worst setup slack, 7.5 ps, since the buffer ahead of those gates
is left out to keep that limit (runs/grade_1g2.rst); SLVT is not used,
because any SLVT cell would change the abstract.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's self-check, the bench on the RTL with its coverage and
mutants, the flow at full size through routing and GDS, the hand-off views,
the project's own checks on the layout and the netlists (each also shown to
fail on a bad input), the early sign-off on the placed layout and the
equivalence check of the final netlist, and for ECO 1 the patched model
and bench, the derivation of the netlist change, the ECO layout, its
early sign-off and its equivalence with the patched RTL. Beside these, in
a second make of its own, it builds the 1.2 GHz grade's layout through
routing and GDS and runs its routed-layout check, early sign-off and
equivalence. Three makes run side by side: the grade's, ECO 1's (its
model, bench and synthesis at once, its netlist change, layout and checks
once release 1.0 is routed) and release 1.0's. A CI run from a clean clone
of commit a07d28f with an empty HOME, run alone, passed in 15 minutes, and
runs of b5586d4 and b9f588f passed in 19 minutes each beside the release
runs S16 to S18. With the ECO's half after release 1.0's checks, CI had
taken 31 minutes (commit fcd32c2).
`make final` builds the layout alone, `make views` the hand-off views, and
`make signoff` rebuilds everything, runs the whole sign-off with
`--record` and then the own checks (53 minutes in run S3). `make eco1`
builds release 1.1's layout on release 1.0's, `make eco1_views` its views,
and `make signoff_eco1` runs the ECO's sign-off and own checks. `make
grade` builds release 2.0's layout, `make grade_views` its views, and `make
signoff_1g2` its sign-off and own checks (44 minutes in run S12).

The project needs the installed `signoff` command, which is its sign-off,
and the four tools named in tools/README.rst with their versions. The
flow reads the ASAP7 kit's files from the flow's install, which the
environment variable FLOW_HOME must name. Build results go to build/,
which starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes, layout pictures |
| model/ | reference model, case generator and self-check |
| rtl/ | RTL, one module per file |
| macros/ | behavioural models of the SRAM macros |
| tb/ | top-level testbench (locked) and the list of open items, tb/pending |
| tests/cases/ | generated job cases and hand-written bad inputs |
| constraints/ | SDC for the func and shift modes |
| flow/ | one script per layout stage, the hand-off views, the flow settings and the 1.2 GHz grade's settings |
| scripts/ | own checks, gate copy folding, abstract and pin order writers, GDS merge and pictures |
| tools/ | tool names, command lines, synthesis script |
| signoff/ | sign-off configurations and locked limits of releases 1.0, 1.1 and 2.0 |
| views/ | released Liberty models, abstract and pin order, one folder a release, written by `make release_views`, `make eco1_release_views` and `make grade_release_views` |
| eco/ | ECO 1: the patch of RTL, bench and model, the generated netlist change, and the sum of release 1.0's final DEF |
| runs/ | run table, run records and the sign-off record |
