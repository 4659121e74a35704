The bench's check of the AHB port after a core reset of the minimum
length, for releases 1.3 and 2.1. Bench changes only, which make applies
to a copy after ECO 2's patch (patch -p1).

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -80,7 +80,9 @@
 Each run is selected by ``+test=NAME``, and ``+then=NAME`` runs a second
 one in the same simulation after a core reset (the reset_frame run follows
 fabric_reset, and carrier_change follows stream_errors). The runs and what
-they exercise are listed in the table below.
+they exercise are listed in the table below. The last part of core_reset,
+the AHB access after the shortest pulse, also runs alone as
+``+test=reset_access``, which the regression does not run.
 
 =============== ==============================================================
 Run             Content
@@ -121,7 +123,23 @@
                 read must end with ERROR. After a shorter pulse, beats taken
                 within 4 edges of the first low sample belong to the traffic
                 before the reset: they must be dropped, and the rest of their
-                frame counted as stray beats.
+                frame counted as stray beats. Last, with the block idle,
+                ``rst_n`` pulses of the shortest length for the AHB port
+                rules (integration notes, section 4), each with one transfer
+                whose address phase is taken at the first hclk rising edge
+                after ``rst_n`` rises. The bench fails the run if the address
+                phase lands on another edge. A HOST_STATUS read there must
+                return CORE_READY 0. A write to the low half of weight word
+                110 must end with ERROR and leave the word as it was, or end
+                with OKAY and be applied, as read back once CORE_READY is 1
+                again after a fixed wait of 300 clk cycles. The read and the
+                write are each made at 12 phases of the pulse against hclk,
+                and once more for every gap of 0 to 63 clk cycles behind an
+                earlier pulse of the same length, so that the pulse starts
+                while the core still leaves that reset. A READY write and a
+                FRAME_ERRORS write at the same edge must end with ERROR or
+                OKAY, and READY must then read 1 after OKAY and 0 after
+                ERROR.
 fabric_reset    A fabric reset in mid-traffic (a job running, a frame in
                 progress, a read in flight) and a CARRIER read in the first
                 hclk cycle after it, which must be held and then performed,
@@ -245,20 +263,23 @@
 
 The plusargs that the bench reads are given in the table below.
 
-=============== =================== ==========================================
-Plusarg         Default             Meaning
-=============== =================== ==========================================
-+test=NAME      workload            run to execute
-+then=NAME      none                run to execute after it, behind a core
-                                    reset
-+lanes=N        8                   the design's LANES, for the turnaround
-                                    formula and the throughput limit
-+seed=N         none                seed of the random stalls and data
-+period_ns=T    0.909               clk period in ns
-+cases=DIR      tests/cases         folder of the case files
-+watchdog_us=T  200, frame_errors    watchdog time in us
-                800
-=============== =================== ==========================================
+=================== =================== ======================================
+Plusarg             Default             Meaning
+=================== =================== ======================================
++test=NAME          workload            run to execute
++then=NAME          none                run to execute after it, behind a core
+                                        reset
++lanes=N            8                   the design's LANES, for the turnaround
+                                        formula and the throughput limit
++seed=N             none                seed of the random stalls and data
++period_ns=T        0.909               clk period in ns
++cases=DIR          tests/cases         folder of the case files
++watchdog_us=T      200, frame_errors   watchdog time in us
+                    800
++core_reset_pulse=N the AHB port's      length in clk cycles of the pulses
+                    minimum, rounded    ahead of the placed AHB access in
+                    up (26 at 0.909 ns) core_reset and reset_access
+=================== =================== ======================================
 
 5 Failure on a bad input
 ========================
@@ -345,6 +366,39 @@
 cycles after the header, it reports that the sweep did not cross the end of
 the emptying (no round held).
 
+The AHB checks after the shortest core reset were run with
+``+core_reset_pulse=5``. The core_reset run then fails with 129 errors at
+both clk periods (0.909 and 0.833 ns). At each of the 12 phases of the idle
+core the weight write ended with OKAY and was lost, and HOST_STATUS read
+CORE_READY 1. The READY write ended with OKAY and READY read 0. Behind an
+earlier pulse, both accesses failed in the same way for every gap from 12 to
+63 cycles. A typical line is the following.
+
+::
+
+   ERROR 8340613 clk cycle 9176 bench: pulse of 5 cycles, address phase 78 ps
+   after the rise: weight write ended OKAY but word 110 reads
+   c0dc1dc7f54b0a84, expected c0dc1dc7a02d7cbb
+
+The reset_access run was also run alone with every length from 5 to 28
+cycles at both periods. The shortest lengths from which every longer one
+passed are given in the table below. Each length was run once, at the phases
+that the run chooses, so a phase that these runs did not meet may need a
+longer pulse.
+
+=========== ============ ========================== ===================
+clk period  Idle core    Behind an earlier pulse    Length of the rule
+=========== ============ ========================== ===================
+0.909 ns    8 cycles     20 cycles (19 fails at a   26 cycles
+                         gap of 2)
+0.833 ns    9 cycles     23 cycles (22 fails at a   28 cycles
+                         gap of 1, 21 passes)
+=========== ============ ========================== ===================
+
+The placement check failed on an earlier copy of the bench that took
+times in whole nanoseconds. It reported each of the 154 address phases of
+the reset_access run away from its planned edge.
+
 6 Four-state reset check
 ========================
 
@@ -482,3 +536,10 @@
   integration notes therefore ask for both resets at power-up.
 * Settling of the handshake for clock ratios outside 2 to 3, or beyond the
   proof's 140 steps other than by the settled state holding itself.
+* An AHB access at the first hclk edge after a core reset while a job runs,
+  a frame loads or posted writes wait, and any access there other than a
+  word write to the weight memory, READY or FRAME_ERRORS and a HOST_STATUS
+  read. Whether a FRAME_ERRORS write at that edge was applied is not seen
+  either, because the reset clears the counts in any case.
+* A pulse behind an earlier one at other phases against hclk. Each gap is
+  run at the one phase that it meets.
--- a/tb/hornpipe_mus_tb.sv
+++ b/tb/hornpipe_mus_tb.sv
@@ -1161,6 +1161,296 @@
       end
       drain();
     end
+
+    // AHB access in the first hclk cycle after pulses of the port rule's length
+    check_access_after_pulse();
+  endtask
+
+  // ==========================================================================
+  // AHB access right after a core reset
+  // ==========================================================================
+
+  localparam int PULSE_WORD     = 110;
+  localparam int PULSE_DELAY    = 8;
+  localparam int PULSE_SETTLE   = 300;
+  localparam int PULSE_PHASES   = 12;
+  localparam int PULSE_GAPS     = 64;
+
+  longint hclk_rise_ps     = 0;
+  longint address_phase_ps = 0;
+  int     address_phases   = 0;
+
+  // An integer cast of $realtime drops the fraction of a nanosecond in Verilator, so the time goes
+  // through a real variable first.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    now_ps = longint'(now_ns * 1000.0);
+  endfunction
+
+  // Address phases taken for this slave
+  always @(posedge hclk) begin
+    hclk_rise_ps = now_ps();
+    if (hresetn === 1'b1 && hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
+      address_phase_ps = hclk_rise_ps;
+      address_phases++;
+    end
+  end
+
+  function automatic longint clk_ps();
+    clk_ps = longint'(int'(clk_period_ns * 1000.0));
+  endfunction
+
+  function automatic longint hclk_ps();
+    hclk_ps = longint'(int'(hclk_period_ns * 1000.0));
+  endfunction
+
+  // Shortest rst_n pulse for the AHB port rules, in whole clk cycles
+  function automatic int ready_rule_cycles();
+    longint low_ps;
+    low_ps = READY_RULE_CLK_PERIODS * clk_ps() + READY_RULE_HCLK_PERIODS * hclk_ps();
+    ready_rule_cycles = int'((low_ps + clk_ps() - 1) / clk_ps());
+    void'($value$plusargs("core_reset_pulse=%d", ready_rule_cycles));
+  endfunction
+
+  // First hclk rising edge strictly after a time
+  function automatic longint next_hclk_rise(input longint time_ps);
+    next_hclk_rise = hclk_rise_ps + hclk_ps() * ((time_ps - hclk_rise_ps) / hclk_ps() + 1);
+  endfunction
+
+  // Delay ahead of the pulse, in clk cycles, that puts the first hclk rising edge after the rise
+  // nearest to target_ps behind it. The first delay within an eighth of the spacing of the targets
+  // is taken, to keep the run short.
+  function automatic int delay_for_distance(input longint start_ps, input int low_cycles, input longint target_ps);
+    longint best_error;
+    longint error;
+    longint rise_ps;
+    best_error = hclk_ps();
+    delay_for_distance = PULSE_DELAY;
+    for (int delay = PULSE_DELAY; delay < PULSE_DELAY + 4000; delay++) begin
+      rise_ps = start_ps + (delay + low_cycles) * clk_ps();
+      error = next_hclk_rise(rise_ps) - rise_ps - target_ps;
+      if (error < 0)
+        error = -error;
+      if (error < best_error) begin
+        best_error = error;
+        delay_for_distance = delay;
+      end
+      if (best_error * 8 * PULSE_PHASES <= hclk_ps())
+        break;
+    end
+  endfunction
+
+  // rst_n low for `cycles` clk cycles after a delay, changed on falling clk edges. With first_cycles
+  // above 0 an earlier pulse of that length ends `gap` cycles before it (none with gap 0, so rst_n
+  // stays low). The command is queued 1.5 hclk periods ahead of the first hclk rising edge after
+  // the last rise, so the master drives it from the edge before and the slave takes its address
+  // phase at that edge. A negative target_ps keeps the shortest delay.
+  task automatic placed_pulse(input int first_cycles, input int gap, input int cycles, input longint target_ps,
+                              input ahb_command command, output int ticket, output longint distance_ps);
+    longint start_ps;
+    longint rise_ps;
+    longint edge_ps;
+    longint push_ps;
+    longint actual_rise_ps;
+    int     delay;
+    int     low_cycles;
+    int     phases_before;
+    wait_ahb_idle();
+    @(negedge clk);
+    start_ps = now_ps();
+    low_cycles = (first_cycles > 0) ? first_cycles + gap + cycles : cycles;
+    delay = (target_ps >= 0) ? delay_for_distance(start_ps, low_cycles, target_ps) : PULSE_DELAY;
+    rise_ps = start_ps + (delay + low_cycles) * clk_ps();
+    edge_ps = next_hclk_rise(rise_ps);
+    push_ps = edge_ps - hclk_ps() - hclk_ps() / 2;
+    if (push_ps <= start_ps)
+      abort_run($sformatf("transfer for %0d ps could not be queued after %0d ps", edge_ps, start_ps));
+    phases_before = address_phases;
+    fork
+      begin
+        repeat (delay) @(negedge clk);
+        rst_n = 1'b0;
+        if (first_cycles > 0) begin
+          repeat (first_cycles) @(negedge clk);
+          if (gap > 0) begin
+            rst_n = 1'b1;
+            repeat (gap) @(negedge clk);
+            rst_n = 1'b0;
+          end
+        end
+        repeat (cycles) @(negedge clk);
+        rst_n = 1'b1;
+        actual_rise_ps = now_ps();
+      end
+      begin
+        #((push_ps - start_ps) * 1ps);
+        ticket = u_ahb.push(command);
+      end
+    join
+    job_number  = 0;
+    next_buffer = 1'b0;
+    wait_ahb_idle();
+    distance_ps = address_phase_ps - actual_rise_ps;
+    if (address_phases != phases_before + 1 || address_phase_ps != edge_ps || actual_rise_ps != rise_ps ||
+        distance_ps <= 0 || distance_ps > hclk_ps())
+      fail($sformatf("address phase at %0d ps not at the first hclk edge after the rise at %0d ps (planned %0d ps)",
+                     address_phase_ps, actual_rise_ps, edge_ps));
+  endtask
+
+  function automatic string pulse_text(input int first_cycles, input int gap, input int cycles,
+                                       input longint distance_ps);
+    if (first_cycles > 0 && gap == 0)
+      pulse_text = $sformatf("pulse of %0d cycles (%0d and %0d with no gap), address phase %0d ps after the rise",
+                             first_cycles + cycles, first_cycles, cycles, distance_ps);
+    else if (first_cycles > 0)
+      pulse_text = $sformatf("pulse of %0d cycles %0d cycles after one of %0d, address phase %0d ps after the rise",
+                             cycles, gap, first_cycles, distance_ps);
+    else
+      pulse_text = $sformatf("pulse of %0d cycles, address phase %0d ps after the rise", cycles, distance_ps);
+  endfunction
+
+  function automatic string outcome_text(input logic [1:0] result);
+    case (result)
+      OUTCOME_OKAY:  outcome_text = "OKAY";
+      OUTCOME_ERROR: outcome_text = "ERROR";
+      default:       outcome_text = "aborted";
+    endcase
+  endfunction
+
+  // Nothing more is driven until the core has certainly seen the reset, because a faulty design
+  // may still show CORE_READY 1 right after the pulse.
+  task automatic settle_after_pulse();
+    repeat (PULSE_SETTLE) @(posedge clk);
+    wait_core_ready();
+  endtask
+
+  // A write of a new low half to the weight word, or a HOST_STATUS read, at the first edge
+  task automatic pulse_access(input int first_cycles, input int gap, input int cycles, input longint target_ps,
+                              input bit weight_write);
+    ahb_command  command;
+    int          ticket;
+    longint      distance_ps;
+    logic [63:0] old_value;
+    logic [63:0] expected;
+    logic [31:0] new_low;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [1:0]  result;
+    string       text;
+    logic [11:0] address;
+    address = 12'(WEIGHTS_OFFSET + 8 * PULSE_WORD);
+    old_value = weight_shadow[PULSE_WORD];
+    new_low = $urandom;
+    if (new_low == old_value[31:0])
+      new_low = ~new_low;
+    if (weight_write)
+      command = u_ahb.transfer(1'b1, address, 3'd2, new_low, 32'h0, EXPECT_EITHER);
+    else
+      command = u_ahb.transfer(1'b0, HOST_STATUS_OFFSET, 3'd2, 32'h0, 32'h0, EXPECT_OKAY);
+    placed_pulse(first_cycles, gap, cycles, target_ps, command, ticket, distance_ps);
+    result = u_ahb.outcome[ticket];
+    text = pulse_text(first_cycles, gap, cycles, distance_ps);
+
+    // HOST_STATUS read
+    if (!weight_write) begin
+      note($sformatf("%s: HOST_STATUS read %s, %h", text, outcome_text(result), u_ahb.read_data[ticket]));
+      if (result != OUTCOME_OKAY || u_ahb.read_data[ticket][0] !== 1'b0)
+        fail($sformatf("%s: HOST_STATUS read %s with CORE_READY %b, expected OKAY with 0", text,
+                       outcome_text(result), u_ahb.read_data[ticket][0]));
+      settle_after_pulse();
+      return;
+    end
+
+    // Weight write: dropped with ERROR, or applied with OKAY
+    settle_after_pulse();
+    read_register(address, low);
+    read_register(12'(address + 4), high);
+    expected = (result == OUTCOME_OKAY) ? {old_value[63:32], new_low} : old_value;
+    note($sformatf("%s: weight write %s, word %0d reads %h", text, outcome_text(result), PULSE_WORD, {high, low}));
+    if (result == OUTCOME_ABORTED)
+      fail($sformatf("%s: weight write aborted", text));
+    else if ({high, low} !== expected)
+      fail($sformatf("%s: weight write ended %s but word %0d reads %h, expected %h", text, outcome_text(result),
+                     PULSE_WORD, {high, low}, expected));
+    weight_shadow[PULSE_WORD] = {high, low};
+  endtask
+
+  // A posted register write at the first edge. A READY flag that it set is cleared by a core reset.
+  task automatic pulse_register_write(input logic [11:0] address, input int cycles, input longint target_ps);
+    ahb_command  command;
+    int          ticket;
+    longint      distance_ps;
+    logic [1:0]  result;
+    logic [31:0] value;
+    string       text;
+    command = u_ahb.transfer(1'b1, address, 3'd2, (address == READY_OFFSET) ? 32'h1 : 32'h0, 32'h0, EXPECT_EITHER);
+    placed_pulse(0, 0, cycles, target_ps, command, ticket, distance_ps);
+    result = u_ahb.outcome[ticket];
+    text = pulse_text(0, 0, cycles, distance_ps);
+    settle_after_pulse();
+    read_register(address, value);
+    note($sformatf("%s: write %h %s, reads %h", text, address, outcome_text(result), value));
+    if (result == OUTCOME_ABORTED)
+      fail($sformatf("%s: write %h aborted", text, address));
+
+    // READY flag 0 set only by a write that ended OKAY
+    if (address == READY_OFFSET) begin
+      if (value !== ((result == OUTCOME_OKAY) ? 32'h1 : 32'h0))
+        fail($sformatf("%s: READY write ended %s but READY reads %h", text, outcome_text(result), value));
+      if (value !== 32'h0) begin
+        core_reset(cycles);
+        wait_ahb_idle();
+        wait_core_ready();
+        check_register(READY_OFFSET, 32'h0);
+      end
+    end
+
+    // A core reset clears both counts, so a clearing write that was applied cannot be told apart
+    // from one that was dropped. Only the response and the cleared counts are checked.
+    if (address == FRAME_ERRORS_OFFSET && value !== 32'h0)
+      fail($sformatf("%s: FRAME_ERRORS reads %h after a core reset", text, value));
+  endtask
+
+  // The block idle (ENABLE 1, no job, no frame, write FIFO empty) at every pulse
+  task automatic check_access_after_pulse();
+    int          cycles;
+    logic [63:0] value;
+    cycles = ready_rule_cycles();
+    note($sformatf("AHB access at the first hclk edge after core resets of %0d clk cycles", cycles));
+    wait_ahb_idle();
+    check_register(STATUS_OFFSET, 32'h01, 32'hFF);
+    check_register(HOST_STATUS_OFFSET, 32'h3);
+    check_register(READY_OFFSET, 32'h0);
+    value = {$urandom, $urandom};
+    write_weight_word(PULSE_WORD, value);
+    check_register(12'(WEIGHTS_OFFSET + 8 * PULSE_WORD), value[31:0]);
+    check_register(12'(WEIGHTS_OFFSET + 8 * PULSE_WORD + 4), value[63:32]);
+
+    // Idle core, pulse at phases across hclk
+    for (int phase = 0; phase < PULSE_PHASES; phase++) begin
+      longint target_ps;
+      target_ps = hclk_ps() * (2 * phase + 1) / (2 * PULSE_PHASES);
+      pulse_access(0, 0, cycles, target_ps, 1'b1);
+      pulse_access(0, 0, cycles, target_ps, 1'b0);
+    end
+
+    // Posted register writes
+    check_register(STATUS_OFFSET, 32'h01, 32'hFF);
+    pulse_register_write(READY_OFFSET, cycles, hclk_ps() / 4);
+    pulse_register_write(FRAME_ERRORS_OFFSET, cycles, hclk_ps() / 4);
+    check_register(STATUS_OFFSET, 32'h01, 32'hFF);
+
+    // Pulse while the core leaves an earlier one, from a gap of 0 (one long pulse) on
+    for (int gap = 0; gap < PULSE_GAPS; gap++) begin
+      pulse_access(cycles, gap, cycles, -1, 1'b1);
+      pulse_access(cycles, gap, cycles, -1, 1'b0);
+    end
+  endtask
+
+  task automatic run_reset_access();
+    configure(2'd1);
+    check_access_after_pulse();
   endtask
 
   // ==========================================================================
@@ -2578,6 +2868,7 @@
       "frame_errors":   run_frame_errors();
       "reset_frame":    run_reset_frame();
       "carrier_change": run_carrier_change();
+      "reset_access":   run_reset_access();
       default:          fail($sformatf("unknown run %s", name));
     endcase
   endtask
--- a/tb/hornpipe_mus_tb_pkg.sv
+++ b/tb/hornpipe_mus_tb_pkg.sv
@@ -38,9 +38,13 @@
   localparam int STOP_THRESHOLD   = 2;
   localparam int STOP_FRAME_ERROR = 3;
 
-  // Shortest core reset, in clk cycles, for which the port rules after it hold
+  // Shortest core reset, in clk cycles, for which the stream port rules after it hold
   localparam int PORT_RULE_CYCLES = 5;
 
+  // Shortest core reset after which the AHB port rules hold, in clk plus hclk periods
+  localparam int READY_RULE_CLK_PERIODS  = 6;
+  localparam int READY_RULE_HCLK_PERIODS = 7;
+
   // Case files
   localparam int FRAME_BEATS  = 260;
   localparam int WEIGHT_WORDS = 17;
