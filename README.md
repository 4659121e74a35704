# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro at
1.1 GHz with 18 SRAM macros, and four instances stand abutted in a row, one
per component carrier, passing the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro (run R12): eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle with the skid register at its centre">

The RTL is frozen at commit 5a460b0 (runs/rtl_freeze.rst), with a die of
194.832 x 244.080 um. The block is **signed off**. Release 1.0 (commit
3865ba9) passed its release run S4, and release 1.1 (commit 698a7bb),
which is current, passed its release run S11. Release 1.1 is release
1.0's routed layout changed by ECO 1, in which a read of FRAME_ERRORS
clears the counts it returns (runs/release_1_1.rst, doc/integration.rst
section 9). Release 1.0 still rebuilds from this checkout with `make final
views`, to a final DEF byte-equal to the released one, and `make signoff`
signs it off; `make signoff_eco1` builds and signs off release 1.1 on it.
signoff/pending is empty.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 3865ba9 | S4, `make signoff SIGNOFF_FLAGS=--release` from a clean clone (runs/release_1_0.rst) | SIGNOFF PASS, 30 checks, every own check passed |
| 1.1 | 698a7bb | S10 (`make signoff`) and S11 (`make signoff_eco1`), each with `SIGNOFF_FLAGS=--release`, one after the other from a clean clone (runs/release_1_1.rst) | S10: SIGNOFF PASS, 30 checks; S11: SIGNOFF PASS, 31 checks; every own check passed in both |

The chip team takes views/release_1_1 (or views/release_1_0) and
doc/integration.rst from the release commit; `make final views` and `make
eco1_views` rebuild the GDS, netlist, SPEF and SDC of each.

## Targets and measured results

Release 1.0's figures come from the whole sign-off run S3 (commit 34f086b,
runs/closure.rst, runs/signoff.csv), which the release run S4 repeated on
the same layout, and from run R12, the same layout in the integration
build (runs/skid_square.rst), with LANES = 4. Release 1.1's come from the
whole sign-off run S5 of the ECO (commit a3928d2, `signoff run
signoff/hornpipe_mus_eco1.toml --record`) and from the release run S11,
which repeated S5's figures and ran the own checks on the ECO's layout
(runs/release_1_1.rst). Slacks are at
the SS corner (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV and
the specification's uncertainty.

| Target | Limit | Release 1.0 (S3 and R12) | Release 1.1 (S5 and S11) | Status |
|---|---|---|---|---|
| Core clock | 1.1 GHz (909 ps) | S3: setup +16.3 ps at SS in func, +4.41 ns in shift | S5: setup +9.9 ps at SS in func, +4.40 ns in shift | met |
| Hold | no negative slack | S3: +13.0 ps at FF in both modes | S5: +9.7 ps at FF in both modes | met |
| Placed cells | about 80,000 | 82,477 synthesized, 98,383 placed after scan, tree and repair | 82,010 synthesized (patched RTL), 98,567 placed | measured |
| LANES | 4 to 8 | 4 (runs/trial_synthesis.rst) | 4 | closed |
| Throughput | at most 2,600 cycles a job at 4 lanes | S3: 2,150 cycles (bench workload) | S5: 2,150 cycles | met |
| Step turnaround | at most 20 cycles | S3: 17 cycles (bench turnaround) | S5: 17 cycles | met |
| Utilization at start | 62% | 62.04% of a 190.5 x 239.8 um core | as release 1.0 (same floorplan) | met |
| Outline | height 1.25 times the width, 47,555 um2 | die 194.8 x 244.1 um (1.253), 47,554.6 um2 | as release 1.0 (frozen) | met |
| SLVT share | at most 25% of cells | S3: 0 of 98,383 (scripts/check_vt_share.py) | S11: 0 of 98,567 | met |
| Clock insertion delay | at most 380 ps | S3: clk worst 366.5 ps at SS on the sign-off extraction, hclk 258.0 ps (scripts/check_clock_latency.tcl) | S11: clk worst 366.8 ps at SS on the sign-off extraction, hclk 258.1 ps | met |
| Clock slew | at most 60 ps at TT | S3: 46.3 ps, 0 of 20,200 pins over | S5: clocks pass | met |
| Port register skew | 5% of the period | S3: 29.5 ps at SS (limit 45.5 ps) | S5: clocks pass | met |
| Abutted stream path | fits one period | S3: 383.2 ps of slack with both halves summed (scripts/check_abutted_path.tcl) | S11: 378.3 ps of slack | met |
| Router DRC, DRC, LVS | none | S3: 0 router violations, drc and lvs pass | S5: 0 router violations, drc and lvs pass | met |
| Static IR drop | at most 2.5% per rail | S3: 1.18% VDD, 1.09% VSS | S5: 1.18% VDD | met |
| Idle power | at most 15% of full load | S3: 10.0%, 3.50 mW idle over 34.86 mW, standard cells at TT (scripts/check_idle_power.tcl) | S11: 10.0%, 3.50 mW idle over 34.92 mW on the ECO layout | met |
| Scan | 8 chains, full scan | 8 chains (7 of clk, 1 of hclk); 4,096 bits through every chain of the final netlist | S11: 4,096 bits through every chain of the ECO netlist | met |
| Reset | no control output unknown after reset | S3: RTL and final netlist pass after a power-up reset, each reset alone and both | S11: patched RTL and ECO netlist pass | met |
| Coverage | 90% of lines and branches | S3: 100% of lines, 99.8% of branches | S5: 100% of lines, 99.8% of branches | met |
| Mutants | 26 of 30 and 14 of 20 | S3: 28 of 30, 19 of 20 | S5: 28 of 30, 19 of 20 | met |
| Equivalence | final netlist equal to the RTL | S3: equiv and rtl pass; make equivalence proves it with the clock gate copies folded | S5: equiv with the patched synthesis and rtl pass; make eco1_equivalence proves the ECO netlist | met |
| Liberty accuracy | each arc within 5% or 10 ps of flat STA | S3: within 7.1 ps at SS, TT and FF over 5 to 200 ps and 1 to 60 fF (scripts/check_liberty.tcl) | S11: within 7.1 ps at SS, TT and FF | met |
| Pin pairing | every west pin paired on the east | 261 pairs on the database and on the abstract (check_floorplan, check_abstract) | S11: abstract and pin order equal to release 1.0's (make eco1_views_match) | met |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, pin order | views/ committed and held equal to the rebuilt ones (S3 rebuilt) | views/release_1_1 (S5 and S11 rebuilt) | met |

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
change, layout, views and sign-off configuration. The macro is one flat
level, so flat timing across a hierarchy does not apply to it. Nothing is
open in signoff/pending.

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
does not check that it is kept (tb/README.rst of the patched bench).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's self-check, the bench on the RTL with its coverage and
mutants, the flow at full size through routing and GDS, the hand-off views,
the project's own checks on the layout and the netlists (each also shown to
fail on a bad input), the early sign-off on the placed layout and the
equivalence check of the final netlist, and for ECO 1 the patched model
and bench, the derivation of the netlist change, the ECO layout, its
early sign-off and its equivalence with the patched RTL. It took 24 minutes
from a clean clone of commit fdfc890 with an empty HOME, run alone.
`make final` builds the layout alone, `make views` the hand-off views, and
`make signoff` rebuilds everything, runs the whole sign-off with
`--record` and then the own checks (53 minutes in run S3). `make eco1`
builds release 1.1's layout on release 1.0's, `make eco1_views` its views,
and `make signoff_eco1` runs the ECO's sign-off and own checks.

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
| views/ | released Liberty models, abstract and pin order, one folder a release, written by `make release_views` and `make eco1_release_views` |
| eco/ | ECO 1: the patch of RTL, bench and model, the generated netlist change, and the sum of release 1.0's final DEF |
| runs/ | run table, run records and the sign-off record |
