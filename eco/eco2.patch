ECO 2 for releases 1.3 and 2.1: the load port holds an own first beat
while the buffer flush after a fabric reset is pending, and judges a beat
without a first flag against the frame that it continues. The RTL, bench
and model changes, which make applies to a copy after ECO 1's patch
(patch -p1).

--- a/design.json
+++ b/design.json
@@ -81,8 +81,8 @@
       "+test=turnaround +lanes=4",
       "+test=idle",
       "+test=core_reset",
-      "+test=fabric_reset",
-      "+test=stream_errors",
+      "+test=fabric_reset +then=reset_frame",
+      "+test=stream_errors +then=carrier_change",
       "+test=backpressure +seed=1",
       "+test=backpressure +seed=2",
       "+test=review",
--- a/rtl/carrier_filter.v
+++ b/rtl/carrier_filter.v
@@ -6,6 +6,7 @@
   input            clk,
   input            rst,
   input            flush,
+  input            start_held,
   input            enable,
   input      [1:0] carrier,
   input            in_first,
@@ -22,14 +23,18 @@
   reg  [1:0] last_carrier;
   reg        last_enable;
   reg        frame_open;
+  reg  [1:0] frame_carrier;
   reg  [8:0] beat_index;
+  reg  [3:0] forwarded;
 
-  wire       last_own;
+  wire       last_forward;
   wire       last_start;
   wire       last_next;
   wire       last_cut;
   reg        open_now;
+  reg  [1:0] carrier_now;
   reg  [8:0] index_now;
+  reg  [3:0] forwarded_now;
 
   // Last taken beat
   // The pins go straight into these registers, and the frame state follows
@@ -49,20 +54,28 @@
     end
   end
 
-  assign last_own   = last_valid && (last_carrier == carrier);
-  assign last_start = last_own && last_first && last_enable;
-  assign last_next  = last_own && !last_first && frame_open;
-  assign last_cut   = last_own && last_first && !last_enable;
+  // A beat continues the frame whose first beat carried its carrier. The own
+  // frame is the one that was consumed, and a forwarded first beat of its
+  // carrier cuts it short. CARRIER changes only as ENABLE rises, so the
+  // first beat's forward decision is taken again from the register copy.
+  assign last_forward = (last_carrier != carrier) || !last_enable;
+  assign last_start   = last_valid && last_first && !last_forward;
+  assign last_next    = last_valid && !last_first && frame_open && (last_carrier == frame_carrier);
+  assign last_cut     = last_valid && last_first && last_forward && (last_carrier == frame_carrier);
 
   // Frame state after the last taken beat
+  // A flush drops the own frame, unless its first beat still waits in the
+  // input register: that frame loads after the flush.
   always @(*) begin
-    open_now  = frame_open;
-    index_now = beat_index;
-    if (flush) begin
+    open_now    = frame_open;
+    carrier_now = frame_carrier;
+    index_now   = beat_index;
+    if (last_start) begin
+      open_now    = 1'b1;
+      carrier_now = last_carrier;
+      index_now   = 9'd0;
+    end else if (flush && !start_held) begin
       open_now = 1'b0;
-    end else if (last_start) begin
-      open_now  = 1'b1;
-      index_now = 9'd0;
     end else if (last_next) begin
       index_now = beat_index + 9'd1;
       if (beat_index == CLOSING_INDEX)
@@ -72,28 +85,43 @@
     end
   end
 
+  // Carriers whose last first beat was forwarded
+  always @(*) begin
+    forwarded_now = forwarded;
+    if (last_valid && last_first)
+      forwarded_now[last_carrier] = last_forward;
+  end
+
   always @(posedge clk) begin
     if (rst) begin
-      frame_open <= 1'b0;
-      beat_index <= 9'd0;
+      frame_open    <= 1'b0;
+      frame_carrier <= 2'd0;
+      beat_index    <= 9'd0;
+      forwarded     <= 4'd0;
     end else begin
-      frame_open <= open_now;
-      beat_index <= index_now;
+      frame_open    <= open_now;
+      frame_carrier <= carrier_now;
+      beat_index    <= index_now;
+      forwarded     <= forwarded_now;
     end
   end
 
   // Forward decision
-  // Written with the pins at the last gates: a beat of another carrier is
-  // forwarded, and an own beat only while ENABLE is low and it does not
-  // continue a frame.
-  wire first_forward;
-  wire next_forward;
+  // Written with the pins at the last gates. An own first beat is consumed
+  // while ENABLE is high. A beat that is not a first beat is consumed when it
+  // continues the own frame. Any other own beat is a stray beat, consumed
+  // while ENABLE is high unless the own carrier's last first beat was
+  // forwarded, since the beat then continues that forwarded frame. Another
+  // carrier's beat that continues no own frame is forwarded.
   wire in_own;
+  wire in_continues;
+  wire stray_kept;
 
-  assign first_forward = !enable;
-  assign next_forward  = !enable && !open_now;
-  assign in_own        = (in_carrier == carrier);
-  assign in_forward    = !in_own || (in_first ? first_forward : next_forward);
+  assign in_own       = (in_carrier == carrier);
+  assign in_continues = open_now && (in_carrier == carrier_now);
+  assign stray_kept   = enable && !forwarded_now[carrier];
+  assign in_forward   = in_first ? !(in_own && enable)
+                                 : !(in_continues || (in_own && stray_kept));
 
   assign busy = last_valid;
 
--- a/rtl/frame_control.v
+++ b/rtl/frame_control.v
@@ -6,10 +6,10 @@
   input             clk,
   input             rst,
   input             flush,
+  input             flush_wait,
   input      [1:0]  release_buffer,
   input             counters_clear,
   input      [1:0]  counters_read_clear,
-  input      [1:0]  carrier,
   input             inner_valid,
   input             beat_first,
   input      [1:0]  beat_carrier,
@@ -41,6 +41,7 @@
   reg  [1:0] committed;
   reg        turn;
   reg        frame_open;
+  reg  [1:0] frame_carrier;
   reg        frame_buffer;
   reg  [3:0] block;
   reg  [7:0] offset;
@@ -59,19 +60,21 @@
 
   // Beat decisions
   // A beat that was not forwarded is an own beat. The ENABLE bit is the one
-  // seen when the beat was taken, so this follows the forward decision.
-  wire own;
+  // seen when the beat was taken, so this follows the forward decision, and
+  // a beat continues the open frame only if it carries the frame's carrier.
+  wire in_frame;
   reg  cut_pending;
 
-  assign own        = (beat_carrier == carrier);
+  assign in_frame   = frame_open && (beat_carrier == frame_carrier);
   assign is_start   = beat_first && beat_enable;
-  assign is_next    = !beat_first && frame_open && !cut_pending;
-  assign is_stray   = !beat_first && !frame_open && beat_enable;
+  assign is_next    = !beat_first && in_frame && !cut_pending;
+  assign is_stray   = !beat_first && !in_frame && beat_enable;
   assign turn_empty = (state[turn] == EMPTY);
 
-  // A flush holds the beat for one cycle, so that no frame starts with it
+  // A first beat waits while a flush is pending and in the flush cycle
+  // itself, so that its frame starts in the emptied buffers.
   assign inner_ready = !flush
-                    && (is_start ? (turn_empty && assembly_ready)
+                    && (is_start ? (turn_empty && assembly_ready && !flush_wait)
                                  : (!is_next || assembly_ready));
 
   assign accept    = inner_valid && inner_ready;
@@ -81,13 +84,14 @@
                   && frame_open
                   && ((accept && is_start) || cut_pending);
 
-  // An own first beat that is forwarded cuts the frame short in the cycle
-  // after it leaves, which keeps the east ready pin out of the buffer states.
+  // A forwarded first beat of the open frame's carrier cuts the frame short
+  // in the cycle after it leaves, which keeps the east ready pin out of the
+  // buffer states.
   always @(posedge clk) begin
     if (rst)
       cut_pending <= 1'b0;
     else
-      cut_pending <= forward_taken && beat_first && own;
+      cut_pending <= forward_taken && beat_first && in_frame;
   end
 
   // Position of the next beat in the frame
@@ -124,9 +128,10 @@
       turn       <= 1'b0;
     end else begin
       if (accept && is_start) begin
-        frame_open   <= 1'b1;
-        frame_buffer <= turn;
-        turn         <= !turn;
+        frame_open    <= 1'b1;
+        frame_carrier <= beat_carrier;
+        frame_buffer  <= turn;
+        turn          <= !turn;
       end else if (last_beat || discard) begin
         frame_open <= 1'b0;
       end
--- a/rtl/hornpipe_mus.v
+++ b/rtl/hornpipe_mus.v
@@ -59,6 +59,7 @@
   wire [3:0]    gram_state;
   wire [1:0]    gram_release;
   wire          gram_flush;
+  wire          flush_wait;
   wire [15:0]   discarded_count;
   wire [15:0]   stray_count;
   wire          counters_clear;
@@ -124,6 +125,7 @@
     .gram_state       (gram_state),
     .gram_release     (gram_release),
     .gram_flush       (gram_flush),
+    .flush_wait       (flush_wait),
     .discarded_count  (discarded_count),
     .stray_count      (stray_count),
     .counters_clear   (counters_clear),
@@ -171,6 +173,7 @@
     .gram_state       (gram_state),
     .gram_release     (gram_release),
     .gram_flush       (gram_flush),
+    .flush_wait       (flush_wait),
     .discarded_count  (discarded_count),
     .stray_count      (stray_count),
     .counters_clear   (counters_clear),
--- a/rtl/job_control.v
+++ b/rtl/job_control.v
@@ -13,6 +13,7 @@
   input      [3:0]  gram_state,
   output reg [1:0]  gram_release,
   output reg        gram_flush,
+  output            flush_wait,
   output reg        copy_request,
   output reg        copy_read,
   output reg [6:0]  copy_address,
@@ -199,10 +200,13 @@
 
   // READY is cleared as soon as the fabric reset is seen, so that READY
   // writes made after the fabric reset survive. The Gram buffers and the
-  // job order wait until no job runs.
+  // job order wait until no job runs, and the load port holds any own first
+  // beat until then, so that a frame sent meanwhile loads after the flush.
 
   wire flush_now = idle && flush_pending;
 
+  assign flush_wait = flush_pending;
+
   always @(posedge clk) begin
     if (rst_q) begin
       flush_pending <= 1'b0;
--- a/rtl/load_port.v
+++ b/rtl/load_port.v
@@ -26,6 +26,7 @@
   output [3:0]    gram_state,
   input  [1:0]    gram_release,
   input           gram_flush,
+  input           flush_wait,
   output [15:0]   discarded_count,
   output [15:0]   stray_count,
   input           counters_clear,
@@ -82,11 +83,13 @@
   wire        inner_ready;
   wire        beat_enable;
   wire        beat_first_copy;
+  wire        start_held;
 
   carrier_filter u_filter (
     .clk         (clk),
     .rst         (reset_hold),
     .flush       (gram_flush),
+    .start_held  (start_held),
     .enable      (enable),
     .carrier     (carrier),
     .in_first    (ld_in_first),
@@ -120,6 +123,7 @@
     .inner_ready     (inner_ready),
     .beat_enable     (beat_enable),
     .beat_first_copy (beat_first_copy),
+    .start_held      (start_held),
     .busy            (skid_busy)
   );
 
@@ -141,10 +145,10 @@
     .clk             (unit_clk),
     .rst             (reset_hold),
     .flush           (gram_flush),
+    .flush_wait      (flush_wait),
     .release_buffer  (gram_release),
     .counters_clear  (counters_clear),
     .counters_read_clear (counters_read_clear),
-    .carrier         (carrier),
     .inner_valid     (inner_valid),
     .beat_first      (ld_out_first),
     .beat_carrier    (ld_out_carrier),
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -31,6 +31,7 @@
   input  [3:0]    gram_state,
   output [1:0]    gram_release,
   output          gram_flush,
+  output          flush_wait,
   input  [15:0]   discarded_count,
   input  [15:0]   stray_count,
   output          counters_clear,
@@ -229,6 +230,7 @@
     .gram_state       (gram_state),
     .gram_release     (gram_release),
     .gram_flush       (gram_flush),
+    .flush_wait       (flush_wait),
     .copy_request     (copy_request),
     .copy_read        (copy_read),
     .copy_address     (copy_address),
--- a/rtl/skid_buffer.v
+++ b/rtl/skid_buffer.v
@@ -24,6 +24,7 @@
   input              inner_ready,
   output             beat_enable,
   output reg         beat_first_copy,
+  output             start_held,
   output             busy
 );
 
@@ -122,6 +123,7 @@
   assign out_first   = main_first;
   assign inner_valid = main_valid && !out_valid;
   assign beat_enable = main_enable;
+  assign start_held  = (inner_valid && main_first) || (skid_valid && skid_first && !skid_forward);
   assign busy        = main_valid || skid_valid;
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -47,7 +47,9 @@
   the three-beat FRAME_ERROR packet.
 * Each forwarded beat is compared, in order, with its data, carrier and
   first flag. A forwarded beat must be valid on the east port one cycle after
-  it was taken when no older beat waits.
+  it was taken when no older beat waits: neither an older forwarded beat nor
+  an own beat held in the input register just ahead of it, which
+  ``ld_in_ready`` then shows low.
 * Each AHB transfer is checked for its response (OKAY or ERROR), its read
   data on the active byte lanes, the two-cycle form of ERROR, and the absence
   of wait states where none are allowed. A posted write whose data phase
@@ -75,8 +77,10 @@
 3 Runs
 ======
 
-Each run is selected by ``+test=NAME``. The runs and what they exercise are
-listed in the table below.
+Each run is selected by ``+test=NAME``, and ``+then=NAME`` runs a second
+one in the same simulation after a core reset (the reset_frame run follows
+fabric_reset, and carrier_change follows stream_errors). The runs and what
+they exercise are listed in the table below.
 
 =============== ==============================================================
 Run             Content
@@ -165,7 +169,8 @@
                 master that cancels its next transfer after ERROR.
 frame_errors    The error counts of the interface specification, section 5.4.
                 DISCARDED events are one-beat own frames, each cut short by
-                the next, and STRAY events are stray beats. Each byte,
+                the next and the last by a whole frame, whose job gives its
+                result, and STRAY events are stray beats. Each byte,
                 halfword and word read returns the register on its lanes and
                 clears only the counts that it returns whole, a read returns
                 only the counts since the read before, and a write of each size
@@ -191,6 +196,44 @@
                 cycle on: the counts that each would have returned are lost
                 and never kept, or the read ended before the reset, and the
                 sweep must show the loss.
+reset_frame     A fabric reset of 2, 3 or 4 hclk cycles while a 16-user job
+                runs on buffer 0. As soon as the core's ready flag reads 1,
+                CARRIER, CTRL, the weights and parameters of both buffers
+                (two other cases) and READY are written, each with OKAY, and
+                STATUS must still show the job running. A new own frame then
+                follows at one beat a cycle. In the first round it is
+                presented whole while the job runs, and at most two of its
+                beats may be taken before the job ends. The second round
+                begins it 130 cycles ahead of the job's header, as predicted
+                from the first round, and the third sends it after the
+                job's packet. The fourth presents it while the job runs with
+                another carrier's beat after every tenth beat, the first of
+                them right behind the first beat, and no beat behind the
+                first may be forwarded before the job ends. Twelve more
+                rounds begin it 10 cycles before to 1 cycle after the
+                predicted header, and the first beat must be held in some of
+                them and taken at once in others. In every round the job's
+                packet must come first, then the new frame's as job 1 on
+                buffer 0 with the weights written after the reset.
+                FRAME_ERRORS must stay 0, READY must read 2 at the end, and
+                no beat of the new frame may be forwarded. A core reset
+                starts each round after the first.
+carrier_change  CARRIER changed from 2 to 0 inside an own frame, while a
+                carrier 0 frame begun before the change is interleaved with
+                it beat by beat to the end. The rest of the own frame must be
+                consumed and give its selection with MAX_USERS 3, the rest of
+                the carrier 0 frame must be forwarded in order, and
+                FRAME_ERRORS must stay 0. Then CARRIER changed from 0 to 1
+                inside an own frame with no other frame, which must give its
+                packet, and the rest of an own-carrier frame begun while
+                ENABLE was low and sent after ENABLE is set, which must be
+                forwarded and not counted as stray. Last, an own frame of
+                carrier 2 goes on after CARRIER is changed to 0, and is cut
+                short by a forwarded first beat of carrier 2. Three carrier 0
+                beats without ``ld_in_first`` inside it must be counted as
+                stray and the frame's own beats consumed, and the cut alone
+                must give the FRAME_ERROR packet. FRAME_ERRORS must then read
+                3 stray and 1 discarded.
 =============== ==============================================================
 
 Cases are chosen from tests/cases by what their results show (16 users with
@@ -206,6 +249,8 @@
 Plusarg         Default             Meaning
 =============== =================== ==========================================
 +test=NAME      workload            run to execute
++then=NAME      none                run to execute after it, behind a core
+                                    reset
 +lanes=N        8                   the design's LANES, for the turnaround
                                     formula and the throughput limit
 +seed=N         none                seed of the random stalls and data
@@ -224,8 +269,11 @@
 failed and reported that beat: workload, turnaround, idle, fabric_reset,
 review and limits. The runs that compare no packet of case 0 passed:
 core_reset (whose job on case 0 is cut by the reset), stream_errors,
-backpressure and ahb. The bench also stops with a failure when a case file
-is missing, short or too long, or when a record is not a well-formed packet.
+backpressure and ahb. The reset_frame run, run later with the same copy,
+reported the beat in the packet of job 0 in each of its 16 rounds, and the
+carrier_change run in each of its three packets of case 0. The bench also
+stops with a failure when a case file is missing, short or too long, or when
+a record is not a well-formed packet.
 
 The stray count check of the fabric_reset run fails on a design whose input
 register gives a beat held in its second entry an ENABLE of 1: FRAME_ERRORS
@@ -267,6 +315,36 @@
 in its cycle
 =============================== ==============================================
 
+The reset_frame and carrier_change runs were run on release 1.1's RTL, whose
+load port lets an own first beat start a frame while the Gram buffers wait
+to be emptied after a fabric reset, and judges a beat without
+``ld_in_first`` by the carrier in effect when it is taken. The reset_frame
+run failed with 17 errors. The frame presented while job 0 ran was taken
+whole (260 beats against at most 2) and loaded into buffer 1, which was then
+emptied, so no packet came. The frame begun 130 cycles ahead of the header
+of job 0 was dropped by the emptying, and the rest of it was counted as 135
+stray beats. The round with another carrier's beats failed like the first,
+with all 26 of those beats forwarded while job 0 ran, and the sweep failed in
+its five rounds from 10 to 6 cycles before the header, with 255 to 259 stray
+beats. The frame sent after the packet and the sweep's rounds from 5 cycles
+before the header on passed.
+
+The carrier_change run failed with 430 errors, most of them east beats. In
+its first part the remaining carrier 2 beats were forwarded, the first 122
+carrier 0 beats completed the own frame, whose packet was wrong, and the
+other 110 were counted as stray. After CARRIER was changed from 0 to 1, the
+rest of the own frame was forwarded and gave no packet. The rest of the
+frame forwarded while ENABLE was low gave 160 stray beats, and the frame of
+the last part was never cut short, so its FRAME_ERROR packet did not come.
+
+The reset_frame run's own timing checks fail on copies of the bench with
+another timing. With the second round's frame begun 400 cycles after the
+predicted header, the run reports that job 0 did not end while the frame was
+presented. With the frame due 5,000 cycles ahead of the header, it reports
+that the frame was not begun in time. With the sweep moved to 10 to 21
+cycles after the header, it reports that the sweep did not cross the end of
+the emptying (no round held).
+
 6 Four-state reset check
 ========================
 
@@ -377,6 +455,13 @@
   to the order of the write and the job start.
 * A CARRIER change between frames while ENABLE is low, other than after a
   fabric reset.
+* A CARRIER or ENABLE change while beats wait in the input register. The
+  carrier_change run sends no beat between the CTRL writes and the STATUS
+  read that shows the core's copy, so the cycle from which a beat is judged
+  by the new values is not checked.
+* Whether a core reset clears the record of forwarded first beats, which
+  decides whether the rest of a forwarded frame of the own carrier is
+  forwarded or counted as stray after the reset.
 * The exact edge at which a Gram buffer reads full. STATUS shows it only
   through a read that samples some cycles after its request, so the bench
   checks that edge from the late side alone, and the early side through the
--- a/tb/east_monitor.sv
+++ b/tb/east_monitor.sv
@@ -37,6 +37,8 @@
   // Forwarded beats still to leave, with the cycle each was taken
   load_beat expected[$];
   longint   accepted_cycle[$];
+  bit       behind_own[$];
+  bit       last_taken_own = 0;
 
   // Stall and reset tracking
   bit       stalled = 0;
@@ -106,8 +108,11 @@
           fail($sformatf("stalled beat changed: %s, was %s", describe(seen), describe(stalled_beat)));
       end
 
-      // One cycle of latency when nothing older waits
-      if (!in_reset_window() && expected.size() > 0 && accepted_cycle[0] == cycle - 1 && ld_out_valid !== 1'b1)
+      // One cycle of latency when nothing older waits. An own beat taken just before it can wait
+      // in the input register, behind a full Gram buffer or a pending flush, and ld_in_ready
+      // then falls.
+      if (!in_reset_window() && expected.size() > 0 && accepted_cycle[0] == cycle - 1 && ld_out_valid !== 1'b1 &&
+          !(behind_own[0] && ld_in_ready !== 1'b1))
         fail("forwarded beat not on the east port one cycle after it was taken");
 
       // Transfer
@@ -117,6 +122,7 @@
         while (expected.size() > 0 && seen !== expected[0] && in_reset_window() && droppable(0)) begin
           void'(expected.pop_front());
           void'(accepted_cycle.pop_front());
+          void'(behind_own.pop_front());
           dropped_in_reset++;
         end
         if (expected.size() == 0)
@@ -126,6 +132,7 @@
             fail($sformatf("east beat %0d: %s, expected %s", transferred, describe(seen), describe(expected[0])));
           void'(expected.pop_front());
           void'(accepted_cycle.pop_front());
+          void'(behind_own.pop_front());
         end
         transferred++;
       end
@@ -135,6 +142,7 @@
         while (expected.size() > 0 && droppable(0)) begin
           void'(expected.pop_front());
           void'(accepted_cycle.pop_front());
+          void'(behind_own.pop_front());
           dropped_in_reset++;
         end
       end
@@ -152,7 +160,10 @@
       beat.data    = ld_in_data;
       expected.push_back(beat);
       accepted_cycle.push_back(cycle);
+      behind_own.push_back(last_taken_own);
     end
+    if (ld_in_valid === 1'b1 && ld_in_ready === 1'b1)
+      last_taken_own = !beat_forward;
 
     ld_out_ready <= !hold && ($urandom_range(99) < ready_percent);
   end
--- a/tb/hornpipe_mus_tb.sv
+++ b/tb/hornpipe_mus_tb.sv
@@ -705,21 +705,43 @@
       if (clk_cycle - start > timeout_cycles) begin
         fail($sformatf("%0d of %0d result packets after %0d cycles; core reset to go on", u_result.packets, count,
                        timeout_cycles));
-        @(negedge clk);
-        rst_n = 1'b0;
-        repeat (2) @(posedge clk);
-        u_load.abandon();
-        repeat (30) @(posedge clk);
-        @(negedge clk);
-        rst_n = 1'b1;
-        job_number  = 0;
-        next_buffer = 1'b0;
-        wait_ahb_idle();
-        wait_core_ready();
+        restart_core();
+        break;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // A long core reset that also drops the beats still queued, so that the next part starts clean
+  task automatic restart_core();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(posedge clk);
+    u_load.abandon();
+    repeat (30) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    job_number  = 0;
+    next_buffer = 1'b0;
+    wait_ahb_idle();
+    wait_core_ready();
+  endtask
+
+  // Everything expected has arrived. A miss is reported and cleared by a core reset, and the run goes on.
+  task automatic settle(input string what, input int timeout_cycles = 20000);
+    longint start;
+    start = clk_cycle;
+    while (u_load.pending() > 0 || u_east.pending() > 0 || u_result.pending() > 0 ||
+           u_ahb.completed != u_ahb.issued) begin
+      if (clk_cycle - start > timeout_cycles) begin
+        fail($sformatf("%s: %0d beats to send, %0d to forward, %0d result beats, %0d AHB transfers left", what,
+                       u_load.pending(), u_east.pending(), u_result.pending(), u_ahb.issued - u_ahb.completed));
+        restart_core();
         break;
       end
       @(posedge clk);
     end
+    repeat (200) @(posedge clk);
   endtask
 
   // Everything expected has arrived, and nothing more comes
@@ -1918,16 +1940,13 @@
     release_cut_frames(20000 + 10 * count);
   endtask
 
-  // The open frame is cut by an own first beat taken with ENABLE low, which is one more DISCARDED event
+  // The open frame is cut by a whole own frame, which is one more DISCARDED event. That frame's job
+  // gives its case's result with the weights that both buffers hold. The own carrier's last first
+  // beat is then a consumed one, so that later own beats without a first flag are stray beats.
   task automatic close_own_frame();
-    void'(u_ahb.write(CTRL_OFFSET, 32'h0));
-    wait_register(STATUS_OFFSET, 32'h1, 32'h0, "disabled");
-    queue_beat(random_beat(), ERRORS_OWN, 1'b1, 1'b1);
+    queue_frame(cut_case, ERRORS_OWN, 1'b0);
     expect_frame_error();
-    wait_load_empty();
-    repeat (20) @(posedge clk);
-    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
-    wait_register(STATUS_OFFSET, 32'h301, {22'h0, ERRORS_OWN, 8'h01}, "enabled again");
+    expect_result(cut_case);
     own_frame_open = 1'b0;
     release_cut_frames();
   endtask
@@ -2084,6 +2103,8 @@
     int          stray_count;
     cut_case = require_case(find_small_case(), "with at most 8 users");
     configure(ERRORS_OWN);
+    write_weights(cut_case, 1'b0);
+    write_weights(cut_case, 1'b1);
 
     // Word, halfword and byte reads
     note("read sizes");
@@ -2264,10 +2285,307 @@
   endtask
 
   // ==========================================================================
+  // Run: reset_frame
+  // ==========================================================================
+
+  task automatic run_reset_frame();
+    localparam logic [1:0] OWN = 2'd2;
+    localparam int AHEAD_CYCLES = 130;
+    localparam int SWEEP_FIRST  = -10;
+    localparam int SWEEP_LAST   = 1;
+    localparam int ROUNDS       = 4 + SWEEP_LAST - SWEEP_FIRST + 1;
+    string  timing_text [4];
+    int     old_case;
+    int     new_case;
+    int     other_case;
+    longint job_latency;
+    int     held_rounds;
+    int     free_rounds;
+    old_case    = require_case(find_full_case(0), "with 16 users");
+    new_case    = require_case(find_full_case(1), "a second with 16 users");
+    other_case  = require_case(find_full_case(2), "a third with 16 users");
+    timing_text = '{"presented while job 0 runs", "begun before job 0 ends", "sent after job 0 has ended",
+                    "with another carrier's beats presented while job 0 runs"};
+    job_latency = -1;
+    held_rounds = 0;
+    free_rounds = 0;
+
+    for (int timing = 0; timing < ROUNDS; timing++) begin
+      int     packets;
+      int     header;
+      int     taken;
+      int     reset_cycles;
+      int     offset;
+      string  round_text;
+      longint old_end;
+      longint frame_start;
+      reset_cycles = 2 + timing % 3;
+      offset = (timing == 1) ? -AHEAD_CYCLES : SWEEP_FIRST + timing - 4;
+      if (timing < 4)
+        round_text = timing_text[timing];
+      else
+        round_text = $sformatf("begun %0d cycles from the predicted header of job 0", offset);
+      note($sformatf("new frame %s, fabric reset of %0d hclk cycles", round_text, reset_cycles));
+      if (timing > 0)
+        restart_core();
+      packets = u_result.packets;
+      header  = u_result.header_cycle.size();
+
+      // Job 0 on buffer 0
+      configure(OWN);
+      write_weights(old_case, 1'b0);
+      release_buffer(1'b0);
+      queue_frame(old_case, OWN, 1'b0);
+      expect_result(old_case);
+      wait_load_empty();
+      old_end = u_load.last_accept_cycle;
+      wait_register(STATUS_OFFSET, 32'h2, 32'h2, "job 0 running");
+
+      // Fabric reset while job 0 runs
+      wait_ahb_idle();
+      @(negedge hclk);
+      hresetn = 1'b0;
+      repeat (reset_cycles) @(posedge hclk);
+      @(negedge hclk);
+      hresetn = 1'b1;
+
+      // Reconfigured as soon as the core's ready flag reads 1
+      begin
+        logic [31:0] host;
+        logic [1:0]  result;
+        int          reads;
+        reads = 0;
+        do begin
+          u_ahb.read(HOST_STATUS_OFFSET, host, result);
+          reads++;
+          if (reads > 100)
+            abort_run("core ready flag still low after 100 reads since the fabric reset");
+        end while (host[0] !== 1'b1);
+      end
+      void'(u_ahb.write(CARRIER_OFFSET, 32'(OWN)));
+      void'(u_ahb.write(CTRL_OFFSET, 32'h1));
+      write_weights(new_case, 1'b0);
+      write_weights(other_case, 1'b1);
+      void'(u_ahb.write(READY_OFFSET, 32'h3));
+      check_register(STATUS_OFFSET, {22'h0, OWN, 8'h03}, 32'h303);
+      next_buffer = 1'b0;
+      expect_result(new_case);
+
+      // The new frame at one beat a cycle
+      if (timing == 0) begin
+        queue_frame(new_case, OWN, 1'b0);
+        repeat (FRAME_BEATS + 40) @(posedge clk);
+        taken = FRAME_BEATS - u_load.pending();
+        check_register(STATUS_OFFSET, 32'h2, 32'h2);
+        if (taken > 2)
+          fail($sformatf("%0d beats of the new frame taken while job 0 runs, expected at most 2", taken));
+      end else if (timing == 2) begin
+        wait_packets(packets + 1);
+        queue_frame(new_case, OWN, 1'b0);
+      end else if (timing == 3) begin
+        int forwarded;
+        for (int b = 0; b < FRAME_BEATS; b++) begin
+          queue_frame(new_case, OWN, 1'b0, b, b, b == 0);
+          if (b % 10 == 0)
+            queue_beat(random_beat(), 2'd3, b == 0, 1'b1);
+        end
+        forwarded = u_east.transferred;
+        repeat (FRAME_BEATS + 66) @(posedge clk);
+        taken = FRAME_BEATS + 26 - u_load.pending();
+        forwarded = u_east.transferred - forwarded;
+        check_register(STATUS_OFFSET, 32'h2, 32'h2);
+        if (taken > 2)
+          fail($sformatf("%0d beats taken behind the new frame's first beat while job 0 runs, expected at most 2",
+                         taken));
+        if (forwarded > 0)
+          fail($sformatf("%0d beats behind the new frame's first beat forwarded while job 0 runs", forwarded));
+      end else begin
+        longint target;
+        target = old_end + job_latency + offset;
+        if (job_latency < 0 || clk_cycle >= target)
+          fail($sformatf("new frame not begun in time (cycle %0d, target %0d)", clk_cycle, target));
+        while (clk_cycle < target)
+          @(posedge clk);
+        frame_start = clk_cycle;
+        queue_frame(new_case, OWN, 1'b0);
+      end
+
+      // Job 0's packet, then the new frame's as job 1 on buffer 0
+      wait_packets(packets + 1);
+      wait_load_empty(20000);
+      if (timing == 0) begin
+        job_latency = u_result.header_cycle[header] - old_end;
+        note($sformatf("job 0 header %0d cycles after the last beat of its frame", job_latency));
+      end
+      if (timing == 1) begin
+        note($sformatf("job 0 header at cycle %0d, new frame from cycle %0d to %0d", u_result.header_cycle[header],
+                       frame_start, u_load.last_accept_cycle));
+        if (u_result.header_cycle[header] <= frame_start || u_result.header_cycle[header] >= u_load.last_accept_cycle)
+          fail("job 0 did not end while the new frame was presented");
+      end
+      // A frame that is not held is taken at one beat a cycle from the second edge after it is queued, so its
+      // last beat comes FRAME_BEATS + 1 edges after the queueing edge.
+      if (timing >= 4) begin
+        note($sformatf("job 0 header at cycle %0d, new frame from cycle %0d to %0d", u_result.header_cycle[header],
+                       frame_start, u_load.last_accept_cycle));
+        if (u_load.last_accept_cycle - frame_start > FRAME_BEATS + 1)
+          held_rounds++;
+        else
+          free_rounds++;
+      end
+      repeat (50) @(posedge clk);
+      check_register(FRAME_ERRORS_OFFSET, 32'h0);
+      wait_packets_or_recover(packets + 2, 6000);
+      if (u_result.packets == packets + 2) begin
+        check_register(JOB_COUNT_OFFSET, 32'h2);
+        check_register(READY_OFFSET, 32'h2);
+        check_register(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, OWN, 1'b1));
+      end
+      settle($sformatf("new frame %s", round_text));
+    end
+
+    // The sweep must see the first beat held in some rounds and not in others
+    note($sformatf("sweep: first beat held in %0d rounds, taken at once in %0d", held_rounds, free_rounds));
+    if (held_rounds == 0 || free_rounds == 0)
+      fail("the sweep did not cross the end of the emptying");
+    drain();
+  endtask
+
+  // ==========================================================================
+  // Run: carrier_change
+  // ==========================================================================
+
+  task automatic run_carrier_change();
+    localparam int USERS = 3;
+    localparam int FOREIGN_SPLIT = 28;
+    localparam int OWN_SPLIT = 138;
+    int first_case;
+    int second_case;
+    int packets;
+    first_case  = require_case(find_full_case(0), "with 16 users");
+    second_case = require_case(find_full_case(1), "a second with 16 users");
+
+    // Carrier 0's frame forwarded and carrier 2's consumed, both begun while the carrier is 2
+    note("carrier changed from 2 to 0 inside an own frame, with a carrier 0 frame interleaved");
+    configure(2'd2);
+    write_weights(first_case, 1'b0, USERS);
+    write_weights(second_case, 1'b1, USERS);
+    void'(u_ahb.write(READY_OFFSET, 32'h3));
+    packets = u_result.packets;
+    queue_foreign_frame(2'd0, FOREIGN_SPLIT);
+    queue_frame(first_case, 2'd2, 1'b0, 0, OWN_SPLIT - 1);
+    wait_load_empty();
+    configure(2'd0);
+    expect_result(first_case, USERS);
+
+    // The rest of both frames beat by beat, none with ld_in_first
+    for (int b = 0; b < FRAME_BEATS - FOREIGN_SPLIT; b++) begin
+      queue_beat(random_beat(), 2'd0, 1'b0, 1'b1);
+      if (OWN_SPLIT + b < FRAME_BEATS)
+        queue_frame(first_case, 2'd2, 1'b0, OWN_SPLIT + b, OWN_SPLIT + b, 1'b0);
+    end
+    wait_load_empty(20000);
+    repeat (50) @(posedge clk);
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    wait_packets_or_recover(packets + 1);
+    settle("carrier 2 frame finished as carrier 0");
+
+    // Carrier changed from 0 to 1 inside an own frame with no other frame
+    note("carrier changed from 0 to 1 inside an own frame");
+    packets = u_result.packets;
+    queue_frame(second_case, 2'd0, 1'b0, 0, OWN_SPLIT - 1);
+    wait_load_empty();
+    configure(2'd1);
+    expect_result(second_case, USERS);
+    queue_frame(second_case, 2'd0, 1'b0, OWN_SPLIT, FRAME_BEATS - 1, 1'b0);
+    wait_load_empty(20000);
+    repeat (50) @(posedge clk);
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    wait_packets_or_recover(packets + 1);
+    settle("carrier 0 frame finished as carrier 1");
+
+    // An own-carrier frame forwarded while ENABLE is low, finished after ENABLE is set
+    note("own carrier's frame begun with ENABLE low and finished with ENABLE high");
+    restart_core();
+    configure(2'd1);
+    void'(u_ahb.write(CTRL_OFFSET, 32'h0));
+    wait_register(STATUS_OFFSET, 32'h1, 32'h0, "ENABLE low in the core");
+    queue_frame(first_case, 2'd1, 1'b1, 0, 99);
+    wait_load_empty();
+    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
+    wait_register(STATUS_OFFSET, 32'h301, 32'h101, "ENABLE high in the core");
+    queue_frame(first_case, 2'd1, 1'b1, 100, FRAME_BEATS - 1, 1'b0);
+    wait_load_empty(20000);
+    repeat (50) @(posedge clk);
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    check_register(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, 2'd1, 1'b0));
+    settle("forwarded frame finished with ENABLE high");
+
+    // The next own frame loads as job 0
+    write_weights(first_case, 1'b0, USERS);
+    release_buffer(1'b0);
+    packets = u_result.packets;
+    queue_frame(first_case, 2'd1, 1'b0);
+    expect_result(first_case, USERS);
+    wait_packets_or_recover(packets + 1);
+    settle("own frame after the forwarded frame");
+
+    // A forwarded first beat of the own frame's carrier cuts that frame short
+    note("own frame cut short by a forwarded first beat of its carrier");
+    restart_core();
+    configure(2'd2);
+    write_weights(second_case, 1'b0, USERS);
+    write_weights(first_case, 1'b1, USERS);
+    void'(u_ahb.write(READY_OFFSET, 32'h3));
+    packets = u_result.packets;
+    queue_frame(second_case, 2'd2, 1'b0, 0, 99);
+    wait_load_empty();
+    configure(2'd0);
+    expect_frame_error();
+
+    // Beats of the new own carrier with no frame of it open are stray, and the old frame goes on
+    queue_stray_beats(2'd0, 3, 1'b0);
+    queue_frame(second_case, 2'd2, 1'b0, 100, 149, 1'b0);
+    queue_foreign_frame(2'd2, 40);
+    wait_load_empty(20000);
+    repeat (50) @(posedge clk);
+    check_register(FRAME_ERRORS_OFFSET, 32'h0003_0001);
+    wait_packets_or_recover(packets + 1);
+
+    // The next own frame pairs with buffer 1
+    queue_frame(first_case, 2'd0, 1'b0);
+    expect_result(first_case, USERS);
+    wait_packets_or_recover(packets + 2);
+    drain();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
+  task automatic run_named(input string name);
+    case (name)
+      "workload":       run_workload();
+      "turnaround":     run_turnaround();
+      "idle":           run_idle();
+      "core_reset":     run_core_reset();
+      "fabric_reset":   run_fabric_reset();
+      "stream_errors":  run_stream_errors();
+      "backpressure":   run_backpressure();
+      "review":         run_review();
+      "limits":         run_limits();
+      "ahb":            run_ahb();
+      "frame_errors":   run_frame_errors();
+      "reset_frame":    run_reset_frame();
+      "carrier_change": run_carrier_change();
+      default:          fail($sformatf("unknown run %s", name));
+    endcase
+  endtask
+
+  // A second run may follow the first in the same simulation, after a core
+  // reset of the port rule's length.
   initial begin
+    string then_name;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_directory));
     void'($value$plusargs("lanes=%d", lanes));
@@ -2276,20 +2594,13 @@
     $display("run %s, %0d lanes, clk period %0.3f ns, seed %0d", test_name, lanes, clk_period_ns, seed);
     load_cases();
     initial_reset();
-    case (test_name)
-      "workload":      run_workload();
-      "turnaround":    run_turnaround();
-      "idle":          run_idle();
-      "core_reset":    run_core_reset();
-      "fabric_reset":  run_fabric_reset();
-      "stream_errors": run_stream_errors();
-      "backpressure":  run_backpressure();
-      "review":        run_review();
-      "limits":        run_limits();
-      "ahb":           run_ahb();
-      "frame_errors":  run_frame_errors();
-      default:         fail($sformatf("unknown run %s", test_name));
-    endcase
+    run_named(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      note($sformatf("run %s follows", then_name));
+      core_reset(PORT_RULE_CYCLES);
+      wait_core_ready();
+      run_named(then_name);
+    end
     end_run();
   end
 
