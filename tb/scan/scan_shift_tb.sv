// ============================================================================
// scan_shift_tb.sv - shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS  = 8;
  localparam int  CHECKED = 4096;
  localparam real PERIOD  = 10.0;

  // ---- Ports ----------------------------------------------------------------
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;

  logic         hsel = 1'b0;
  logic         hwrite = 1'b0;
  logic         hready = 1'b1;
  logic [11:0]  haddr = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [2:0]   hsize = '0;
  logic [1:0]   htrans = '0;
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
  logic         ld_out_ready = 1'b0;
  wire          res_valid;
  wire          res_last;
  wire  [63:0]  res_data;
  logic         res_ready = 1'b0;

  hornpipe_mus dut (.*);

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // ---- Chain table ----------------------------------------------------------
  int length [CHAINS];
  bit inverted [CHAINS];

  initial begin
    string path;
    int    file;
    int    index;
    int    flops;
    int    invert;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, flops, invert) != 3 || index != chain || flops < 2)
        $fatal(1, "SCAN SHIFT FAIL: line %0d of %s is no record of chain %0d", chain + 1, path, chain);
      length[chain] = flops;
      inverted[chain] = invert[0];
    end
    $fclose(file);
  end

  // ---- Pattern and checks ---------------------------------------------------
  // A 31-bit LFSR, stepped eight times an edge, gives each chain its own bit
  // sequence, so that an early, late or swapped chain cannot match by chance. The bit sent after edge p
  // leaves a chain of length L after edge p + L. The first edge captures the
  // unknown scan_in, so the output must still be X one edge before the
  // pattern arrives. The cells run at zero delay. A flop that took its
  // neighbour's new value would shorten its chain, which these checks
  // report, so the event order cannot let a broken chain pass.
  logic [30:0] lfsr = 31'h2aaa_5555;
  logic [7:0]  sent [$];
  int          edges = 0;
  int          errors = 0;
  int          matched [CHAINS];

  always @(posedge clk) begin
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      first = edges - length[chain];
      if (first == -1 && scan_out[chain] !== 1'bx) begin
        if (errors++ < 20)
          $error("chain %0d: scan_out is %b after %0d edges, before the pattern can arrive",
                 chain, scan_out[chain], edges + 1);
      end else if (first >= 0 && first < CHECKED) begin
        if (scan_out[chain] === (sent[first][chain] ^ inverted[chain]))
          matched[chain]++;
        else if (errors++ < 20)
          $error("chain %0d: bit %0d came out as %b, %b expected", chain, first,
                 scan_out[chain], sent[first][chain] ^ inverted[chain]);
      end
    end

    repeat (8)
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    scan_in = lfsr[7:0];
    sent.push_back(scan_in);
    edges++;
  end

  initial begin
    int longest;
    #1;
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    wait (edges == longest + CHECKED + 1);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %s, %0d of %0d bits back", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", matched[chain], CHECKED);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
