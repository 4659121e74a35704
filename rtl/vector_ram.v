// ============================================================================
// vector_ram.v - partial solution store of one lane bank, 64 x 64
// ============================================================================

module vector_ram (
  input         clk,
  input         clock_enable,
  input         test_enable,
  input         write,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  input         read,
  input  [5:0]  read_address,
  output [63:0] read_data
);

  wire ram_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (ram_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (ram_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
