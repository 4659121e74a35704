// ============================================================================
// factor_ram.v - factor and reciprocal diagonal store, 256 x 32
// ============================================================================

module factor_ram (
  input         clk,
  input         clock_enable,
  input         test_enable,
  input         select,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  wire ram_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
