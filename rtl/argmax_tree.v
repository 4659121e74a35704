// ============================================================================
// argmax_tree.v - pipelined compare tree across lane bests
// ============================================================================

module argmax_tree #(
  parameter LANES = 8
) (
  input                  clk,
  input                  rst,

  // lane bests
  input                  lane_valid,
  input  [LANES-1:0]     lane_eligible,
  input  [31*LANES-1:0]  lane_gain,
  input  [6*LANES-1:0]   lane_candidate,

  // winner
  output                 winner_valid,
  output                 winner_eligible,
  output [30:0]          winner_gain,
  output [5:0]           winner_candidate
);

  localparam LEVELS = (LANES == 8) ? 3 : 2;

  reg reset;

  always @(posedge clk)
    reset <= rst;

  reg [LEVELS-1:0] level_valid;

  always @(posedge clk) begin
    if (reset)
      level_valid <= {LEVELS{1'b0}};
    else
      level_valid <= {level_valid[LEVELS-2:0], lane_valid};
  end

  // --------------------------------------------------------------------------
  // Compare tree
  // --------------------------------------------------------------------------

  // The nodes form a heap. Node 1 is the root and nodes LANES to 2 LANES - 1
  // are the lane bests.

  wire [2*LANES-1:0]    node_eligible;
  wire [31*2*LANES-1:0] node_gain;
  wire [6*2*LANES-1:0]  node_candidate;

  assign node_eligible[LANES +: LANES]          = lane_eligible;
  assign node_gain[31*LANES +: 31*LANES]        = lane_gain;
  assign node_candidate[6*LANES +: 6*LANES]     = lane_candidate;
  assign node_eligible[0]                       = 1'b0;
  assign node_gain[0 +: 31]                     = 31'd0;
  assign node_candidate[0 +: 6]                 = 6'd0;

  genvar node;
  generate
    for (node = 1; node < LANES; node = node + 1) begin : g_node
      wire        left_eligible   = node_eligible[2*node];
      wire        right_eligible  = node_eligible[2*node+1];
      wire [30:0] left_gain       = node_gain[31*(2*node) +: 31];
      wire [30:0] right_gain      = node_gain[31*(2*node+1) +: 31];
      wire [5:0]  left_candidate  = node_candidate[6*(2*node) +: 6];
      wire [5:0]  right_candidate = node_candidate[6*(2*node+1) +: 6];

      // Larger gain wins, then the lower candidate index
      wire left_wins = left_eligible & (~right_eligible |
                       ({left_gain, ~left_candidate} > {right_gain, ~right_candidate}));

      reg        eligible;
      reg [30:0] gain;
      reg [5:0]  candidate;

      always @(posedge clk) begin
        eligible  <= left_eligible | right_eligible;
        gain      <= left_wins ? left_gain : right_gain;
        candidate <= left_wins ? left_candidate : right_candidate;
      end

      assign node_eligible[node]          = eligible;
      assign node_gain[31*node +: 31]     = gain;
      assign node_candidate[6*node +: 6]  = candidate;
    end
  endgenerate

  assign winner_valid     = level_valid[LEVELS-1];
  assign winner_eligible  = node_eligible[1];
  assign winner_gain      = node_gain[31 +: 31];
  assign winner_candidate = node_candidate[6 +: 6];

endmodule
