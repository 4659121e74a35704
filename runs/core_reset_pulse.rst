.. ===========================================================================
.. core_reset_pulse.rst - AHB port after a short core reset
.. ===========================================================================

==================================
AHB port after a short core reset
==================================

Releases 1.3 and 2.1 were handed over with one minimum rst_n pulse for
every port rule after a core reset, 5 clk cycles. The AHB port did not keep
its rules after such a pulse. A HOST_STATUS read whose address phase was
taken at the first hclk edge after rst_n rose returned CORE_READY 1, and a
posted weight write at that edge ended OKAY, was pushed into the write FIFO
and was then flushed with the FIFO's write side, so it was lost. Both
showed at both grades for pulses of 5 clk cycles and for some longer ones
(the sweep in the bench's README, section 5).

1 Cause
=======

The slave learns of a core reset only from the core's ready flag. The path
is the rst_n synchronizer (two clk stages), the flag's register (one clk
edge), the flag's synchronizer into hclk (two hclk stages) and the
register that blocks core accesses at the slave (one hclk edge), about 10
ns in all. A pulse of 5 clk cycles lasts 4.5 ns at 1.1 GHz and 4.2 ns at
1.2 GHz. When rst_n falls while the core still leaves an earlier reset, the
flag has just risen and falls again only after the acknowledge of the
FIFO's reset handshake has fallen, which adds 5 hclk edges and 3 clk edges.

2 Fix
=====

No synchronized crossing can show a core reset at the slave within 5 clk
cycles. A two-stage synchronizer in hclk must take the low pin at two edges
before the access, and two hclk edges are sure to fall inside a pulse only
if it lasts more than two hclk periods, 5 ns at 400 MHz. The RTL was
therefore left as it is, and the documents now state the minimum for the
AHB port. Specification 7.2 derives it from the path above with one period
of synchronizer uncertainty at each of its four crossings, the integration
notes give it in the reset table of section 4, and interface 5.2 says when
CORE_READY can be polled after a core reset. The stream ports keep their 5
clk cycles. The RTL, layouts and views of releases 1.3 and 2.1 did not
change, so release runs S27 and S28 stand, and no layout was run.

A two-stage synchronizer of rst_n into hclk, with its output blocking core
accesses until the slave has seen the ready flag low, would bring the AHB
port's minimum down to about two hclk periods in every state of the core.
That is an RTL change that needs new layouts and sign-off of both releases,
and it was not made.

3 Test
======

The last part of the bench's core_reset run pulses rst_n for the AHB
port's minimum, rounded up to whole clk cycles (26 at 0.909 ns, 28 at
0.833 ns), and places one transfer with its address phase at the first
hclk edge after the rise: weight writes and HOST_STATUS reads at 12 phases
against hclk and behind an earlier pulse at every gap of 0 to 63 clk
cycles, and one READY and one FRAME_ERRORS write. The bench's README
describes the checks. The bench change is eco/core_reset_test.patch, which
make applies after ECO 2's patch.

The runs of the check are given in the table below. The sweep of pulse
lengths that passed is in the bench's README, section 5.

================================= ======== ========= ==============================
Bench run                         clk      Pulse     Result
================================= ======== ========= ==============================
core_reset                        0.909 ns 26 cycles BENCH PASS
core_reset, +period_ns=0.833      0.833 ns 28 cycles BENCH PASS
core_reset, +core_reset_pulse=5   0.909 ns 5 cycles  BENCH FAIL, 129 errors
core_reset, +core_reset_pulse=5   0.833 ns 5 cycles  BENCH FAIL, 129 errors
================================= ======== ========= ==============================

The first failing line with 5 cycles at 0.909 ns was::

   ERROR 8340613 clk cycle 9176 bench: pulse of 5 cycles, address phase 78 ps after the rise: weight write ended OKAY but word 110 reads c0dc1dc7f54b0a84, expected c0dc1dc7a02d7cbb

4 Sign-off bench runs
=====================

Sign-off's function groups ran on commit 7583a22's source with the
releases' configurations. The final netlists came from the released
layouts, whose DEFs have the sums given in the run record "Releases 1.3 and
2.1". The verdicts are given in the table below.

===== =================================== ======= ======================================== =======
Run   Groups                              Release Verdict                                  Minutes
===== =================================== ======= ======================================== =======
B1    lock, design, bench, coverage,      1.3     SIGNOFF PARTIAL, 5 passed                7
      mutants
B2    lock, design, bench, gatesim        2.1     SIGNOFF PARTIAL, 4 passed                17
B3    lock, design, gatesim               1.3     SIGNOFF PARTIAL, 3 passed                15
===== =================================== ======= ======================================== =======

The lines from the reports were::

   bench      16 of 16 items passed (B1 at 0.909 ns, B2 at 0.833 ns)
   coverage   lines 100 % (at least 90), branches 99.759 % (at least 90), 827 of 829 covered
   mutants    27 of 30 caught, 19 of 20 caught (control)
   gatesim    24 of 24 items passed: every run on the synthesized and the final netlist, from seed1, seed2, seed3 and ones (B2 and B3)

The mutant survivors are those of release runs S27 and S28. A CI run of
commit 7cbde32 from a clean clone with an empty HOME passed in 893 s, and
the final DEFs that it built for releases 1.3 and 2.1 have the released
sums, so the bench change leaves both layouts as they are.

5 Not checked
=============

* The whole sign-off was not rerun, because neither RTL nor layout changed.
  Coverage and mutants ran at 1.1 GHz only (B1).
* The check runs with the block idle. An access at that edge while a job
  runs, a frame loads or posted writes wait is not tested, nor a read of
  core state there.
* Each gap behind an earlier pulse is run at the one phase against hclk
  that it meets, so the worst alignment of all four crossings may not have
  been met. The derivation in specification 7.2 covers it.
