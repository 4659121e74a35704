// ============================================================================
// sync_bit.v - two-stage synchronizer for one bit
// ============================================================================

module sync_bit (
  input      clk,
  input      async_in,
  output reg sync_out
);

  reg first_stage;

  always @(posedge clk) begin
    first_stage <= async_in;
    sync_out    <= first_stage;
  end

endmodule
