ECO 1 for release 1.1: FRAME_ERRORS cleared on read. The RTL, bench and
model changes, which make eco1_source applies to a copy (patch -p1).

--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -187,9 +187,17 @@
 
   // Read address and data, held across the handshake
 
+  // A FRAME_ERRORS read tells the core in bits 4:3 of its word which count
+  // it leaves (bit 3 DISCARDED, bit 4 STRAY), so that the request needs no
+  // crossing of its own. These words alias no register, since every
+  // register word is below 8.
+
+  wire keep_discarded = size_byte | (size_half & capture_address[1]);
+  wire keep_stray     = size_byte | (size_half & !capture_address[1]);
+
   always @(posedge hclk) begin
     if (state == READ_WAIT && !read_request) begin
-      read_address <= word;
+      read_address <= is_errors ? {5'd0, keep_stray, keep_discarded, 3'd5} : word;
     end
   end
 
--- a/rtl/core_registers.v
+++ b/rtl/core_registers.v
@@ -27,6 +27,7 @@
   input      [1:0]  result_pending,
   input      [7:0]  job_number,
   output reg        counters_clear,
+  output     [1:0]  counters_read_clear,
   output reg [1:0]  ready,
   input      [1:0]  ready_clear,
   input             copy_request,
@@ -178,12 +179,23 @@
     case (read_word)
       10'd3:   register_value = {21'd0, next_buffer, carrier, result_pending, gram_state, job_running, enable};
       10'd4:   register_value = {30'd0, ready};
-      10'd5:   register_value = {stray_count, discarded_count};
+      10'd5,
+      10'd13,
+      10'd21,
+      10'd29:  register_value = {stray_count, discarded_count};
       10'd6:   register_value = {24'd0, job_number};
       default: register_value = 32'd0;
     endcase
   end
 
+  // A FRAME_ERRORS read clears the counts that it returns whole, at the edge
+  // that takes them. Bits 4:3 of its word mark a count that the read leaves
+  // (a halfword or byte read), which the slave sets.
+
+  wire read_errors = read_word[9:5] == 5'd0 && read_word[2:0] == 3'd5;
+
+  assign counters_read_clear = {2{read_register && read_errors}} & ~read_word[4:3];
+
   wire [31:0] memory_value = read_word[0] ? weight_data[63:32] : weight_data[31:0];
 
   assign read_result = state == READ_REPLY ? memory_value : register_value;
--- a/rtl/frame_control.v
+++ b/rtl/frame_control.v
@@ -8,6 +8,7 @@
   input             flush,
   input      [1:0]  release_buffer,
   input             counters_clear,
+  input      [1:0]  counters_read_clear,
   input      [1:0]  carrier,
   input             inner_valid,
   input             beat_first,
@@ -159,16 +160,24 @@
   assign gram_state = {state[1], state[0]};
 
   // Error counters
+  // An event in the cycle of a clear is counted after it.
+  wire discarded_clear = counters_clear || counters_read_clear[0];
+  wire stray_clear     = counters_clear || counters_read_clear[1];
+
   always @(posedge clk) begin
-    if (rst || counters_clear)
+    if (rst)
       discarded_count <= 16'd0;
+    else if (discarded_clear)
+      discarded_count <= {15'd0, discard};
     else if (discard && discarded_count != 16'hFFFF)
       discarded_count <= discarded_count + 16'd1;
   end
 
   always @(posedge clk) begin
-    if (rst || counters_clear)
+    if (rst)
       stray_count <= 16'd0;
+    else if (stray_clear)
+      stray_count <= {15'd0, accept && is_stray};
     else if (accept && is_stray && stray_count != 16'hFFFF)
       stray_count <= stray_count + 16'd1;
   end
--- a/rtl/hornpipe_mus.v
+++ b/rtl/hornpipe_mus.v
@@ -62,6 +62,7 @@
   wire [15:0]   discarded_count;
   wire [15:0]   stray_count;
   wire          counters_clear;
+  wire [1:0]    counters_read_clear;
 
   // Gram bank ports
   wire [7:0]    bank_wr_valid;
@@ -126,6 +127,7 @@
     .discarded_count  (discarded_count),
     .stray_count      (stray_count),
     .counters_clear   (counters_clear),
+    .counters_read_clear (counters_read_clear),
     .weight_valid     (weight_valid),
     .weight_group     (weight_group),
     .weight_word      (weight_word),
@@ -171,7 +173,8 @@
     .gram_flush       (gram_flush),
     .discarded_count  (discarded_count),
     .stray_count      (stray_count),
-    .counters_clear   (counters_clear)
+    .counters_clear   (counters_clear),
+    .counters_read_clear (counters_read_clear)
   );
 
   // Gram banks
--- a/rtl/load_port.v
+++ b/rtl/load_port.v
@@ -28,7 +28,8 @@
   input           gram_flush,
   output [15:0]   discarded_count,
   output [15:0]   stray_count,
-  input           counters_clear
+  input           counters_clear,
+  input  [1:0]    counters_read_clear
 );
 
   // ==========================================================================
@@ -61,7 +62,8 @@
                     || (queue_busy != 8'd0)
                     || (gram_release != 2'd0)
                     || gram_flush
-                    || counters_clear;
+                    || counters_clear
+                    || (counters_read_clear != 2'd0);
 
   clock_gate u_gate (
     .clk         (clk),
@@ -141,6 +143,7 @@
     .flush           (gram_flush),
     .release_buffer  (gram_release),
     .counters_clear  (counters_clear),
+    .counters_read_clear (counters_read_clear),
     .carrier         (carrier),
     .inner_valid     (inner_valid),
     .beat_first      (ld_out_first),
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -34,6 +34,7 @@
   input  [15:0]   discarded_count,
   input  [15:0]   stray_count,
   output          counters_clear,
+  output [1:0]    counters_read_clear,
   output          weight_valid,
   output [3:0]    weight_group,
   output [63:0]   weight_word,
@@ -207,6 +208,7 @@
     .result_pending   (result_pending),
     .job_number       (job_number),
     .counters_clear   (counters_clear),
+    .counters_read_clear (counters_read_clear),
     .ready            (ready),
     .ready_clear      (ready_clear),
     .copy_request     (copy_request),
diff --git a/design.json b/design.json
index 0a9933b..17b2078 100644
--- a/design.json
+++ b/design.json
@@ -87,7 +87,8 @@
       "+test=backpressure +seed=2",
       "+test=review",
       "+test=limits",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=frame_errors"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/hornpipe_model.py b/model/hornpipe_model.py
index 41dade7..e32c2b6 100644
--- a/model/hornpipe_model.py
+++ b/model/hornpipe_model.py
@@ -363,3 +363,57 @@ def parameter_word(regularization, max_users, threshold):
     return ((regularization & 0xFFFF)
             | (max_users & 0x1F) << 16
             | (threshold & 0xFFFFFFFF) << 32)
+
+
+# ----------------------------------------------------------------------------
+# Error counts
+# ----------------------------------------------------------------------------
+
+FRAME_ERRORS_OFFSET = 0x014
+COUNT_LIMIT = 0xFFFF
+
+
+def read_clears(offset, size):
+    """(DISCARDED, STRAY) cleared by a FRAME_ERRORS read of size bytes."""
+    assert FRAME_ERRORS_OFFSET <= offset < FRAME_ERRORS_OFFSET + 4
+    assert size in (1, 2, 4) and offset % size == 0
+    if size == 4:
+        return True, True
+    if size == 2:
+        return offset == FRAME_ERRORS_OFFSET, offset == FRAME_ERRORS_OFFSET + 2
+    return False, False
+
+
+def next_count(count, event, clear):
+    # An event in the clearing cycle is counted after the clear
+    if clear:
+        return int(event)
+    return min(count + int(event), COUNT_LIMIT)
+
+
+class ErrorCounts:
+    """DISCARDED and STRAY, one core cycle at a time."""
+
+    def __init__(self):
+        self.discarded = 0
+        self.stray = 0
+
+    def word(self):
+        return self.stray << 16 | self.discarded
+
+    def reset(self):
+        self.discarded = 0
+        self.stray = 0
+
+    def cycle(self, discard=False, stray=False, read=None, write=False):
+        """One core cycle, with the read (offset, size) that the core takes
+        in it, if any. Returns the word that the read returns."""
+        value = self.word()
+        clear_discarded = clear_stray = write
+        if read is not None:
+            read_discarded, read_stray = read_clears(*read)
+            clear_discarded = clear_discarded or read_discarded
+            clear_stray = clear_stray or read_stray
+        self.discarded = next_count(self.discarded, discard, clear_discarded)
+        self.stray = next_count(self.stray, stray, clear_stray)
+        return value if read is not None else None
diff --git a/model/test_model.py b/model/test_model.py
index db44315..1b77a9b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,7 @@
 
 import math
 import os
+import random
 import subprocess
 import sys
 import tempfile
@@ -206,6 +207,105 @@ class PortTimingTest(unittest.TestCase):
             model.WEIGHT_COPY_CYCLES * model.CORE_PERIOD_PS)
 
 
+class ErrorCountTest(unittest.TestCase):
+    WORD = (model.FRAME_ERRORS_OFFSET, 4)
+    DISCARDED_HALF = (model.FRAME_ERRORS_OFFSET, 2)
+    STRAY_HALF = (model.FRAME_ERRORS_OFFSET + 2, 2)
+
+    def counts(self, discarded, stray):
+        counts = model.ErrorCounts()
+        for _ in range(discarded):
+            counts.cycle(discard=True)
+        for _ in range(stray):
+            counts.cycle(stray=True)
+        return counts
+
+    def test_events(self):
+        counts = self.counts(3, 5)
+        self.assertEqual((counts.discarded, counts.stray), (3, 5))
+        counts.cycle(discard=True, stray=True)
+        self.assertEqual(counts.word(), 6 << 16 | 4)
+        counts.cycle()
+        self.assertEqual(counts.word(), 6 << 16 | 4)
+
+    def test_saturation(self):
+        counts = self.counts(70000, 65536)
+        self.assertEqual(counts.word(), 0xFFFF_FFFF)
+        self.assertEqual(counts.cycle(read=self.WORD), 0xFFFF_FFFF)
+        counts.cycle(stray=True)
+        counts.cycle(discard=True)
+        counts.cycle(discard=True)
+        self.assertEqual(counts.cycle(read=self.WORD), 1 << 16 | 2)
+
+    def test_read_sizes(self):
+        for offset in range(model.FRAME_ERRORS_OFFSET, model.FRAME_ERRORS_OFFSET + 4):
+            self.assertEqual(model.read_clears(offset, 1), (False, False))
+        self.assertEqual(model.read_clears(*self.DISCARDED_HALF), (True, False))
+        self.assertEqual(model.read_clears(*self.STRAY_HALF), (False, True))
+        self.assertEqual(model.read_clears(*self.WORD), (True, True))
+        with self.assertRaises(AssertionError):
+            model.read_clears(model.FRAME_ERRORS_OFFSET + 1, 2)
+
+    def test_reads_return_the_word(self):
+        counts = self.counts(0x135, 0x246)
+        for offset in range(model.FRAME_ERRORS_OFFSET, model.FRAME_ERRORS_OFFSET + 4):
+            self.assertEqual(counts.cycle(read=(offset, 1)), 0x246 << 16 | 0x135)
+        self.assertEqual(counts.cycle(read=self.STRAY_HALF), 0x246 << 16 | 0x135)
+        self.assertEqual(counts.word(), 0x135)
+        self.assertEqual(counts.cycle(read=self.DISCARDED_HALF), 0x135)
+        self.assertEqual(counts.word(), 0)
+        counts = self.counts(7, 9)
+        counts.cycle(read=self.DISCARDED_HALF)
+        self.assertEqual(counts.word(), 9 << 16)
+
+    def test_write_clears_both(self):
+        counts = self.counts(4, 8)
+        counts.cycle(write=True)
+        self.assertEqual(counts.word(), 0)
+
+    def test_event_in_clearing_cycle(self):
+        for read in (self.WORD, self.DISCARDED_HALF, self.STRAY_HALF, None):
+            counts = self.counts(10, 20)
+            value = counts.cycle(discard=True, stray=True, read=read, write=read is None)
+            if read is not None:
+                self.assertEqual(value, 20 << 16 | 10)
+            clear_discarded, clear_stray = model.read_clears(*read) if read else (True, True)
+            self.assertEqual(counts.discarded, 1 if clear_discarded else 11)
+            self.assertEqual(counts.stray, 1 if clear_stray else 21)
+
+    def test_every_event_read_once(self):
+        generator = random.Random(5)
+        counts = model.ErrorCounts()
+        sent = [0, 0]
+        returned = [0, 0]
+        for _ in range(20000):
+            discard = generator.random() < 0.3
+            stray = generator.random() < 0.7
+            sent[0] += discard
+            sent[1] += stray
+            choice = generator.random()
+            read = None
+            if choice < 0.05:
+                read = self.WORD
+            elif choice < 0.08:
+                read = self.DISCARDED_HALF
+            elif choice < 0.11:
+                read = self.STRAY_HALF
+            value = counts.cycle(discard=discard, stray=stray, read=read)
+            if read is not None:
+                clear_discarded, clear_stray = model.read_clears(*read)
+                returned[0] += (value & 0xFFFF) if clear_discarded else 0
+                returned[1] += (value >> 16) if clear_stray else 0
+        returned[0] += counts.discarded
+        returned[1] += counts.stray
+        self.assertEqual(returned, sent)
+
+    def test_reset(self):
+        counts = self.counts(2, 3)
+        counts.reset()
+        self.assertEqual(counts.word(), 0)
+
+
 class CommittedCasesTest(unittest.TestCase):
     def test_cases_match_generator(self):
         with tempfile.TemporaryDirectory() as directory:
diff --git a/tb/README.rst b/tb/README.rst
index d421b3a..c2d2aaf 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,8 +68,9 @@ The following checks are made in every run, whatever it exercises.
   ``ld_in_ready`` is low in the first clk cycle after ``rst_n`` rises. Beats
   and packets that the reset catches inside the design may be lost, and
   nothing else may.
-* A watchdog ends the run with a failure after 200 us of simulated time, and
-  every wait inside a run has its own time limit.
+* A watchdog ends the run with a failure after 200 us of simulated time (800
+  us in the frame_errors run, whose saturation takes about 360 us), and every
+  wait inside a run has its own time limit.
 
 3 Runs
 ======
@@ -135,9 +136,10 @@ stream_errors   A frame cut short by a new first beat, one beat short of 260,
                 low; stray beats; other carriers' beats at random places
                 inside an own 16-user frame; FRAME_ERROR packets that keep
                 later frames paired with their own weights; FRAME_ERRORS read
-                and cleared; 250 one-beat frames that take the job number past
-                256. The first part has gaps in the load stream and random
-                east stalls.
+                by bytes, cleared by a write, and read again, each read
+                returning the counts since the one before; 250 one-beat frames
+                that take the job number past 256. The first part has gaps in
+                the load stream and random east stalls.
 backpressure    The result stream held until both result buffers wait and
                 both Gram buffers are full, checked in STATUS while the load
                 stream stalls; then the east port held for 1,500 cycles and
@@ -152,13 +154,43 @@ review          First job right after reset, as carrier 2, with the lane-0
                 load stalls on full write queues.
 limits          Every model case in order, each paired with its own weights.
 ahb             Every size and byte lane of every register and of the weight
-                memory, read back; back-to-back reads of words that differ;
-                byte and halfword writes merged into weight
+                memory, read back; FRAME_ERRORS read by bytes and halfwords
+                that leave STRAY, cleared by writes of each size, and by reads
+                of the STRAY half and of the word; back-to-back reads of words
+                that differ; byte and halfword writes merged into weight
                 words; sizes above a word, misaligned, unmapped and read-only
-                transfers; CARRIER written while ENABLE is 1; IDLE, BUSY,
-                SEQ and unselected transfers; transfers behind another slave's
-                wait states; a master that cancels its next transfer after
-                ERROR.
+                transfers, which must leave FRAME_ERRORS as it was; CARRIER
+                written while ENABLE is 1; IDLE, BUSY, SEQ and unselected
+                transfers; transfers behind another slave's wait states; a
+                master that cancels its next transfer after ERROR.
+frame_errors    The error counts of the interface specification, section 5.4.
+                DISCARDED events are one-beat own frames, each cut short by
+                the next, and STRAY events are stray beats. Each byte,
+                halfword and word read returns the register on its lanes and
+                clears only the counts that it returns whole, a read returns
+                only the counts since the read before, and a write of each size
+                clears both. 3,000 stray beats at one a cycle while word reads
+                and STRAY halfword reads clear the count: what the reads
+                return and the count left must add up to 3,000, so an event
+                lost or counted twice in a clearing cycle shows. A single
+                event of each kind moved one clk cycle a step across the
+                clearing edge of a word read, of the read of its own half and
+                of a write, each issued at one phase of hclk to clk so that
+                the edge stays put: a read must return the event or leave it,
+                never both or neither, a write must leave at most one, and the
+                sweep must find the event on both sides of the edge. 65,538
+                events of each kind read as 0xFFFF, then the events after
+                them. Reads cut by rst_n at 12 points across the handshake,
+                each ending with ERROR or with OKAY and the counts that the
+                core took, with a stray beat and an AHB read in the first
+                cycle after each reset. A read queued behind eight posted
+                writes and cut by hresetn is dropped, and a read in the first
+                hclk cycle after the reset is held and returns the kept
+                counts. Word and halfword reads that find the write FIFO
+                empty, cut by hresetn at 12 points from their first data phase
+                cycle on: the counts that each would have returned are lost
+                and never kept, or the read ended before the reset, and the
+                sweep must show the loss.
 =============== ==============================================================
 
 Cases are chosen from tests/cases by what their results show (16 users with
@@ -179,7 +211,8 @@ Plusarg         Default             Meaning
 +seed=N         none                seed of the random stalls and data
 +period_ns=T    0.909               clk period in ns
 +cases=DIR      tests/cases         folder of the case files
-+watchdog_us=T  200                 watchdog time in us
++watchdog_us=T  200, frame_errors    watchdog time in us
+                800
 =============== =================== ==========================================
 
 5 Failure on a bad input
@@ -207,6 +240,33 @@ word that the mirror assembly still holds for buffer 0, the turnaround run
 fails on a header 74 cycles after the 260th beat that follows a gap, against
 77 without one.
 
+The FRAME_ERRORS checks were run on the release 1.0 RTL, which clears the
+counts only on a write. The frame_errors run failed with 260 errors (read
+sizes, counts between reads, the stray stream, the read sweeps, saturation
+and every reset case), the ahb run with 4 and the stream_errors run with 2,
+each on a read that returned a count that should have been cleared. The
+clearing-cycle checks were also run on copies of the frame control with one
+change each, as given in the table below. Each read sweep found its clearing
+edge at step 10 and each write sweep at step 9.
+
+=============================== ==============================================
+Frame control copy              frame_errors run
+=============================== ==============================================
+read clear loses a DISCARDED    fails at step 10 of the word and halfword read
+event in its cycle              sweeps: 0 returned and 0 left of one event
+read clear loses a STRAY event  fails on the stray stream (2,906 of 3,000
+in its cycle                    beats after 94 reads) and at step 10 of both
+                                read sweeps
+read clear counts a STRAY       fails on the stray stream (3,094 of 3,000)
+event in its cycle twice        and at step 10 of both read sweeps
+write clear counts a DISCARDED  fails at step 9 of the write sweep: 2 left of
+event in its cycle twice        one event
+write clear counts a STRAY      fails at step 9 of the write sweep: 2 left of
+event in its cycle twice        one event
+write clear loses a STRAY event passes, as section 7 explains
+in its cycle
+=============================== ==============================================
+
 6 Four-state reset check
 ========================
 
@@ -302,12 +362,17 @@ The following items are not checked by this bench.
 
 * The Gram write queues' occupancy. The bench cannot see inside the design,
   so an overflow shows only through wrong results.
-* Saturation of the FRAME_ERRORS counts, which needs 65,535 errors.
 * Scan chains and ``scan_out``, which the scan shift simulation
   (``make scan_shift``, tb/scan) checks on the final netlist instead.
   tb/power holds a second top that dumps the activity of the workload and
   idle runs on the final netlist for the idle power check
   (``make idle_power``).
+* Whether an event in the clearing cycle of a FRAME_ERRORS write is counted
+  after the clear. A write clears in the core cycle in which the core applies
+  it, which no port shows, so an event lost in that cycle looks the same at
+  the ports as a clear one cycle later. The frame_errors run checks only that
+  a write leaves at most one of a single event, which catches an event
+  counted twice.
 * A weight write while its buffer's READY flag is set, whose outcome is left
   to the order of the write and the job start.
 * A CARRIER change between frames while ENABLE is low, other than after a
diff --git a/tb/hornpipe_mus_tb.sv b/tb/hornpipe_mus_tb.sv
index 4ad7920..d9b2c45 100644
--- a/tb/hornpipe_mus_tb.sv
+++ b/tb/hornpipe_mus_tb.sv
@@ -246,8 +246,11 @@ module hornpipe_mus_tb;
   // Watchdog: every run ends well inside this time.
   real watchdog_us = 200.0;
 
+  // Saturating both counts takes most of the frame_errors run.
   initial begin
     #1;
+    if (test_name == "frame_errors")
+      watchdog_us = 800.0;
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
     #(watchdog_us * 1000.0);
     abort_run($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
@@ -656,7 +659,8 @@ module hornpipe_mus_tb;
 
   // rst_n low for exactly `cycles` rising clk edges, changed on falling edges. A beat offered
   // after the pulse is driven from the last low edge, so the first edge that sees rst_n high sees it.
-  task automatic core_reset(input int cycles, input bit offer_beat = 1'b0, input bit read_after = 1'b0);
+  task automatic core_reset(input int cycles, input bit offer_beat = 1'b0, input bit read_after = 1'b0,
+                            input logic [11:0] after_address = STATUS_OFFSET);
     string beat_text;
     string read_text;
     beat_text = offer_beat ? ", beat offered right after" : "";
@@ -673,7 +677,7 @@ module hornpipe_mus_tb;
     @(negedge clk);
     rst_n = 1'b1;
     if (read_after)
-      void'(u_ahb.read_check(STATUS_OFFSET, 32'h0, 32'h0, 3'd2,
+      void'(u_ahb.read_check(after_address, 32'h0, 32'h0, 3'd2,
                              cycles >= PORT_RULE_CYCLES ? EXPECT_ERROR : EXPECT_EITHER));
     job_number  = 0;
     next_buffer = 1'b0;
@@ -1059,7 +1063,8 @@ module hornpipe_mus_tb;
     queue_frame(other_case, OWN, 1'b0, 100, 259, 1'b0);
     wait_load_empty();
     repeat (50) @(posedge clk);
-    check_register(FRAME_ERRORS_OFFSET, 32'd160 << 16);
+    for (int b = 0; b < 4; b++)
+      void'(u_ahb.read_check(12'(FRAME_ERRORS_OFFSET + b), 32'd160 << 16, 32'hFFFF_FFFF, 3'd0));
     void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'h0));
     check_register(FRAME_ERRORS_OFFSET, 32'h0);
 
@@ -1326,7 +1331,8 @@ module hornpipe_mus_tb;
     wait_packets(6);
     wait_load_empty();
     repeat (20) @(posedge clk);
-    check_register(FRAME_ERRORS_OFFSET, (32'd8 << 16) | 32'd2);
+    for (int b = 0; b < 4; b++)
+      void'(u_ahb.read_check(12'(FRAME_ERRORS_OFFSET + b), (32'd8 << 16) | 32'd2, 32'hFFFF_FFFF, 3'd0));
     void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'h5A5A_5A5A));
     check_register(FRAME_ERRORS_OFFSET, 32'h0);
 
@@ -1354,7 +1360,9 @@ module hornpipe_mus_tb;
     queue_frame(job_case[7], OWN, 1'b0);
     expect_result(job_case[7]);
     wait_packets(8);
-    check_register(FRAME_ERRORS_OFFSET, 32'h1);
+
+    // Nothing counted since the read that cleared job 6's count
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
 
     // Job numbers wrap at 256: one-beat frames, each cut short by the next
     note("job numbers past 256");
@@ -1371,7 +1379,7 @@ module hornpipe_mus_tb;
     join_none
     wait_packets(9 + WRAP_JOBS, 400000);
     check_register(JOB_COUNT_OFFSET, 32'((9 + WRAP_JOBS) % 256));
-    check_register(FRAME_ERRORS_OFFSET, 32'(1 + WRAP_JOBS));
+    check_register(FRAME_ERRORS_OFFSET, 32'(WRAP_JOBS));
     drain();
   endtask
 
@@ -1648,19 +1656,23 @@ module hornpipe_mus_tb;
     void'(u_ahb.write(READY_OFFSET, 32'h0000_0002, 3'd1));
     check_every_size(READY_OFFSET, 32'h3);
 
-    // FRAME_ERRORS: stray beats counted, any write clears both counts
+    // FRAME_ERRORS: stray beats counted, byte reads and the DISCARDED half leave STRAY, any write
+    // clears both counts, and a read of the STRAY half or the word clears it
     wait_ahb_idle();
     queue_stray_beats(2'd1, 5, 1'b0);
     wait_load_empty();
     repeat (20) @(posedge clk);
-    check_every_size(FRAME_ERRORS_OFFSET, 32'd5 << 16);
+    for (int b = 0; b < 4; b++)
+      void'(u_ahb.read_check(12'(FRAME_ERRORS_OFFSET + b), 32'd5 << 16, 32'hFFFF_FFFF, 3'd0));
+    void'(u_ahb.read_check(FRAME_ERRORS_OFFSET, 32'd5 << 16, 32'hFFFF_FFFF, 3'd1));
+    void'(u_ahb.read_check(FRAME_ERRORS_OFFSET + 12'd2, 32'd5 << 16, 32'hFFFF_FFFF, 3'd0));
     void'(u_ahb.write(FRAME_ERRORS_OFFSET + 12'd3, 32'h0000_0000, 3'd0));
     check_register(FRAME_ERRORS_OFFSET, 32'h0);
     wait_ahb_idle();
     queue_stray_beats(2'd1, 2, 1'b0);
     wait_load_empty();
     repeat (20) @(posedge clk);
-    check_register(FRAME_ERRORS_OFFSET, 32'd2 << 16);
+    void'(u_ahb.read_check(FRAME_ERRORS_OFFSET + 12'd2, 32'd2 << 16, 32'hFFFF_FFFF, 3'd0));
     void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'h0000_0000, 3'd1));
     check_register(FRAME_ERRORS_OFFSET, 32'h0);
     wait_ahb_idle();
@@ -1668,9 +1680,21 @@ module hornpipe_mus_tb;
     queue_stray_beats(2'd0, 1, 1'b1);
     wait_load_empty();
     repeat (20) @(posedge clk);
-    check_register(FRAME_ERRORS_OFFSET, 32'd1 << 16);
+    void'(u_ahb.read_check(FRAME_ERRORS_OFFSET + 12'd2, 32'd1 << 16, 32'hFFFF_FFFF, 3'd0));
     void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'hFFFF_FFFF, 3'd2));
     check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    wait_ahb_idle();
+    queue_stray_beats(2'd1, 3, 1'b0);
+    wait_load_empty();
+    repeat (20) @(posedge clk);
+    void'(u_ahb.read_check(FRAME_ERRORS_OFFSET + 12'd2, 32'd3 << 16, 32'hFFFF_FFFF, 3'd1));
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    wait_ahb_idle();
+    queue_stray_beats(2'd1, 4, 1'b0);
+    wait_load_empty();
+    repeat (20) @(posedge clk);
+    check_register(FRAME_ERRORS_OFFSET, 32'd4 << 16);
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
 
     // Weight memory: every word written as two words and read back
     for (int a = 0; a < 128; a++)
@@ -1814,6 +1838,431 @@ module hornpipe_mus_tb;
     drain();
   endtask
 
+  // ==========================================================================
+  // Run: frame_errors
+  // ==========================================================================
+
+  localparam logic [1:0] ERRORS_OWN   = 2'd1;
+  localparam int         COUNT_LIMIT  = 65535;
+  localparam int         SWEEP_CYCLES = 24;
+  localparam int         RESET_SWEEP  = 12;
+
+  int  cut_case       = 0;
+  bit  own_frame_open = 1'b0;
+  real clk_rise_time  = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // Counts that a FRAME_ERRORS read clears: bit 0 DISCARDED, bit 1 STRAY
+  function automatic logic [1:0] read_clears(input logic [11:0] address, input logic [2:0] size);
+    case (size)
+      3'd2:    read_clears = 2'b11;
+      3'd1:    read_clears = address[1] ? 2'b10 : 2'b01;
+      default: read_clears = 2'b00;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] counts_word(input int discarded, input int stray);
+    counts_word = {16'(stray), 16'(discarded)};
+  endfunction
+
+  function automatic logic [31:0] left_after(input logic [31:0] counts, input logic [1:0] clears);
+    left_after = counts & {{16{!clears[1]}}, {16{!clears[0]}}};
+  endfunction
+
+  // A read of one size, checked on its byte lanes, and the counts that it leaves
+  task automatic check_counts(input logic [11:0] address, input logic [2:0] size, inout logic [31:0] counts);
+    u_ahb.wait_done(u_ahb.read_check(address, counts, 32'hFFFF_FFFF, size));
+    counts = left_after(counts, read_clears(address, size));
+  endtask
+
+  // Stray beats count only while no own frame is open
+  task automatic send_strays(input int count);
+    if (own_frame_open)
+      abort_run("stray beats sent while an own frame is open");
+    queue_stray_beats(ERRORS_OWN, count, 1'b0);
+    wait_load_empty(count + 1000);
+    repeat (20) @(posedge clk);
+  endtask
+
+  // One-beat own frames, each cut short by the next, so each cut frame is one DISCARDED event
+  function automatic void queue_cuts(input int count);
+    if (!own_frame_open)
+      queue_beat(frames[cut_case * FRAME_BEATS], ERRORS_OWN, 1'b1, 1'b0);
+    own_frame_open = 1'b1;
+    for (int i = 0; i < count; i++) begin
+      queue_beat(frames[cut_case * FRAME_BEATS], ERRORS_OWN, 1'b1, 1'b0);
+      expect_frame_error();
+    end
+  endfunction
+
+  // The job of every cut frame needs its READY flag, so READY is written until every packet is in
+  task automatic release_cut_frames(input int timeout_cycles = 20000);
+    longint start;
+    start = clk_cycle;
+    while (u_result.pending() > 0 || u_load.pending() > 0) begin
+      if (clk_cycle - start > timeout_cycles)
+        abort_run($sformatf("cut frames not released: %0d result beats and %0d load beats left", u_result.pending(),
+                            u_load.pending()));
+      if (u_ahb.issued - u_ahb.completed < 2)
+        void'(u_ahb.write(READY_OFFSET, 32'h3));
+      @(posedge hclk);
+    end
+    wait_ahb_idle();
+    repeat (20) @(posedge clk);
+  endtask
+
+  task automatic send_discards(input int count);
+    queue_cuts(count);
+    release_cut_frames(20000 + 10 * count);
+  endtask
+
+  // The open frame is cut by an own first beat taken with ENABLE low, which is one more DISCARDED event
+  task automatic close_own_frame();
+    void'(u_ahb.write(CTRL_OFFSET, 32'h0));
+    wait_register(STATUS_OFFSET, 32'h1, 32'h0, "disabled");
+    queue_beat(random_beat(), ERRORS_OWN, 1'b1, 1'b1);
+    expect_frame_error();
+    wait_load_empty();
+    repeat (20) @(posedge clk);
+    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
+    wait_register(STATUS_OFFSET, 32'h301, {22'h0, ERRORS_OWN, 8'h01}, "enabled again");
+    own_frame_open = 1'b0;
+    release_cut_frames();
+  endtask
+
+  // DISCARDED and STRAY raised by exactly the given counts, with no own frame left open
+  task automatic add_counts(input int discarded, input int stray);
+    if (discarded > 0) begin
+      send_discards(discarded - 1);
+      close_own_frame();
+    end
+    if (stray > 0)
+      send_strays(stray);
+  endtask
+
+  // An hclk falling edge whose phase to clk lies between the points where an hclk rising edge meets
+  // a clk rising edge. A transfer issued there crosses into the core at the same clk edge every
+  // time, although the two clocks drift against each other by 1 ps every 10 ns.
+  task automatic align_clocks();
+    real phase;
+    forever begin
+      @(negedge hclk);
+      phase = $realtime - clk_rise_time;
+      if (phase >= 0.12 && phase < 0.33)
+        break;
+    end
+  endtask
+
+  // One event moved across the clearing edge of a read or a write, one clk cycle a step. A read
+  // must return the event or leave it, never both or neither. After a write the event counts at
+  // most once. The sweep must see the event on both sides of the clearing edge, so that one step
+  // puts it in the clearing cycle.
+  task automatic sweep_clear(input bit stray, input bit write, input logic [11:0] address, input logic [2:0] size);
+    int    early_steps;
+    int    late_steps;
+    int    edge_step;
+    int    half;
+    string what;
+    string count_name;
+    string access_name;
+    early_steps = 0;
+    late_steps = 0;
+    edge_step = -1;
+    half = stray ? 1 : 0;
+    count_name = stray ? "STRAY" : "DISCARDED";
+    access_name = write ? "write" : "read";
+    what = $sformatf("%s event across a %s %h size %0d", count_name, access_name, address, size);
+    if (stray == own_frame_open)
+      abort_run($sformatf("%s: own frame %s", what, own_frame_open ? "open" : "not open"));
+    for (int step = 0; step < SWEEP_CYCLES; step++) begin
+      int          ticket;
+      logic [31:0] later;
+      int          returned;
+      int          left;
+      repeat (12) @(posedge hclk);
+      align_clocks();
+      if (write)
+        ticket = u_ahb.write(address, $urandom, size);
+      else
+        ticket = u_ahb.read_check(address, 32'h0, 32'h0, size);
+      repeat (step) @(posedge clk);
+      @(negedge clk);
+      if (stray)
+        queue_stray_beats(ERRORS_OWN, 1, 1'b0);
+      else
+        queue_cuts(1);
+      u_ahb.wait_done(ticket);
+      wait_load_empty();
+      repeat (20) @(posedge clk);
+      read_register(FRAME_ERRORS_OFFSET, later);
+      returned = write ? 0 : int'(u_ahb.read_data[ticket][16 * half +: 16]);
+      left = int'(later[16 * half +: 16]);
+      if (later[16 * (1 - half) +: 16] != 16'h0)
+        fail($sformatf("%s, step %0d: the other count reads %0d", what, step, later[16 * (1 - half) +: 16]));
+      if (write ? left > 1 : returned + left != 1)
+        fail($sformatf("%s, step %0d: %0d returned and %0d left of one event", what, step, returned, left));
+      if (returned == 1 || (write && left == 0))
+        early_steps++;
+      else begin
+        if (late_steps == 0)
+          edge_step = step;
+        late_steps++;
+      end
+      if (!stray)
+        release_cut_frames();
+    end
+    note($sformatf("%s: event before the clear in %0d steps, after it in %0d, first after at step %0d", what, early_steps,
+                   late_steps, edge_step));
+    if (early_steps == 0 || late_steps == 0)
+      fail($sformatf("%s: the sweep of %0d steps did not cross the clearing edge", what, SWEEP_CYCLES));
+  endtask
+
+  // Stray beats every cycle while reads clear: what the reads return and the count left add up to
+  // the beats sent, so an event lost or counted twice in a clearing cycle shows.
+  task automatic stream_reads(input int beats);
+    int          returned;
+    int          during;
+    int          index;
+    logic [31:0] value;
+    returned = 0;
+    during = 0;
+    index = 0;
+    queue_stray_beats(ERRORS_OWN, beats, 1'b0);
+    while (u_load.pending() > 40) begin
+      logic [11:0] address;
+      logic [2:0]  size;
+      size = (index % 3 == 2) ? 3'd1 : 3'd2;
+      address = (size == 3'd1) ? FRAME_ERRORS_OFFSET + 12'd2 : FRAME_ERRORS_OFFSET;
+      read_register(address, value, size);
+      returned += int'(value[31:16]);
+      if (size == 3'd2 && value[15:0] != 16'h0)
+        fail($sformatf("DISCARDED reads %0d with stray beats alone", value[15:0]));
+      if (u_load.pending() > 0)
+        during++;
+      repeat (index % 8) @(posedge hclk);
+      index++;
+    end
+    wait_load_empty();
+    repeat (20) @(posedge clk);
+    read_register(FRAME_ERRORS_OFFSET, value);
+    $display("stray stream: %0d beats, %0d reads during the stream returned %0d, %0d left", beats, during,
+             returned, value[31:16]);
+    if (returned + int'(value[31:16]) != beats)
+      fail($sformatf("reads returned %0d stray beats and %0d were left, of %0d sent", returned, value[31:16], beats));
+    if (during < 20)
+      fail($sformatf("only %0d reads cleared STRAY while stray beats arrived", during));
+  endtask
+
+  // Fabric reset from an hclk falling edge, with a FRAME_ERRORS read in the first hclk cycle after
+  // it, which is held and then performed. ENABLE is set again once the core has emptied the Gram buffers.
+  task automatic fabric_reset_read(output int next_read);
+    hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    next_read = u_ahb.read_check(FRAME_ERRORS_OFFSET, 32'h0, 32'h0);
+    #(hclk_period_ns / 2.0);
+    hresetn = 1'b1;
+    wait_ahb_idle();
+    if (u_ahb.waits[next_read] == 0)
+      fail("FRAME_ERRORS read in the first cycle after the fabric reset was not held with wait states");
+    own_frame_open = 1'b0;
+    wait_register(STATUS_OFFSET, 32'h43D, 32'h0, "buffers emptied after the fabric reset");
+    next_buffer = 1'b0;
+    configure(ERRORS_OWN);
+  endtask
+
+  task automatic wait_data_phase(input int ticket);
+    do
+      @(negedge hclk);
+    while (!(u_ahb.data_valid && u_ahb.data_ticket == ticket));
+  endtask
+
+  task automatic run_frame_errors();
+    logic [31:0] counts;
+    logic [31:0] value;
+    int          stray_count;
+    cut_case = require_case(find_small_case(), "with at most 8 users");
+    configure(ERRORS_OWN);
+
+    // Word, halfword and byte reads
+    note("read sizes");
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    add_counts(16'h135, 16'h246);
+    counts = counts_word(16'h135, 16'h246);
+    for (int b = 0; b < 4; b++)
+      check_counts(12'(FRAME_ERRORS_OFFSET + b), 3'd0, counts);
+    check_counts(FRAME_ERRORS_OFFSET + 12'd2, 3'd1, counts);
+    for (int b = 0; b < 4; b++)
+      check_counts(12'(FRAME_ERRORS_OFFSET + b), 3'd0, counts);
+    check_counts(FRAME_ERRORS_OFFSET, 3'd1, counts);
+    check_counts(FRAME_ERRORS_OFFSET, 3'd2, counts);
+    add_counts(3, 9);
+    counts = counts_word(3, 9);
+    check_counts(FRAME_ERRORS_OFFSET, 3'd1, counts);
+    check_counts(FRAME_ERRORS_OFFSET + 12'd3, 3'd0, counts);
+    check_counts(FRAME_ERRORS_OFFSET + 12'd2, 3'd1, counts);
+    check_counts(FRAME_ERRORS_OFFSET, 3'd2, counts);
+
+    // Counts that arrive between two reads
+    note("counts between reads");
+    add_counts(2, 5);
+    check_register(FRAME_ERRORS_OFFSET, counts_word(2, 5));
+    add_counts(1, 3);
+    check_register(FRAME_ERRORS_OFFSET, counts_word(1, 3));
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    add_counts(2, 4);
+    u_ahb.wait_done(u_ahb.read_check(FRAME_ERRORS_OFFSET + 12'd2, counts_word(2, 4), 32'hFFFF_FFFF, 3'd1));
+    add_counts(1, 6);
+    check_register(FRAME_ERRORS_OFFSET, counts_word(3, 6));
+
+    // Writes clear both counts
+    note("write clears");
+    add_counts(2, 7);
+    counts = counts_word(2, 7);
+    check_counts(FRAME_ERRORS_OFFSET + 12'd1, 3'd0, counts);
+    void'(u_ahb.write(FRAME_ERRORS_OFFSET + 12'd1, 32'h0, 3'd0));
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    add_counts(1, 2);
+    void'(u_ahb.write(FRAME_ERRORS_OFFSET + 12'd2, 32'hFFFF_0000, 3'd1));
+    check_register(FRAME_ERRORS_OFFSET, 32'h0);
+
+    // An event in the clearing cycle, each count, read and write
+    note("events in the clearing cycle");
+    stream_reads(3000);
+    sweep_clear(1'b1, 1'b0, FRAME_ERRORS_OFFSET, 3'd2);
+    sweep_clear(1'b1, 1'b0, FRAME_ERRORS_OFFSET + 12'd2, 3'd1);
+    sweep_clear(1'b1, 1'b1, FRAME_ERRORS_OFFSET, 3'd2);
+    send_discards(1);
+    check_register(FRAME_ERRORS_OFFSET, counts_word(1, 0));
+    sweep_clear(1'b0, 1'b0, FRAME_ERRORS_OFFSET, 3'd2);
+    sweep_clear(1'b0, 1'b0, FRAME_ERRORS_OFFSET, 3'd1);
+    sweep_clear(1'b0, 1'b1, FRAME_ERRORS_OFFSET + 12'd3, 3'd0);
+    close_own_frame();
+    check_register(FRAME_ERRORS_OFFSET, counts_word(1, 0));
+
+    // Both counts saturated, read and cleared
+    note("saturation");
+    send_strays(COUNT_LIMIT + 3);
+    send_discards(COUNT_LIMIT + 2);
+    close_own_frame();
+    check_register(FRAME_ERRORS_OFFSET, 32'hFFFF_FFFF);
+    add_counts(2, 3);
+    check_register(FRAME_ERRORS_OFFSET, counts_word(2, 3));
+
+    // Reads cut by a core reset at points across the handshake. A stray beat waits in the first
+    // cycle after each reset, and an AHB read there ends with ERROR.
+    note("reads cut by rst_n");
+    begin
+      int cut_error;
+      int cut_okay;
+      cut_error = 0;
+      cut_okay = 0;
+      for (int point = 0; point < RESET_SWEEP; point++) begin
+        int ticket;
+        add_counts(1, 10 + point);
+        counts = counts_word(1, 10 + point);
+        repeat (12) @(posedge hclk);
+        align_clocks();
+        ticket = u_ahb.read_check(FRAME_ERRORS_OFFSET, 32'h0, 32'h0, 3'd2, EXPECT_EITHER);
+        repeat (2 * point) @(posedge clk);
+        u_load.paused = 1'b1;
+        queue_stray_beats(ERRORS_OWN, 1, 1'b0);
+        core_reset(PORT_RULE_CYCLES, 1'b1, 1'b1, FRAME_ERRORS_OFFSET);
+        own_frame_open = 1'b0;
+        wait_ahb_idle();
+        wait_core_ready();
+        wait_load_empty();
+        repeat (20) @(posedge clk);
+        if (u_ahb.outcome[ticket] == OUTCOME_OKAY) begin
+          cut_okay++;
+          if (u_ahb.read_data[ticket] !== counts)
+            fail($sformatf("read cut by rst_n at step %0d ended OKAY with %h, the counts were %h", point,
+                           u_ahb.read_data[ticket], counts));
+        end else
+          cut_error++;
+        check_register(FRAME_ERRORS_OFFSET, counts_word(0, 1));
+      end
+      note($sformatf("reads cut by rst_n: %0d ERROR, %0d OKAY", cut_error, cut_okay));
+      if (cut_error == 0)
+        fail("no read cut by rst_n ended with ERROR");
+    end
+
+    // A read queued behind posted writes and cut by a fabric reset before its request is dropped,
+    // and the counts are kept for the read after the reset.
+    note("read cut by hresetn behind posted writes");
+    begin
+      int ticket;
+      int next_read;
+      add_counts(2, 11);
+      counts = counts_word(2, 11);
+      for (int i = 0; i < 8; i++) begin
+        void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * (40 + i)), $urandom, 3'd2, EXPECT_EITHER));
+        weight_shadow[40 + i] = 'x;
+      end
+      ticket = u_ahb.read_check(FRAME_ERRORS_OFFSET, 32'h0, 32'h0, 3'd2, EXPECT_EITHER);
+      wait_data_phase(ticket);
+      fabric_reset_read(next_read);
+      if (u_ahb.outcome[ticket] != OUTCOME_ABORTED)
+        fail($sformatf("read queued behind writes ended with outcome %0d before the fabric reset",
+                       u_ahb.outcome[ticket]));
+      if (u_ahb.outcome[next_read] != OUTCOME_OKAY || u_ahb.read_data[next_read] !== counts)
+        fail($sformatf("read after the fabric reset: outcome %0d, %h, expected the kept counts %h",
+                       u_ahb.outcome[next_read], u_ahb.read_data[next_read], counts));
+      check_register(FRAME_ERRORS_OFFSET, 32'h0);
+    end
+
+    // Reads with the write FIFO empty, cut by a fabric reset from their first data phase cycle on.
+    // The request is raised before the reset reaches the slave, so each outcome is lost counts or,
+    // once the reset comes late enough, a read that ended normally.
+    note("reads cut by hresetn after their request");
+    for (int variant = 0; variant < 3; variant++) begin
+      logic [11:0] address;
+      logic [2:0]  size;
+      int          lost;
+      int          ended;
+      address = (variant == 2) ? FRAME_ERRORS_OFFSET + 12'd2 : FRAME_ERRORS_OFFSET;
+      size = (variant == 0) ? 3'd2 : 3'd1;
+      lost = 0;
+      ended = 0;
+      for (int point = 0; point < RESET_SWEEP; point++) begin
+        int          ticket;
+        int          next_read;
+        logic [31:0] left;
+        add_counts(1, 20 + point);
+        counts = counts_word(1, 20 + point);
+        left = left_after(counts, read_clears(address, size));
+        repeat (12) @(posedge hclk);
+        align_clocks();
+        ticket = u_ahb.read_check(address, 32'h0, 32'h0, size, EXPECT_EITHER);
+        wait_data_phase(ticket);
+        repeat (point) @(negedge hclk);
+        fabric_reset_read(next_read);
+        if (u_ahb.outcome[ticket] == OUTCOME_OKAY) begin
+          ended++;
+          if (((u_ahb.read_data[ticket] ^ counts) & lane_mask(address, size)) != 32'h0)
+            fail($sformatf("read %h size %0d ended before the fabric reset with %h, the counts were %h", address,
+                           size, u_ahb.read_data[ticket], counts));
+        end else if (u_ahb.outcome[ticket] == OUTCOME_ABORTED) begin
+          lost++;
+          if (ended > 0)
+            fail($sformatf("read %h size %0d cut by a fabric reset at step %0d after one at an earlier step ended",
+                           address, size, point));
+        end else
+          fail($sformatf("read %h size %0d cut by a fabric reset ended with ERROR", address, size));
+        if (u_ahb.outcome[next_read] != OUTCOME_OKAY || u_ahb.read_data[next_read] !== left)
+          fail($sformatf("read %h size %0d cut at step %0d: read after the fabric reset gave %h (outcome %0d), expected %h",
+                         address, size, point, u_ahb.read_data[next_read], u_ahb.outcome[next_read], left));
+        check_register(FRAME_ERRORS_OFFSET, 32'h0);
+      end
+      note($sformatf("read %h size %0d cut by hresetn: %0d lost, %0d ended before the reset", address, size, lost,
+                     ended));
+      if (lost == 0)
+        fail($sformatf("read %h size %0d: no fabric reset cut it after its request", address, size));
+    end
+    drain();
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -1838,6 +2287,7 @@ module hornpipe_mus_tb;
       "review":        run_review();
       "limits":        run_limits();
       "ahb":           run_ahb();
+      "frame_errors":  run_frame_errors();
       default:         fail($sformatf("unknown run %s", test_name));
     endcase
     end_run();
