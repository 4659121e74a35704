// ============================================================================
// result_monitor.sv - South result stream checker
// ============================================================================

`timescale 1ns/1ps

module result_monitor
  import hornpipe_mus_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic        res_last,
  output logic        res_ready
);

  localparam int RESET_SETTLE = 6;
  localparam int RESET_WINDOW = 32;

  int         errors = 0;
  bit         checking = 0;
  int         ready_percent = 100;
  bit         hold = 0;
  longint     cycle = 0;

  // Expected beats, whole packets in job order
  result_beat expected[$];
  int         droppable = 0;
  int         dropped_in_reset = 0;

  // Received packets
  int         packets = 0;
  int         beats = 0;
  bit         inside_packet = 0;
  longint     header_cycle[$];
  real        header_time[$];
  logic [63:0] header_word[$];
  longint     valid_since = -1;

  // Stall and reset tracking
  bit         stalled = 0;
  result_beat stalled_beat;
  int         reset_cycles = 0;
  longint     reset_rise_cycle = -1000;
  bit         in_reset = 0;

  initial res_ready = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t clk cycle %0d result: %s", $realtime, cycle, message);
  endfunction

  function automatic void push(input logic [63:0] data, input bit last);
    result_beat beat;
    beat.data = data;
    beat.last = last;
    expected.push_back(beat);
  endfunction

  function automatic int pending();
    pending = expected.size();
  endfunction

  function automatic bit in_reset_window();
    in_reset_window = in_reset || (cycle <= reset_rise_cycle + RESET_WINDOW);
  endfunction

  task automatic wait_packets(input int count);
    wait (packets >= count);
  endtask

  always @(posedge clk) begin
    result_beat seen;
    cycle++;

    // Reset tracking: packets expected when the reset began may be lost
    if (rst_n === 1'b0) begin
      if (!in_reset)
        droppable = expected.size();
      reset_cycles++;
      in_reset = 1'b1;
    end else begin
      if (in_reset)
        reset_rise_cycle = cycle;
      in_reset = 1'b0;
      reset_cycles = 0;
    end

    seen.data = res_data;
    seen.last = res_last;

    if (checking) begin
      if ($isunknown(res_valid))
        fail("res_valid unknown");
      if (reset_cycles > RESET_SETTLE && res_valid !== 1'b0)
        fail("res_valid high during a core reset");

      // Valid and data held while stalled
      if (stalled && !in_reset_window()) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while the beat was stalled");
        else if (seen !== stalled_beat)
          fail($sformatf("stalled result beat changed: %h last %b, was %h last %b", seen.data, seen.last,
                         stalled_beat.data, stalled_beat.last));
      end

      if (res_valid === 1'b1 && valid_since < 0)
        valid_since = cycle;

      // Transfer
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if ($isunknown({res_data, res_last}))
          fail($sformatf("unknown bits in a result beat: %h last %b", res_data, res_last));
        if (in_reset_window() && droppable > 0 && !inside_packet && expected.size() > 0 && seen !== expected[0]) begin
          // A header that does not match: the packets of the reset jobs are gone
          while (droppable > 0 && expected.size() > 0) begin
            void'(expected.pop_front());
            droppable--;
            dropped_in_reset++;
          end
        end
        if (!inside_packet) begin
          header_cycle.push_back(valid_since);
          header_time.push_back($realtime);
          header_word.push_back(res_data);
        end
        if (expected.size() == 0)
          fail($sformatf("unexpected result beat %h last %b", seen.data, seen.last));
        else begin
          if (seen !== expected[0])
            fail($sformatf("packet %0d beat %0d: %h last %b, expected %h last %b", packets, beats, seen.data,
                           seen.last, expected[0].data, expected[0].last));
          void'(expected.pop_front());
          if (droppable > 0)
            droppable--;
        end
        beats++;
        inside_packet = !res_last;
        if (res_last) begin
          packets++;
          beats = 0;
        end
        valid_since = -1;
      end

      // Rest of a packet cut by the reset, and the packets that were waiting
      if (!in_reset_window() && cycle == reset_rise_cycle + RESET_WINDOW + 1) begin
        if (inside_packet) begin
          inside_packet = 1'b0;
          beats = 0;
        end
        while (droppable > 0 && expected.size() > 0) begin
          void'(expected.pop_front());
          droppable--;
          dropped_in_reset++;
        end
        droppable = 0;
      end
    end

    stalled = (res_valid === 1'b1 && res_ready !== 1'b1);
    stalled_beat = seen;

    res_ready <= !hold && ($urandom_range(99) < ready_percent);
  end

endmodule
