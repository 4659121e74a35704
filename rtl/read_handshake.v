// ============================================================================
// read_handshake.v - four-phase core read request and acknowledge
// ============================================================================

module read_handshake (
  input             hclk,
  input             request,
  output            acknowledge_sync,
  input             clk,
  input             reset,
  output            request_sync,
  output reg        acknowledge,
  input             served,
  input      [31:0] served_data,
  output reg [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Acknowledge and held read data (clk)
  // --------------------------------------------------------------------------

  // The data register changes only when a read is served, which happens
  // only while the acknowledge is low, so it is stable while hclk samples it.

  always @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (served) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (served) begin
      read_data <= served_data;
    end
  end

endmodule
