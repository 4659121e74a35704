.. ===========================================================================
.. trial_synthesis.rst - trial synthesis and the choice of LANES
.. ===========================================================================

=====================================
Trial synthesis and the lane count
=====================================

Runs R1 to R5 counted cells for each unit at both lane counts and decided
LANES. Synthesis ran at the SS corner with registers kept, before scan.

1 Cells by unit
===============

The cells and areas of the units are given in the table below (R1 at
8 lanes with the RTL of commit a9ccbc0 and LANES set to 8, R3 at 4 lanes).
A Gram bank's area includes its SRAM macro.

=================== ============ ============= ============ =============
Unit                Cells (8)    Area (8)      Cells (4)    Area (4)
=================== ============ ============= ============ =============
compute core        85,177       14,583        48,685       9,313
load port           23,044       3,608         23,124       3,624
sequencer           3,062        1,272         3,056        1,272
Gram banks (8)      6,672        12,095        6,674        12,095
top level           574          44            601          40
Total               118,529      31,601        82,140       26,345
Registers           26,348                     20,200
=================== ============ ============= ============ =============

Each lane is about 9,970 cells at 8 lanes. The load port's four-word write
queues alone hold 4,352 flip-flops.

2 Decision
==========

At 8 lanes the block has 118,529 synthesized cells before scan, repair and
the clock tree, well above the planned 80,000 placed cells and above the
size that one sign-off level fits on this machine (about 110,000). At
4 lanes it has 82,140, which is nearest 80,000. LANES is therefore 4
(commit a9ccbc0).

The locked throughput goal of 1,500 cycles a job is the 8-lane figure. The
requirements give about 2,600 cycles at 4 lanes, and the compute core takes
2,126 cycles from job start to job end for a 16-user job at 4 lanes. The
goal on bench_selection_cycles therefore stands in signoff/pending with
the measured figure.

3 Placement
===========

R2 placed the 8-lane netlist on the planned floorplan with a placement
region for each lane tile. Before any repair, with ideal clocks, the worst
setup slack was -184.2 ps (TNS -3,477 ps) on paths from a lane's step
counter to the vector SRAM's read address, and from the lane's squares in
the post-processing.

R4 is the 4-lane netlist on the same floorplan script. Each lane's region
was split between the north and south rows, and global placement stopped
with GPL-0301 (a region over 100%). The floorplan is being rearranged so
that each lane stands between its two Gram macros.

R5 placed the 4-lane netlist without lane regions, in a scratch copy of the
flow, to see the paths. Before any repair the worst setup slack was
-65.1 ps (TNS -555.6 ps), all on one gain pipeline's weight multiply
(from the log value register to the partial product registers). Worst hold
was -8.5 ps, and utilization 63% after placement.
