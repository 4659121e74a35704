// ============================================================================
// load_driver.sv - West load stream driver
// ============================================================================

`timescale 1ns/1ps

module load_driver
  import hornpipe_mus_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_in_ready,
  output logic         ld_in_valid,
  output logic [255:0] ld_in_data,
  output logic [1:0]   ld_in_carrier,
  output logic         ld_in_first,
  output logic         beat_forward
);

  int       errors = 0;
  bit       checking = 0;
  load_beat beats[$];
  bit       paused = 0;
  int       gap_percent = 0;
  bit       offering = 0;
  int       accepted = 0;
  longint   cycle = 0;
  longint   last_accept_cycle = 0;
  bit       quiet = 0;
  int       reset_cycles = 0;
  int       last_reset_cycles = 0;
  bit       reset_seen = 0;
  int       cycles_since_reset = 0;
  longint   first_low_cycle = -1000;
  int       early_accepts = 0;

  initial begin
    ld_in_valid   = 1'b0;
    ld_in_data    = '0;
    ld_in_carrier = 2'd0;
    ld_in_first   = 1'b0;
    beat_forward  = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t clk cycle %0d load: %s", $realtime, cycle, message);
  endfunction

  function automatic void push(input load_beat beat);
    beats.push_back(beat);
  endfunction

  // Drop every beat not yet offered
  function automatic void flush();
    while (beats.size() > (offering ? 1 : 0))
      void'(beats.pop_back());
  endfunction

  // Drop every beat, the one on offer too (only while the port is in reset)
  function automatic void abandon();
    beats.delete();
    offering = 1'b0;
  endfunction

  function automatic int pending();
    pending = beats.size();
  endfunction

  task automatic wait_empty();
    wait (beats.size() == 0);
  endtask

  always @(posedge clk) begin
    cycle++;

    // Core reset rules at the west port
    if (rst_n === 1'b0) begin
      if (reset_cycles == 0) begin
        first_low_cycle = cycle;
        early_accepts = 0;
      end
      reset_cycles++;
      reset_seen = 1'b1;
      cycles_since_reset = 0;
      if (checking && reset_cycles > 6 && ld_in_ready !== 1'b0)
        fail($sformatf("ld_in_ready %b during a core reset", ld_in_ready));
    end else begin
      if (reset_cycles > 0)
        last_reset_cycles = reset_cycles;
      if (reset_seen) begin
        cycles_since_reset++;
        if (checking && cycles_since_reset == 1 && last_reset_cycles >= PORT_RULE_CYCLES && ld_in_ready !== 1'b0)
          fail("ld_in_ready high in the first cycle after a core reset");
      end
      reset_cycles = 0;
    end
    if (checking && $isunknown(ld_in_ready))
      fail("ld_in_ready unknown");

    // Handshake
    if (offering && ld_in_ready === 1'b1) begin
      offering = 1'b0;
      void'(beats.pop_front());
      accepted++;
      last_accept_cycle = cycle;
      if (cycle < first_low_cycle + PORT_RULE_CYCLES)
        early_accepts++;
    end
    if (!offering && !paused && beats.size() > 0 && $urandom_range(99) >= gap_percent)
      offering = 1'b1;

    if (offering) begin
      ld_in_valid   <= 1'b1;
      ld_in_data    <= beats[0].data;
      ld_in_carrier <= beats[0].carrier;
      ld_in_first   <= beats[0].first;
      beat_forward  <= beats[0].forward;
    end else if (!quiet) begin
      ld_in_valid   <= 1'b0;
      ld_in_data    <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ld_in_carrier <= 2'($urandom);
      ld_in_first   <= 1'($urandom);
      beat_forward  <= 1'b0;
    end else begin
      ld_in_valid   <= 1'b0;
      beat_forward  <= 1'b0;
    end
  end

endmodule
