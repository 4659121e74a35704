// ============================================================================
// gram_bank.v - Gram bank with lane read and queued write
// ============================================================================

module gram_bank (
  input          clk,
  input          rst,
  input          test_enable,
  input          wr_valid,
  input  [7:0]   wr_address,
  input  [127:0] wr_data,
  output         wr_ready,
  input          rd_valid,
  input  [7:0]   rd_address,
  output [127:0] rd_data
);

  reg          reset_hold;
  reg          write_valid;
  reg  [7:0]   write_address;
  reg  [127:0] write_data;
  reg          read_pending;
  reg  [127:0] read_data;

  wire [127:0] ram_read_data;

  always @(posedge clk) begin
    reset_hold <= rst;
  end

  // Lane reads first
  assign wr_ready = !rd_valid;

  // Write register
  // The queue head travels from the die center, so a taken word is held here
  // and goes into the macro at the next cycle without a lane read.
  always @(posedge clk) begin
    if (reset_hold)
      write_valid <= 1'b0;
    else if (wr_ready)
      write_valid <= wr_valid;
  end

  always @(posedge clk) begin
    if (wr_ready && wr_valid) begin
      write_address <= wr_address;
      write_data    <= wr_data;
    end
  end

  // Macro
  gram_ram u_ram (
    .clk          (clk),
    .clock_enable (rd_valid || write_valid || reset_hold),
    .test_enable  (test_enable),
    .select       (rd_valid || write_valid),
    .write        (!rd_valid),
    .address      (rd_valid ? rd_address : write_address),
    .write_data   (write_data),
    .read_data    (ram_read_data)
  );

  // Read data register
  always @(posedge clk) begin
    if (reset_hold)
      read_pending <= 1'b0;
    else
      read_pending <= rd_valid;
  end

  always @(posedge clk) begin
    if (read_pending)
      read_data <= ram_read_data;
  end

  assign rd_data = read_data;

endmodule
