// ============================================================================
// weight_ram.v - priority weight and job parameter store, 128 x 64
// ============================================================================

module weight_ram (
  input         clk,
  input         clock_enable,
  input         test_enable,
  input         select,
  input         write,
  input  [6:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  wire ram_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
