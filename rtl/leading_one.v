// ============================================================================
// leading_one.v - position of the leading one in a word
// ============================================================================

module leading_one (
  input  [31:0] value,
  output [4:0]  position
);

  // Halve the search window five times
  wire        upper_16 = |value[31:16];
  wire [15:0] window_16 = upper_16 ? value[31:16] : value[15:0];
  wire        upper_8  = |window_16[15:8];
  wire [7:0]  window_8 = upper_8 ? window_16[15:8] : window_16[7:0];
  wire        upper_4  = |window_8[7:4];
  wire [3:0]  window_4 = upper_4 ? window_8[7:4] : window_8[3:0];
  wire        upper_2  = |window_4[3:2];
  wire [1:0]  window_2 = upper_2 ? window_4[3:2] : window_4[1:0];
  wire        upper_1  = window_2[1];

  assign position = {upper_16, upper_8, upper_4, upper_2, upper_1};

endmodule
