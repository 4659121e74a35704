.. ===========================================================================
.. planned_clock_tree.rst - planned trunk, H-tree and vector RAM grid (R11)
.. ===========================================================================

=============================================
Planned trunk, H-tree and vector RAM grid
=============================================

Run R11 took the flow inputs of commit 688dafb (with the grid change of
commit e90a51b) to GDS. It builds the clock structure of the specification
(a planned trunk and H-tree with the head clock gates copied at their taps)
and widens the supply path of the vector RAMs. Before it, run R10 left four
misses: the clock reached the skid registers at up to 391.5 ps against
380 ps, 40 clock pins behind the stream gates were over the slew limit,
two stream endpoints missed setup by 7.3 ps, and IR drop was 2.70% on VDD
and 2.51% on VSS.

1 Clock tree
============

The first builds gave the tree builder only the tap nets and the gated
nets, one by one. Each net then got its own root and leaf buffers, and
nothing balanced one net against another. The latencies below are the
builder's estimates after the clock tree stage, at SS.

============================================== ============ ===========
Build                                          clk latency  Flow WNS
============================================== ============ ===========
Trees on the tap and gated nets alone          244 to 648   -187.1
Head gates copied at the taps, same trees      214 to 484   -46.5
Gates with at most 16 close loads left bare    195 to 524   -52.9
Whole clock built, planned buffers kept        364 to 412   -0.7
============================================== ============ ===========

In the kept build the tree builder builds the whole clock from its pin,
keeps the planned buffers (set don't-touch) and balances the trees below
the taps, through the head gates' copies, to its skew target of 30 ps. It
also put a root buffer between the clk pin and the trunk buffer, which
stand a few microns apart and added 25 ps to every sink. The resizer keeps
a buffer on a port (RSZ-0097), so the stage takes it out by hand. The
stream gates had lost the buffer below them to a buffer moved ahead of
them, so they drove their registers unbuffered (run R10). They now keep the
tree below them and get a BUFx12 ahead, which gives the enable from the
east pin the same extra time. The registers behind them come about 25 ps
later, within the limit.

An independent review of the change, from the requirements and the plan
alone, found five minor faults. A copy for a single flop clocked its ungated branch every idle
cycle, so a region now needs 16 loads of a gate for its own copy. The
specification text claimed that every copy hangs on its tap buffer, while
the builder puts up to four buffers ahead of some copies to balance them,
and it gave the skew target as a measured skew. Both are corrected. CI now
runs the latency check itself, not only its failing case. The fifth finding
concerned the equivalence job (section 2).

2 Equivalence
=============

The checker could not pair the registers behind a gate copy. On the
netlist with copies it ended with exit 2 (INCONCLUSIVE, 24,135 registers
without partner) after 15 to 20 minutes, with copies under the stage's own
names, under the layout tool's naming of gate copies (``clone_N_`` and the
gate's name), with ``cloned_gates: allow``, and with registers paired one
to one (38,083 without partner). A build of the same tree without copies
passed in about 1.5 minutes, so the copies are the cause.
``scripts/fold_gate_copies.py`` now folds each copy back into its gate in
the netlist that the checker reads, after checking that the copy's enable,
test enable and clock reach the gate's drivers through buffers alone. The
check then passes in about 2 minutes. It proves the netlist with the
copies folded, not the copies themselves; their enables are checked by the
folding step and their function by the scan shift and the gate-level
power runs, which use the final netlist.

::

   folded clone_1_u_compute_core_u_lane_gate_u_icg into u_compute_core.u_lane_gate.u_icg
   6 clock gate copies folded
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

3 Power grid
============

Each vector RAM draws 3.57 mW in the sign-off IR analysis (its model power
and the 2 mW of the limits). Of the 18.9 mV worst drop of R10, about 43%
lay in the V5 to V7 stacks from the 0.12 um M5 macro straps, which hold two
cuts each, and 35% along the 0.24 um M8 straps 10.8 um apart. The vector
RAMs now have a macro grid of their own with 0.216 um M5 straps, two cut
columns a stack, and the M8 straps stand 5.4 um apart. Wider M8 straps
(0.38 um) broke the kit's M8 spacing rule beside the other net's rail
stacks, and 0.312 um M5 straps put V6 cuts too close together, so neither
was kept.

4 Figures
=========

The figures of R10 and R11 are given in the table below. Sign-off rows come
from ``signoff run --only slack,clocks,ir`` on each layout, and the others
from the flow's reports and the project's own checks.

=============================== ===================== =====================
Figure                          R10                   R11
=============================== ===================== =====================
Placement WNS (flow)            -1.4                  +17.4
Final WNS / TNS (flow)          -9.5 / -17.1          +15.7 / 0
Final hold (flow)               +9.6                  +13.9
Setup at SS (sign-off)          -7.3 (2 endpoints)    +14.0
Hold at FF (sign-off)           +12.6                 +13.4
Clock slew at TT (sign-off)     103.6 ps, 40 pins     41.6 ps, 0 pins over
Port register skew at SS, clk   not read              36.0 ps (limit 45.5)
clk insertion delay at SS       348 to 392 ps         319.1 to 374.1 ps
Sinks over 380 ps               30 of 19,757          0 of 19,757
IR drop VDD / VSS (sign-off)    2.70 / 2.51%          1.99 / 1.36%
Idle over full-load power       10.0% (R7)            10.9%
Abutted stream path slack       343 ps (R6)           393.4 ps
Standard cells placed           101,279               98,906
Global route edges over reserve 699                   1,104
Router violations               0                     0
=============================== ===================== =====================

The worst clk sink is a skid register behind a stream gate (374.1 ps,
mean 338.7 ps). The hclk tree reaches its 469 registers at 205 to 227 ps.
Every Liberty arc of the views lies within 2.0 ps of flat timing at SS, TT
and FF (scripts/check_liberty.tcl).

More global-route edges exceed the routing reserve than in R10, mostly in
the band center, and detailed routing still ends without violations. The
grid's M1 to M7 shapes in the band are those of R10, so the rise is taken
to come from placement; no run was made to confirm it.
