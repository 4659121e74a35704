// ============================================================================
// gain_pipe.v - lane gain, weights and lane best
// ============================================================================

module gain_pipe #(
  parameter LANES      = 8,
  parameter LANE       = 0,
  parameter INDEX_BITS = (LANES == 8) ? 3 : 4
) (
  input             clk,
  input             rst,

  // weight words
  input             weight_valid,
  input      [3:0]  weight_group,
  input      [63:0] weight_word,

  // residuals from the lane
  input             residual_valid,
  input             residual_eligible,
  input      [INDEX_BITS-1:0] residual_index,
  input      [31:0] residual,

  // lane best
  output reg        best_valid,
  output reg        best_eligible,
  output reg [30:0] best_gain,
  output reg [5:0]  best_candidate
);

  localparam CANDIDATES = 64 / LANES;
  localparam [5:0] LANE_NUMBER = LANE[5:0];
  localparam [5:0] LANE_STRIDE = LANES[5:0];
  localparam [INDEX_BITS-1:0] LAST_INDEX = CANDIDATES[INDEX_BITS-1:0] - 1'b1;

  reg reset;

  always @(posedge clk)
    reset <= rst;

  // --------------------------------------------------------------------------
  // Weights of the lane's candidates
  // --------------------------------------------------------------------------

  reg [15:0] weight [0:CANDIDATES-1];

  genvar slot;
  generate
    for (slot = 0; slot < CANDIDATES; slot = slot + 1) begin : g_weight
      localparam [5:0] CANDIDATE = LANE_NUMBER + LANE_STRIDE * slot[5:0];
      always @(posedge clk) begin
        if (weight_valid && weight_group == CANDIDATE[5:2])
          weight[slot] <= weight_word[16 * CANDIDATE[1:0] +: 16];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Leading one
  // --------------------------------------------------------------------------

  wire [4:0] position_next;

  leading_one u_leading_one (
    .value    (residual),
    .position (position_next)
  );

  reg                  position_valid;
  reg                  position_eligible;
  reg [INDEX_BITS-1:0] position_index;
  reg [4:0]            position;
  reg [31:0]           position_residual;

  always @(posedge clk) begin
    position_index    <= residual_index;
    position          <= position_next;
    position_residual <= residual;
  end

  // --------------------------------------------------------------------------
  // Logarithm and weight
  // --------------------------------------------------------------------------

  wire [31:0] normalized = position_residual << (5'd31 - position);
  wire [9:0]  log_fraction;

  log_table u_log_table (
    .fraction (normalized[30:25]),
    .value    (log_fraction)
  );

  reg                  log_valid;
  reg                  log_eligible;
  reg [INDEX_BITS-1:0] log_index;
  reg [14:0]           log_value;
  reg [15:0]           log_weight;

  always @(posedge clk) begin
    log_index  <= position_index;
    log_value  <= {position, log_fraction};
    log_weight <= weight[position_index];
  end

  // --------------------------------------------------------------------------
  // Gain
  // --------------------------------------------------------------------------

  reg                  partial_valid;
  reg                  partial_eligible;
  reg [INDEX_BITS-1:0] partial_index;
  reg [22:0]           partial_low;
  reg [22:0]           partial_high;

  always @(posedge clk) begin
    partial_index <= log_index;
    partial_low   <= log_weight[7:0] * log_value;
    partial_high  <= log_weight[15:8] * log_value;
  end

  reg                  gain_valid;
  reg                  gain_eligible;
  reg [INDEX_BITS-1:0] gain_index;
  reg [30:0]           gain;

  always @(posedge clk) begin
    gain_index <= partial_index;
    gain       <= {partial_high, 8'd0} + {8'd0, partial_low};
  end

  // --------------------------------------------------------------------------
  // Lane best
  // --------------------------------------------------------------------------

  // A strict compare keeps the lowest index on a tie.

  wire gain_first = (gain_index == {INDEX_BITS{1'b0}});
  wire gain_last  = (gain_index == LAST_INDEX);
  wire better     = gain_eligible & (~best_eligible | (gain > best_gain));
  wire [5:0] gain_candidate = LANE_NUMBER + LANE_STRIDE * {{(6-INDEX_BITS){1'b0}}, gain_index};

  always @(posedge clk) begin
    if (reset) begin
      position_valid   <= 1'b0;
      log_valid        <= 1'b0;
      partial_valid    <= 1'b0;
      gain_valid       <= 1'b0;
      best_valid       <= 1'b0;
      best_eligible    <= 1'b0;
    end else begin
      position_valid   <= residual_valid;
      log_valid        <= position_valid;
      partial_valid    <= log_valid;
      gain_valid       <= partial_valid;
      best_valid       <= gain_valid & gain_last;
      if (gain_valid && (gain_first || better))
        best_eligible  <= gain_eligible;
    end
  end

  always @(posedge clk) begin
    position_eligible <= residual_eligible;
    log_eligible      <= position_eligible;
    partial_eligible  <= log_eligible;
    gain_eligible     <= partial_eligible;
    if (gain_valid && (gain_first || better)) begin
      best_gain      <= gain;
      best_candidate <= gain_candidate;
    end
  end

endmodule
