// ============================================================================
// handshake_scan_flop.v - scan flop of the reset handshake
// ============================================================================

module handshake_scan_flop #(
  parameter SETTLED = 1'b0
) (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg stored;

  always @(posedge CLK)
    stored <= SE ? SI : D;

  // The register starts unknown like every other flop, and takes its proven
  // value once both resets have been held long enough for the handshake to
  // settle from any power-up state.
  always @(posedge reset_xcheck_tb.handshake_settled)
    stored = SETTLED;

  assign QN = !stored;

endmodule
