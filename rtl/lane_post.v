// ============================================================================
// lane_post.v - accumulator narrowing, scaling and residual update
// ============================================================================

module lane_post #(
  parameter INDEX_BITS = 3
) (
  input                       clk,
  input                       rst,

  // finished accumulators
  input                       accumulator_valid,
  input      [INDEX_BITS-1:0] accumulator_index,
  input      [39:0]           accumulator_real,
  input      [39:0]           accumulator_imag,
  input      [15:0]           reciprocal,

  // new vector entry
  output reg                  entry_valid,
  output reg [INDEX_BITS-1:0] entry_index,
  output reg [15:0]           entry_real,
  output reg [15:0]           entry_imag,

  // residual update
  output     [INDEX_BITS-1:0] residual_index,
  input      [31:0]           residual_old,
  output reg                  update_valid,
  output reg [INDEX_BITS-1:0] update_index,
  output reg [31:0]           update_residual
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  reg                  narrow_valid;
  reg                  scale_valid;
  reg                  product_valid;
  reg                  square_valid;
  reg                  sum_valid;
  reg [INDEX_BITS-1:0] narrow_index;
  reg [INDEX_BITS-1:0] scale_index;
  reg [INDEX_BITS-1:0] product_index;
  reg [INDEX_BITS-1:0] square_index;
  reg [INDEX_BITS-1:0] sum_index;

  always @(posedge clk) begin
    if (rst) begin
      narrow_valid  <= 1'b0;
      scale_valid   <= 1'b0;
      product_valid <= 1'b0;
      entry_valid   <= 1'b0;
      square_valid  <= 1'b0;
      sum_valid     <= 1'b0;
      update_valid  <= 1'b0;
    end else begin
      narrow_valid  <= accumulator_valid;
      scale_valid   <= narrow_valid;
      product_valid <= scale_valid;
      entry_valid   <= product_valid;
      square_valid  <= entry_valid;
      sum_valid     <= square_valid;
      update_valid  <= sum_valid;
    end
  end

  always @(posedge clk) begin
    narrow_index  <= accumulator_index;
    scale_index   <= narrow_index;
    product_index <= scale_index;
    entry_index   <= product_index;
    square_index  <= entry_index;
    sum_index     <= square_index;
    update_index  <= sum_index;
  end

  assign residual_index = square_index;

  // --------------------------------------------------------------------------
  // Narrowing
  // --------------------------------------------------------------------------

  function [15:0] narrow;
    input [39:0] value;
    reg   [24:0] quotient;
    reg          round_up;
    reg   [25:0] rounded;
    begin
      quotient = value[39:15];
      round_up = value[14] & ((value[13:0] != 14'd0) | quotient[0]);
      rounded  = {quotient[24], quotient} + {25'd0, round_up};
      if ($signed(rounded) > 26'sd32767)
        narrow = 16'h7FFF;
      else if ($signed(rounded) < -26'sd32768)
        narrow = 16'h8000;
      else
        narrow = rounded[15:0];
    end
  endfunction

  reg [15:0] narrow_real;
  reg [15:0] narrow_imag;

  always @(posedge clk) begin
    narrow_real <= narrow(accumulator_real);
    narrow_imag <= narrow(accumulator_imag);
  end

  // --------------------------------------------------------------------------
  // Scale by r(n)
  // --------------------------------------------------------------------------

  wire signed [15:0] scale_in_real  = narrow_real;
  wire signed [15:0] scale_in_imag  = narrow_imag;
  wire signed [8:0]  reciprocal_low  = {1'b0, reciprocal[7:0]};
  wire signed [8:0]  reciprocal_high = {1'b0, reciprocal[15:8]};
  wire signed [24:0] real_low_next   = scale_in_real * reciprocal_low;
  wire signed [24:0] real_high_next  = scale_in_real * reciprocal_high;
  wire signed [24:0] imag_low_next   = scale_in_imag * reciprocal_low;
  wire signed [24:0] imag_high_next  = scale_in_imag * reciprocal_high;

  reg signed [24:0] real_low;
  reg signed [24:0] real_high;
  reg signed [24:0] imag_low;
  reg signed [24:0] imag_high;

  always @(posedge clk) begin
    real_low  <= real_low_next;
    real_high <= real_high_next;
    imag_low  <= imag_low_next;
    imag_high <= imag_high_next;
  end

  reg signed [32:0] product_real;
  reg signed [32:0] product_imag;

  always @(posedge clk) begin
    product_real <= {real_high, 8'd0} + {{8{real_low[24]}}, real_low};
    product_imag <= {imag_high, 8'd0} + {{8{imag_low[24]}}, imag_low};
  end

  // --------------------------------------------------------------------------
  // Rounded entry
  // --------------------------------------------------------------------------

  function [15:0] round_entry;
    input [32:0] value;
    reg   [20:0] quotient;
    reg          round_up;
    reg   [21:0] rounded;
    begin
      quotient = value[32:12];
      round_up = value[11] & ((value[10:0] != 11'd0) | quotient[0]);
      rounded  = {quotient[20], quotient} + {21'd0, round_up};
      if ($signed(rounded) > 22'sd32767)
        round_entry = 16'h7FFF;
      else if ($signed(rounded) < -22'sd32768)
        round_entry = 16'h8000;
      else
        round_entry = rounded[15:0];
    end
  endfunction

  always @(posedge clk) begin
    entry_real <= round_entry(product_real);
    entry_imag <= round_entry(product_imag);
  end

  // --------------------------------------------------------------------------
  // Squared magnitude
  // --------------------------------------------------------------------------

  wire signed [15:0] square_in_real   = entry_real;
  wire signed [15:0] square_in_imag   = entry_imag;
  wire signed [8:0]  real_byte_low    = {1'b0, entry_real[7:0]};
  wire signed [7:0]  real_byte_high   = entry_real[15:8];
  wire signed [8:0]  imag_byte_low    = {1'b0, entry_imag[7:0]};
  wire signed [7:0]  imag_byte_high   = entry_imag[15:8];
  wire signed [24:0] real_square_low_next  = square_in_real * real_byte_low;
  wire signed [23:0] real_square_high_next = square_in_real * real_byte_high;
  wire signed [24:0] imag_square_low_next  = square_in_imag * imag_byte_low;
  wire signed [23:0] imag_square_high_next = square_in_imag * imag_byte_high;

  reg signed [24:0] real_square_low;
  reg signed [23:0] real_square_high;
  reg signed [24:0] imag_square_low;
  reg signed [23:0] imag_square_high;

  always @(posedge clk) begin
    real_square_low  <= real_square_low_next;
    real_square_high <= real_square_high_next;
    imag_square_low  <= imag_square_low_next;
    imag_square_high <= imag_square_high_next;
  end

  reg [31:0] square_real;
  reg [31:0] square_imag;
  reg [31:0] residual_before;

  always @(posedge clk) begin
    square_real     <= {real_square_high, 8'd0} + {{7{real_square_low[24]}}, real_square_low};
    square_imag     <= {imag_square_high, 8'd0} + {{7{imag_square_low[24]}}, imag_square_low};
    residual_before <= residual_old;
  end

  // --------------------------------------------------------------------------
  // Residual update
  // --------------------------------------------------------------------------

  wire [33:0] difference = {2'b00, residual_before} - {2'b00, square_real} - {2'b00, square_imag};

  always @(posedge clk) begin
    if (difference[33])
      update_residual <= 32'd0;
    else
      update_residual <= difference[31:0];
  end

endmodule
