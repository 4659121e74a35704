# Hornpipe-MUS

Hornpipe-MUS is a massive-MIMO user scheduler for one subband of a 64T64R
baseband. It selects up to 16 of 64 candidate users by greedy incremental
Cholesky factorization of their Gram matrix and streams out the selected
users with their factor rows. It is hardened as one flat ASAP7 macro of
194.832 x 244.080 um with 18 SRAM macros, at 1.1 GHz and in a 1.2 GHz
grade on the same outline and pins. Four instances stand abutted in a row,
one per component carrier, and pass the Gram stream from west to east.

<img src="doc/placement.png" width="320" alt="Placement of the macro (run R12): eight Gram macros at the north and south edges, four lane tiles between them, and the stream band across the middle with the skid register at its centre">

Releases 1.3 (1.1 GHz) and 2.1 (1.2 GHz) carry release 1.1's function
with two load port fixes (runs/load_port_fixes.rst): the ECO 2 source laid
out afresh, release 1.3 with 104 spare cell modules for metal-only fixes
(doc/specification.rst section 10.4, doc/integration.rst section 12).
Release 1.3's flow takes the buffers ahead of the stream gates out of its
routed layout. Both were signed off by release runs from a clean clone of
commit 411d2c8 (S27 and S28, runs/release_1_3.rst): SIGNOFF PASS, with
every own check passing.

## Targets and measured results

The figures come from the release runs S27 (release 1.3, `make
signoff_spares`) and S28 (release 2.1, `make signoff_1g2`) at commit
411d2c8, runs/release_1_3.rst, and stand in runs/signoff.csv. Slacks are at
SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV and the
specification's uncertainty. The figures of releases 1.0 to 2.0 stand in
their run records.

| Target | Limit | Release 1.3, 1.1 GHz (S27) | Release 2.1, 1.2 GHz (S28) | Status |
|---|---|---|---|---|
| Core clock | 909 ps; 833 ps for the grade | setup +23.2 ps at sign-off, +13.3 ps in the flow | setup +0.0 ps at sign-off, -7.4 ps in the flow | met at sign-off; 2.1's flow listed |
| Hold | no negative slack | +8.4 ps at FF | +6.1 ps at FF | met |
| Placed cells | about 80,000 | 82,181 synthesized, with 2,704 spare cells | 80,069 synthesized | measured |
| Throughput | at most 2,600 cycles a job at 4 lanes | 2,150 cycles | 2,150 cycles | met |
| Step turnaround | at most 20 cycles | 17 cycles | 17 cycles | met |
| Outline | height 1.25 times the width, 47,555 um2 | 194.8 x 244.1 um, 47,554.6 um2 | the same | met |
| SLVT share | at most 25% of cells | 0% | 0% | met |
| Clock insertion delay | at most 380 ps | clk 368.6 ps, hclk 222.1 ps on sign-off's extraction | clk 368.8 ps, hclk 250.6 ps | met |
| Abutted stream path | fits one period | 401.5 ps of slack | 342.0 ps of slack | met |
| Router DRC, DRC, LVS | none | 0, pass, pass | 0, pass, pass | met |
| Static IR drop | at most 2.5% per rail | 1.30% VDD, 1.09% VSS | 2.16% VDD, 1.47% VSS | met |
| Idle power | at most 15% of full load | 10.2% (3.48 over 34.08 mW at TT) | 9.9% (3.78 over 38.29 mW) | met |
| Scan | 8 chains, full scan | 4,096 bits through every chain | the same | met |
| Reset | no control output unknown after reset | RTL and netlist pass | RTL and netlist pass | met |
| Coverage, mutants | 90% of lines and branches; goals of the limits | 100% lines, 99.8% branches; 27 of 30 and 19 of 20 mutants caught | the same | met |
| Equivalence | final netlist equal to the RTL | pass | pass | met |
| Liberty accuracy | within 5% or 10 ps of flat STA | pass at SS, TT and FF | pass at SS, TT and FF | met |
| Pin pairing, abstract | every west pin paired; one abstract for all | abstract and pin order equal to release 1.0's | the same | met |

## Releases

Every release was signed off by release runs from a clean clone of its
commit, with an empty HOME and `SIGNOFF_FLAGS=--release`. The chip team
takes views/release_1_3 for 1.1 GHz and views/release_2_1 for 1.2 GHz, with
doc/integration.rst at this commit, whose reset rules hold for both. A row
that holds a 1.1 GHz instance runs at 1.1 GHz.

| Release | Commit | What it is | Release runs | Verdict |
|---|---|---|---|---|
| 1.0 | 3865ba9 | first layout | S4 (runs/release_1_0.rst) | SIGNOFF PASS, every own check passed |
| 1.1 | 698a7bb | ECO 1: a FRAME_ERRORS read clears its counts | S10, S11 (runs/release_1_1.rst) | SIGNOFF PASS, every own check passed |
| 2.0 | 97b24c9 | 1.2 GHz grade of release 1.1's RTL | S16 to S18 (runs/release_2_0.rst) | SIGNOFF PASS, every own check passed |
| 1.2 | 2abff54 | release 1.1 with 104 spare cell modules | S20 to S22 (runs/release_1_2.rst) | SIGNOFF PASS for 1.0, 1.1 and 1.2, every own check passed |
| 1.3 | 411d2c8 | ECO 2: the load port fixes, laid out afresh at 1.1 GHz, with spare cells | S27 (runs/release_1_3.rst) | SIGNOFF PASS, every own check passed |
| 2.1 | 411d2c8 | ECO 2 laid out afresh at 1.2 GHz | S28 (runs/release_1_3.rst) | SIGNOFF PASS, every own check passed; flow's own slack -7.4 ps listed |

Release 1.0 and the current releases rebuild from this checkout. Releases
1.1, 1.2 and 2.0 rebuild at commit 2abff54, whose release runs gave their
final DEFs byte-equal to the released ones; their ECO and spare stage
scripts (flow/eco1.tcl, eco/eco1_netlist.tcl, flow/metal_eco_trial.tcl and
their sign-off configurations) stay in the tree but are not built by this
Makefile or CI. Release 1.0's flow rebuilt at 411d2c8 gives its released
final DEF byte for byte. A CI run of 7cbde32 from a clean clone with an
empty HOME passed in 15 minutes, and its layouts of releases 1.3 and 2.1
have the sums of the released final DEFs.

## Open items and weaknesses

tb/pending lists release 2.1's setup miss in the flow's own routed check
(-7.4 ps on ld_in_first into the skid, and -3.1 ps on the stream gates'
enables from ld_out_ready), which sign-off's extraction does not show. The
weaknesses that stand are listed in the run records: the SRAM views are
typical only, so timing through the SRAMs at SS and FF, power and IR drop
are estimates; three mutants survive in releases 1.3 and 2.1 (27 of 30
caught; run record "Releases 1.3 and 2.1"); the equivalence check folds
the clock tree's gate copies back into their gates; release 2.0's worst
clk sink is 1.0 ps inside 380 ps; the spare stage's router added one patch
to a clock net of release 1.3, and the channels in front of the macro pins
hold 54.5% cells after routing; release 2.1's static drop on VDD is 2.16%,
at three clock buffers that share one rail end; no ECO has yet used a
spare flip-flop or clock gate. The AHB port's rules after a core reset
need a much longer rst_n pulse than those of the stream ports (integration
notes, section 4), because the slave learns of a core reset only from the
core's ready flag. The run record "AHB port after a short core reset" gives
the cause and what would shorten the pulse.

## Building and testing

The test command, which CI runs, is:

    make ci

It applies ECO 1's and ECO 2's patches and the bench's core reset check
to a copy of the source (eco/), and
runs the model's self-check and the bench on that copy with coverage and
mutants, release 1.3's flow at full size through GDS with its own checks,
early sign-off and equivalence, release 1.3's spare stage with its layout
comparison, early sign-off, equivalence and checks, and the 1.2 GHz grade's
flow through GDS with its early sign-off, equivalence and routed check, in
three makes side by side.

`make signoff` builds release 1.0 and runs the sign-off and the own checks
on it; `make signoff_spares` does so for release 1.3 and `make signoff_1g2`
for release 2.1.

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
| eco/ | ECO 1's and ECO 2's patches, the bench's core reset check, ECO 1's netlist change, sums of released DEFs |
| runs/ | run table, run records and runs/signoff.csv |
