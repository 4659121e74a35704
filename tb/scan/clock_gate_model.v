// ============================================================================
// clock_gate_model.v - behavioural integrated clock gate
// ============================================================================

module clock_gate_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
