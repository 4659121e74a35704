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
