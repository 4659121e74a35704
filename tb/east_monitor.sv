// ============================================================================
// east_monitor.sv - East port checker for forwarded beats
// ============================================================================

`timescale 1ns/1ps

module east_monitor
  import hornpipe_mus_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_in_valid,
  input  logic         ld_in_ready,
  input  logic [255:0] ld_in_data,
  input  logic [1:0]   ld_in_carrier,
  input  logic         ld_in_first,
  input  logic         beat_forward,
  input  logic         ld_out_valid,
  input  logic [255:0] ld_out_data,
  input  logic [1:0]   ld_out_carrier,
  input  logic         ld_out_first,
  output logic         ld_out_ready
);

  localparam int RESET_SETTLE  = 6;
  localparam int RESET_MARGIN  = 6;
  localparam int RESET_WINDOW  = 32;

  int       errors = 0;
  bit       checking = 0;
  int       ready_percent = 100;
  bit       hold = 0;
  longint   cycle = 0;
  int       transferred = 0;
  int       dropped_in_reset = 0;

  // Forwarded beats still to leave, with the cycle each was taken
  load_beat expected[$];
  longint   accepted_cycle[$];

  // Stall and reset tracking
  bit       stalled = 0;
  load_beat stalled_beat;
  int       reset_cycles = 0;
  longint   reset_rise_cycle = -1000;
  bit       in_reset = 0;

  initial ld_out_ready = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t clk cycle %0d east: %s", $realtime, cycle, message);
  endfunction

  function automatic int pending();
    pending = expected.size();
  endfunction

  // A beat taken before the core reset acted may be lost
  function automatic bit droppable(input int index);
    if (in_reset)
      droppable = 1'b1;
    else
      droppable = accepted_cycle[index] <= reset_rise_cycle + RESET_MARGIN;
  endfunction

  function automatic bit in_reset_window();
    in_reset_window = in_reset || (cycle <= reset_rise_cycle + RESET_WINDOW);
  endfunction

  function automatic string describe(input load_beat beat);
    describe = $sformatf("first %b carrier %0d data %h", beat.first, beat.carrier, beat.data);
  endfunction

  always @(posedge clk) begin
    load_beat seen;
    cycle++;

    // Reset tracking
    if (rst_n === 1'b0) begin
      reset_cycles++;
      in_reset = 1'b1;
    end else begin
      if (in_reset)
        reset_rise_cycle = cycle - 1;
      in_reset = 1'b0;
      reset_cycles = 0;
    end

    seen.first   = ld_out_first;
    seen.carrier = ld_out_carrier;
    seen.forward = 1'b1;
    seen.data    = ld_out_data;

    if (checking) begin
      if ($isunknown(ld_out_valid))
        fail("ld_out_valid unknown");
      if (reset_cycles > RESET_SETTLE && ld_out_valid !== 1'b0)
        fail("ld_out_valid high during a core reset");

      // Valid and data held while stalled
      if (stalled && !in_reset_window()) begin
        if (ld_out_valid !== 1'b1)
          fail("ld_out_valid fell while the beat was stalled");
        else if (seen !== stalled_beat)
          fail($sformatf("stalled beat changed: %s, was %s", describe(seen), describe(stalled_beat)));
      end

      // One cycle of latency when nothing older waits
      if (!in_reset_window() && expected.size() > 0 && accepted_cycle[0] == cycle - 1 && ld_out_valid !== 1'b1)
        fail("forwarded beat not on the east port one cycle after it was taken");

      // Transfer
      if (ld_out_valid === 1'b1 && ld_out_ready === 1'b1) begin
        if ($isunknown({ld_out_first, ld_out_carrier, ld_out_data}))
          fail($sformatf("unknown bits in a forwarded beat: %s", describe(seen)));
        while (expected.size() > 0 && seen !== expected[0] && in_reset_window() && droppable(0)) begin
          void'(expected.pop_front());
          void'(accepted_cycle.pop_front());
          dropped_in_reset++;
        end
        if (expected.size() == 0)
          fail($sformatf("unexpected beat on the east port: %s", describe(seen)));
        else begin
          if (seen !== expected[0])
            fail($sformatf("east beat %0d: %s, expected %s", transferred, describe(seen), describe(expected[0])));
          void'(expected.pop_front());
          void'(accepted_cycle.pop_front());
        end
        transferred++;
      end

      // Beats lost to a core reset
      if (!in_reset_window() && cycle == reset_rise_cycle + RESET_WINDOW + 1) begin
        while (expected.size() > 0 && droppable(0)) begin
          void'(expected.pop_front());
          void'(accepted_cycle.pop_front());
          dropped_in_reset++;
        end
      end
    end

    stalled = (ld_out_valid === 1'b1 && ld_out_ready !== 1'b1);
    stalled_beat = seen;

    // Beats taken at the west port that must come out here
    if (ld_in_valid === 1'b1 && ld_in_ready === 1'b1 && beat_forward) begin
      load_beat beat;
      beat.first   = ld_in_first;
      beat.carrier = ld_in_carrier;
      beat.forward = 1'b1;
      beat.data    = ld_in_data;
      expected.push_back(beat);
      accepted_cycle.push_back(cycle);
    end

    ld_out_ready <= !hold && ($urandom_range(99) < ready_percent);
  end

endmodule
