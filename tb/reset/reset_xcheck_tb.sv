// ============================================================================
// reset_xcheck_tb.sv - control outputs known after each reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD     = 0.909;
  localparam real HCLK_PERIOD    = 2.5;
  localparam int  RESET_HCLKS    = 8;
  localparam int  SETTLE_HCLKS   = 14;
  localparam int  POWER_UP_HCLKS = 16;
  localparam int  SETTLE         = 20;
  localparam int  WATCHED        = 200;

  // ---- Ports ----------------------------------------------------------------
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  logic         hsel = 1'b0;
  logic         hwrite = 1'b0;
  logic         hready = 1'b1;
  logic [11:0]  haddr = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [2:0]   hsize = 3'd2;
  logic [1:0]   htrans = 2'b00;
  logic [31:0]  hwdata = '0;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  logic         ld_in_valid = 1'b0;
  logic         ld_in_first = 1'b0;
  logic [1:0]   ld_in_carrier = '0;
  logic [255:0] ld_in_data = '0;
  wire          ld_in_ready;
  wire          ld_out_valid;
  wire          ld_out_first;
  wire  [1:0]   ld_out_carrier;
  wire  [255:0] ld_out_data;
  logic         ld_out_ready = 1'b1;
  wire          res_valid;
  wire          res_last;
  wire  [63:0]  res_data;
  logic         res_ready = 1'b1;

  hornpipe_mus dut (.*);

  // hclk starts at an unrelated phase, as in the top-level bench.
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ---- Control outputs ------------------------------------------------------
  // Once the chains are stitched, scan_out shows the last flop of each chain,
  // which holds data and has no reset, so +stitched leaves it out.
  bit         stitched     = $test$plusargs("stitched");
  wire [7:0]  scan_watched = stitched ? 8'b0 : scan_out;
  wire [13:0] control      = {ld_in_ready, ld_out_valid, res_valid, res_last, hreadyout, hresp, scan_watched};

  int errors = 0;

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(ld_in_ready))  names = {names, " ld_in_ready"};
    if ($isunknown(ld_out_valid)) names = {names, " ld_out_valid"};
    if ($isunknown(res_valid))    names = {names, " res_valid"};
    if ($isunknown(res_last))     names = {names, " res_last"};
    if ($isunknown(hreadyout))    names = {names, " hreadyout"};
    if ($isunknown(hresp))        names = {names, " hresp"};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (!stitched && $isunknown(scan_out[bit_index]))
        names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    return names;
  endfunction

  // With no transfer and no beat offered, the slave must answer IDLE with a
  // zero-wait OKAY and neither stream may hold a beat. These values also catch
  // a register without reset whose X a case or if statement turns into a
  // known value.
  function automatic string idle_misses();
    string names;
    names = "";
    if (hreadyout !== 1'b1)    names = {names, $sformatf(" hreadyout=%b", hreadyout)};
    if (hresp !== 1'b0)        names = {names, $sformatf(" hresp=%b", hresp)};
    if (ld_out_valid !== 1'b0) names = {names, $sformatf(" ld_out_valid=%b", ld_out_valid)};
    if (res_valid !== 1'b0)    names = {names, $sformatf(" res_valid=%b", res_valid)};
    return names;
  endfunction

  // Every edge of either clock in the window is sampled, and each fault is
  // reported once a step.
  task automatic watch(input string step);
    bit unknown_seen;
    bit idle_missed;
    unknown_seen = 0;
    idle_missed = 0;
    repeat (SETTLE) @(posedge hclk);
    repeat (WATCHED) begin
      @(posedge clk or posedge hclk);
      #0.1;
      if ($isunknown(control) && !unknown_seen) begin
        $error("%s: unknown after reset at %0t ps:%s", step, $realtime, unknown_names());
        unknown_seen = 1;
      end
      if (idle_misses() != "" && !idle_missed) begin
        $error("%s: not idle after reset at %0t ps:%s", step, $realtime, idle_misses());
        idle_missed = 1;
      end
    end
    if (unknown_seen || idle_missed)
      errors++;
    else
      $display("%s: every control output known and idle for %0d clock edges", step, WATCHED);
  endtask

  // ---- Resets ---------------------------------------------------------------
  // The AHB inputs are held at IDLE with hready high throughout, as the bus
  // must do while hresetn is low.
  task automatic apply(input bit core, input bit fabric);
    @(negedge hclk);
    if (core)
      rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    repeat (RESET_HCLKS) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // Both domains are reset first, as at power-up, because a reset of one
  // domain alone leaves the other domain's registers as they powered up.
  // From any power-up state, the reset handshake settles within
  // SETTLE_HCLKS while both resets are held (make reset_handshake_proof).
  // handshake_settled marks that point for the netlist's handshake models.
  bit handshake_settled = 1'b0;

  task automatic power_up();
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (SETTLE_HCLKS) @(negedge hclk);
    handshake_settled = 1'b1;
    repeat (POWER_UP_HCLKS - SETTLE_HCLKS) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // The registers start unknown, so the outputs must be unknown before the
  // first reset, or the run proves nothing.
  initial begin
    #(2 * HCLK_PERIOD);
    if (stitched)
      $display("scan_out not watched: the scan chains are stitched");
    $display("before any reset:%s", unknown_names());
    if (!$isunknown(control))
      $fatal(1, "RESET XCHECK FAIL: every control output is known before any reset");
    power_up();
    watch("power-up reset");
    apply(1, 0);
    watch("rst_n alone");
    apply(0, 1);
    watch("hresetn alone");
    apply(1, 1);
    watch("rst_n and hresetn");
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $fatal(1, "RESET XCHECK FAIL: %0d steps failed", errors);
    $finish;
  end

endmodule
