.. ===========================================================================
.. design_review.rst - faults found in the plan and their fixes
.. ===========================================================================

=============================
Hornpipe-MUS Design Review
=============================

The plan was read against the requirements independently of its writing,
with concrete cases worked through it step by step. Every fault below
was shown with a failing case, and the plan was changed as stated. The
last column names the testbench run (``+test=NAME`` of the top-level
bench), the flow run or the own script that covers the case.

1 Faults in the plan
====================

The faults found before any design work are listed in the table below.

===== ======================================================== ======== ========================================================== ================================================
ID    Failing case                                             Severity Fix                                                        Covered by
===== ======================================================== ======== ========================================================== ================================================
DR-1  SRAM clocks hung below the lane gates, so a frame        serious  Every SRAM has its own gated branch, enabled by its own    bench ``review`` (first job after reset, frame
      loaded with no job running lost its 1,024 writes, and a           read, write-queue or request state (specification 8).       loaded while idle after an early stop);
      lane whose candidates were all selected stopped its                                                                           gate-level runs of sign-off
      vector macro during the winner's vector read.
DR-2  Per-lane gate enables locked themselves: a core reset    serious  One head gate for the lane array, enabled during a job,    bench ``review`` (lane 0's eight candidates
      with the gate closed left lane state unknown, a stale             job-start initialization, the winner's vector read and      win first, then a second job) and
      pipeline completed into the next job, and a stale lane            core reset; no per-lane gate; each lane best carries an     ``core_reset``; four-state simulation after
      best was selected twice.                                          eligible bit (specification 6, 8).                          reset
DR-3  CARRIER read only at job start meant that an instance    serious  ENABLE is synchronized into the core, and CARRIER is       bench ``review`` (carrier 2 from reset,
      of carrier 1 to 3 never loaded its first frame, and               copied on its synchronized rising edge and after a core    parameter writes during a job); sign-off
      multi-bit registers were sampled across clocks without            reset with ENABLE 1; per-buffer weights and parameters     crossing check
      qualification.                                                    are released by a READY write through the write FIFO; a
                                                                        job waits for a full Gram buffer and a released weight
                                                                        buffer (specification 1.1, 7.1, 7.2).
DR-4  A four-phase handshake on every AHB write needs 13.6 ns, serious  Writes are posted with no wait state into a Gray-pointer   bench ``workload`` (all 64 weights rewritten
      so 128 weight writes a round took 1,915 core cycles,              FIFO; only reads use the handshake (interface 5.1).         for every job, selection_cycles within the
      above the 1,500-cycle limit.                                                                                                  limit); zero-wait assertion in ``review``
DR-5  A core reset shorter than hclk's detection time let a    serious  The core's ready flag rises only after the request has     bench ``core_reset`` (pulses of 1 to 3 cycles
      request made before it be served after it, with wrong             been seen low, hclk treats the flag low as a core reset,    with a read and posted writes in flight, then
      data.                                                             and the FIFO is flushed (specification 7.2).                a read in the first cycle after)
DR-6  One beat can complete two direct words and four mirror   serious  Bound of six writes a beat and two a bank; bank queues of  bench ``backpressure`` (frames at one beat a
      words, six writes with two to one bank, where the plan            four words that take two a cycle (specification 5).         cycle colliding with lane reads); results
      allowed four and one.                                                                                                         bit-exact in every run
DR-7  With zero-residual padding and the lowest THRESHOLD,     serious  Eligibility (not selected and residual above zero)         model cases and bench ``limits`` (10 real users
      selection chose users with a zero residual and took the           travels with each gain, and a job stops when no candidate   and 54 zero columns, zero weights, ties,
      reciprocal square root of zero.                                   is eligible (specification 1.2).                            MAX_USERS 1 and 16, THRESHOLD at step 0)
DR-8  Three gate levels put a lane register at 386 to 487 ps   serious  At most two gate levels, inferred gates above 20 fF of     own insertion-delay script at SS on the routed
      of insertion delay at SS, and the tree's taps lay in the          ICGx4 or larger, taps in the lane logic, budget of 200,     design (run R6: 471.7 ps, open)
      Gram pairs.                                                       40, 60 and 80 ps (specification 8).
DR-9  With 35% external delay at each side, each internal      serious  West and east delays of 65% of the period in the           sign-off slack on ld_in_* and ld_out_*; own
      half of the abutted path may use 65%, or 1,182 ps                 constraints, skid register at the band center               script summing both halves of the abutted path
      against 909 ps.                                                   (specification 9).                                          (run R6: 343 ps of slack)
DR-10 Nine multipliers a lane at 8 lanes may exceed 80,000     serious  Cells are counted by unit at the first synthesis and       run record of the first synthesis; bench
      placed cells, while the locked throughput limit fails             LANES is set nearest 80,000 placed cells; the throughput    ``workload`` against the goal
      at 4 lanes.                                                       goal follows LANES (specification 6).
DR-11 No macro has a write mask, so writing r(2k+1) alone      minor    r(2k) is held and written with r(2k+1) or alone at the     model cases with odd and even user counts in
      erased r(2k), and two 32-bit AHB writes to one weight             stop; narrow AHB writes to the weight memory are merged     ``limits``; bench ``ahb`` (byte, halfword and
      word kept only the second.                                        by a read-modify-write (specification 4.2).                 word writes read back)
===== ======================================================== ======== ========================================================== ================================================

2 Faults found in a second reading
==================================

A second reading of the plan and the requirements found the cases below.
Nothing was run for them at the time. Each held for the plan, and the
specification now takes the position given.

===== ======================================================== ======== ========================================================== ================================================
ID    Failing case                                             Severity Fix                                                        Covered by
===== ======================================================== ======== ========================================================== ================================================
DR-12 A reset of one domain alone cleared one FIFO pointer     serious  Either reset resets both sides of the FIFO through a       bench ``core_reset`` and ``fabric_reset``
      and not the other, so old writes (weights, READY) were            handshake, and neither side leaves reset before the other
      replayed; a one-cycle core reset could be missed by               has acknowledged (specification 7.2).
      hclk.
DR-13 A discarded frame left its weights READY, so every       serious  A discarded frame uses up its job: a zero-user packet with bench ``stream_errors``
      later Gram matrix ran with the previous frame's weights.          stop reason FRAME_ERROR, and its weight buffer is released
                                                                        (interface 3.2).
DR-14 A frame overrunning 260 beats was to be discarded after  serious  A frame commits at its 260th beat; a later own beat        bench ``stream_errors`` and ``carrier_change``
      its job could already have started.                               without a first flag is a stray beat, dropped and counted
                                                                        if ENABLE is 1 (interface 3.2).
DR-15 After a core reset, a beat taken before ENABLE and       serious  ld_in_ready stays low after a core reset until ENABLE has  bench ``core_reset`` (a beat offered in the
      CARRIER were copied was forwarded, and the rest of its            been copied, and CARRIER with it when ENABLE is 1          first cycle after reset)
      frame was lost.                                                   (specification 7.2).
DR-16 A fabric reset kept the waiting Gram buffer and the      serious  After a fabric reset READY is cleared at once, and once    bench ``fabric_reset`` and ``reset_frame``
      READY flags, so the restart paired old matrices with new          the running job ends the Gram buffers are emptied and the
      weights.                                                          order returns to buffer 0; an own first beat waits while
                                                                        the flush is pending, so a frame sent after the reset
                                                                        loads into buffer 0; a core reset empties the buffers and
                                                                        clears READY too (specification 7.2).
DR-17 An AHB access in the first hclk cycles after hresetn     serious  The address phase is captured by registers without reset,  bench ``fabric_reset``
      rose was lost while the slave's synchronized reset was            and hreadyout stays low until the slave's reset ends
      still active.                                                     (specification 7.2).
===== ======================================================== ======== ========================================================== ================================================

3 Review of the clock tree change
=================================

The planned trunk and H-tree, with the head clock gates copied at their
taps (specification 8), changed the clock structure of the plan. The change
was read in the same way, from the requirements and the plan alone, and the
faults below were found, all on the first routed layout with copies.

===== ======================================================== ======== ========================================================== ================================================
ID    Failing case                                             Severity Fix                                                        Covered by
===== ======================================================== ======== ========================================================== ================================================
DR-18 A gate copy for a single flop (the factor gate's west    minor    A region gets its own copy only with 16 or more of the     clock tree stage report; idle power check
      copy) clocked four balancing buffers every idle cycle             gate's loads; fewer go to the copy of the region that       (run R11: 10.9%)
      to save one flop's clock pin.                                     holds most of them.
DR-19 The specification said every copy hangs on its tap       minor    The text says that the builder may put buffers ahead of a  specification 8
      buffer, while six of twelve stood behind one to four              copy to balance its branch, and gives 30 ps as the
      balancing buffers, and it gave the 30 ps skew target as           builder's target, not as a measured skew.
      a measured skew (62 ps over all register pins).
DR-20 The latency limit was held in CI only by its failing     minor    CI runs the latency check itself on every landing.         ``make check_clock_latency`` in ``make ci``
      case, while the worst sink stood 4.3 ps under 380 ps.
DR-21 The equivalence job allowed cloned gates, which lets a   minor    The key is dropped; copies are folded into their gates     ``make equivalence``, ``make
      pass say less, and the reason given for it did not hold.          after a check of their pins, and the folding is shown to   fold_gate_copies_fails``
                                                                        refuse a copy with another enable.
DR-22 The budget of 200, 40, 60 and 80 ps left no room for     minor    The buffer and its delay are stated in specification 8;    own latency check (run R11: 374.1 ps at a skid
      the buffer ahead of each stream gate, and the skid                the latency check and the sign-off port skew check hold     register); sign-off port skew (36.0 ps, limit
      registers behind it are the latest sinks.                         them.                                                       45.5 ps)
===== ======================================================== ======== ========================================================== ================================================

4 Review of the 1.2 GHz speed grade
===================================

The grade's section of the specification (section 12) was read from the
requirements, that section and the grade's limits alone, with the kit's
Liberty files to check figures. Its faults are listed in the table below.
The budgets of its table were recomputed and held, apart from the SRAM row.

===== ======================================================== ======== ========================================================== ================================================
ID    Failing case                                             Severity Fix                                                        Covered by
===== ======================================================== ======== ========================================================== ================================================
DR-23 Neither lever of the plan closes the stream ports' 10 ps serious  The levers are measured in layout, not argued: each trial  sign-off slack on ld_in_* and ld_out_* at SS and
      shortfall: a hold pad taken out comes back, since FF              records the west-input and east-output classes (run record FF (trials G1 to G5); own abutted path check at
      hold does not follow the period, and an SLVT input                "Speed grade 1.2 GHz trials"), and the grade is held by    0.833 ns
      buffer gains 10.4 ps at SS but costs 8.9 ps of hold               sign-off's port budgets and the abutted path check at its
      repair, about 1.5 ps net.                                         period.
DR-24 The hold margin of 11 ps was said to hold the            serious  The text now says what the margin holds: flat timing in    sign-off hold at SS and FF, and the west input
      constraints' 10 ps, which the hold uncertainty already            the chip (4 to 6 ps) and the flow's gap to sign-off (0.9   class at SS in each trial (run record "Speed
      covers, so about 20 ps stands above the bare check, and           ps). The grade repairs hold to 7 ps beyond the uncertainty grade 1.2 GHz trials")
      the extra 10 ps at FF costs about 18 ps at SS on a west           from trial G5 on; release 1.0's flow keeps 10 ps.
      input.
DR-25 A hold pad was said to cost 2.5 times its FF delay at    minor    The text says about twice, which the kit's buffers give    specification 12.2
      SS; the kit's buffers give 1.6 to 1.8, about 2 with               with the derates.
      the derates.
DR-26 The SRAM row (500 and 428 ps) did not follow from its    minor    Recomputed as 565 and 492 ps, with the constraints' 10%    specification 12.2; sign-off notes on the
      own inputs, and it rests on a typical-only view.                  derate on the SRAMs, and marked as an estimate.            typical-only SRAM views
DR-27 Paths between lane tiles (the factor-row and stall       minor    A row for paths between tiles (707 ps) is added.           sign-off setup slack at SS, in which these
      broadcasts) share less clock path, so 30 ps of OCV                                                                            paths are timed with the layout's OCV
      leaves 707 ps, 14 ps below the table's 721 ps.
DR-28 The plan checked hold at FF alone, while sign-off        minor    Hold is repaired and checked at SS and FF, as the text     sign-off hold slack at SS, TT and FF (run G1)
      checks SS and FF.                                                 now says.
DR-29 Figures named no run, and a run record was cited by its  minor    Each figure names its run, and the record is cited by      specification 12
      file name.                                                        title and section.
DR-30 The limits give the stream ports 35%, which as an        minor    The section says that 35% is the share inside the macro,   sign-off sdc check on the constraints' port
      external delay would leave 65% inside each instance and           since the constraints give the outside 65%                 delays
      130% of the period across an abutment.                            (section 9).
===== ======================================================== ======== ========================================================== ================================================

5 Review of the spare cells
===========================

The spare-cell section of the specification (section 10.4) was read from
the requirements and that section alone, with the kit's abstracts and
Liberty files to check figures. Its faults are listed in the table below.
The cell table, its widths and area, the tie pin counts and the area range
were recomputed and held.

===== ======================================================== ======== ========================================================== ================================================
ID    Failing case                                             Severity Fix                                                        Covered by
===== ======================================================== ======== ========================================================== ================================================
DR-31 The module count was left to the spread, and synthetic   serious  The count comes from a dry run of the site query on        trial P1 and the stage report; sign-off goal on
      floorplans gave 101 to 120 modules, while the sign-off            release 1.1's layout (104 modules), and the area line and  cells_added (run record "Spare cells")
      bound of 5% around 2,704 cells allows 99 to 109.                  the sign-off bound follow it.
DR-32 A Gram macro over a square's center moves its module 9   minor    The bounds are dropped; the third pass closes any gap, and stage report and spare table: farthest cell
      um or more off center, so the stated 21.6 and 28.1 um             the stage and the spare table report the farthest cell.    23.25 um
      bounds of the second pass are false.
DR-33 In the hot east band the third pass gave up on cells 31  minor    The third pass takes the nearest cool legal site within 30 stage report: no cell beyond 30 um
      um from every module, because their own places had no             um of the cell.
      cool bin within 6.48 um, although a cool site 10.5 um
      away would serve.
DR-34 The leakage was 1.9 nW a module at TT; the kit gives     minor    Corrected to 3.85 nW at TT and 53 nW at SS, with the       idle power check of release 1.2 (TT)
      3.85 nW (the VSS entries are zero and were averaged in),          corner of the idle figure named.
      and at SS the idle ratio moves by 0.014 points.
DR-35 A spare clock gate on a leaf net adds about 50 ps at SS  minor    The ECO rules say that a spare gate taps the input of the  rules in the specification and the integration
      to its group's insertion delay, and its test enable               leaf buffer and takes scan_en; a BUFx2 gives about 18 ps   notes; no clock gate ECO was run
      stays tied low, so the group stops in shift.                      of hold delay at FF.
DR-36 A spare flip-flop used for a function stays off the      minor    The ECO rules say how a used flop joins a chain; the       spares_floorplan and spares_floorplan_fails in
      chains, and the 208 unused spare scan flops would fail a          floorplan check counts only tied spares apart and fails    CI
      check that every scan flop is on a chain.                         when a module loses its tie net's name.
DR-37 Each spare flip-flop's clock pin is unclocked, 208 pins  minor    None needed: the pins are tied low, so they carry a        sign-off constrained check on release 1.2
      that the plan did not mention.                                    constant. The plan now says so.                            (check_setup clean)
===== ======================================================== ======== ========================================================== ================================================
