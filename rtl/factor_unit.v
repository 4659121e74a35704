// ============================================================================
// factor_unit.v - winner capture, rsqrt, factor row and writes
// ============================================================================

module factor_unit #(
  parameter LANES = 8
) (
  input                    clk,
  input                    rst,

  // step command
  input                    command_valid,
  input                    command_select,
  input                    command_update,
  input      [3:0]         command_step,

  // end of job
  input                    stop_valid,
  input      [4:0]         stop_users,
  output reg               finished,

  // winner returns from the lanes
  input      [LANES-1:0]   return_residual_valid,
  input      [32*LANES-1:0] return_residual,
  input      [LANES-1:0]   return_word_valid,
  input      [64*LANES-1:0] return_word,

  // factor row broadcast
  output reg [31:0]        factor_entry,
  output reg [15:0]        factor_reciprocal,

  // factor memory
  output reg               factor_wr_valid,
  output reg [6:0]         factor_wr_offset,
  output reg [31:0]        factor_wr_data
);

  localparam CANDIDATES = 64 / LANES;
  localparam INDEX_BITS = (LANES == 8) ? 3 : 4;
  localparam [INDEX_BITS-1:0] LAST_VISIT = CANDIDATES[INDEX_BITS-1:0] - 1'b1;

  reg reset;

  always @(posedge clk)
    reset <= rst;

  // --------------------------------------------------------------------------
  // Merged lane returns
  // --------------------------------------------------------------------------

  // Only the winner's lane drives non-zero values, so an OR merges them.

  reg        residual_in_valid;
  reg [31:0] residual_in;
  reg        word_in_valid;
  reg [63:0] word_in;

  integer lane_number;

  always @(*) begin
    residual_in_valid = 1'b0;
    residual_in       = 32'd0;
    word_in_valid     = 1'b0;
    word_in           = 64'd0;
    for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin
      residual_in_valid = residual_in_valid | return_residual_valid[lane_number];
      residual_in       = residual_in | return_residual[32*lane_number +: 32];
      word_in_valid     = word_in_valid | return_word_valid[lane_number];
      word_in           = word_in | return_word[64*lane_number +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Step state
  // --------------------------------------------------------------------------

  // Offset of row n: n(n-1)/2
  function [6:0] triangle;
    input [3:0] step;
    reg   [7:0] product;
    begin
      product  = {4'd0, step} * ({4'd0, step} - 8'd1);
      triangle = product[7:1];
    end
  endfunction

  reg       step_update;
  reg [3:0] step_number;
  reg [6:0] step_base;
  reg [2:0] row_half;

  always @(posedge clk) begin
    if (command_valid && command_select) begin
      step_update <= command_update;
      step_number <= command_step;
      step_base   <= triangle(command_step);
    end
  end

  // --------------------------------------------------------------------------
  // Factor row register, filled two entries a word
  // --------------------------------------------------------------------------

  reg [31:0] row [0:15];

  always @(posedge clk) begin
    if (command_valid && command_select)
      row_half <= 3'd0;
    else if (word_in_valid)
      row_half <= row_half + 3'd1;
  end

  always @(posedge clk) begin
    if (word_in_valid) begin
      row[{row_half, 1'b0}] <= word_in[31:0];
      row[{row_half, 1'b1}] <= word_in[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal square root of the winner's residual
  // --------------------------------------------------------------------------

  reg        winner_arrived;
  reg [31:0] winner_residual;

  always @(posedge clk) begin
    if (residual_in_valid)
      winner_residual <= residual_in;
  end

  wire [4:0] position_next;

  leading_one u_leading_one (
    .value    (winner_residual),
    .position (position_next)
  );

  reg        position_valid;
  reg [4:0]  position;
  reg [31:0] position_residual;

  always @(posedge clk) begin
    position          <= position_next;
    position_residual <= winner_residual;
  end

  wire [31:0] normalized = position_residual << (5'd31 - position);
  wire [15:0] mantissa_next;
  wire [5:0]  exponent_sum = 6'd30 - {1'b0, position} + {5'd0, position[0]};

  rsqrt_table u_rsqrt_table (
    .odd      (position[0]),
    .fraction (normalized[30:25]),
    .value    (mantissa_next)
  );

  reg        mantissa_valid;
  reg [15:0] mantissa;
  reg [3:0]  exponent;

  always @(posedge clk) begin
    mantissa <= mantissa_next;
    exponent <= exponent_sum[4:1];
  end

  // r = satu16(rne(T * 2^e, 3))
  wire [30:0] shifted  = {15'd0, mantissa} << exponent;
  wire [27:0] quotient = shifted[30:3];
  wire        round_up = shifted[2] & ((shifted[1:0] != 2'd0) | quotient[0]);
  wire [28:0] rounded  = {1'b0, quotient} + {28'd0, round_up};

  reg reciprocal_valid;

  always @(posedge clk) begin
    if (mantissa_valid) begin
      if (rounded > 29'd65535)
        factor_reciprocal <= 16'hFFFF;
      else
        factor_reciprocal <= rounded[15:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      winner_arrived   <= 1'b0;
      position_valid   <= 1'b0;
      mantissa_valid   <= 1'b0;
      reciprocal_valid <= 1'b0;
    end else begin
      winner_arrived   <= residual_in_valid;
      position_valid   <= winner_arrived;
      mantissa_valid   <= position_valid;
      reciprocal_valid <= mantissa_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast sequence
  // --------------------------------------------------------------------------

  // Entry k of the row goes out in slot k of every visit.

  reg                  broadcast_active;
  reg                  broadcast_all;
  reg [3:0]            broadcast_slot;
  reg [3:0]            broadcast_last_slot;
  reg [INDEX_BITS-1:0] broadcast_visit;

  wire broadcast_visit_end = (broadcast_slot == broadcast_last_slot);
  wire broadcast_start     = residual_in_valid & (step_update | (step_number != 4'd0));

  always @(posedge clk) begin
    if (reset)
      broadcast_active <= 1'b0;
    else if (broadcast_start)
      broadcast_active <= 1'b1;
    else if (broadcast_visit_end && (!broadcast_all || broadcast_visit == LAST_VISIT))
      broadcast_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (broadcast_start) begin
      broadcast_all       <= step_update;
      broadcast_slot      <= 4'd0;
      broadcast_visit     <= {INDEX_BITS{1'b0}};
      broadcast_last_slot <= (step_number == 4'd0) ? 4'd0 : step_number - 4'd1;
    end else if (broadcast_active) begin
      if (broadcast_visit_end) begin
        broadcast_slot  <= 4'd0;
        broadcast_visit <= broadcast_visit + 1'b1;
      end else begin
        broadcast_slot  <= broadcast_slot + 4'd1;
      end
    end
  end

  wire [31:0] row_entry = row[broadcast_slot];

  always @(posedge clk) begin
    if (step_number == 4'd0)
      factor_entry <= 32'd0;
    else
      factor_entry <= row_entry;
  end

  // --------------------------------------------------------------------------
  // Factor memory writes
  // --------------------------------------------------------------------------

  // The row is written during the first visit of its broadcast, and r(n) once
  // the port is free.

  wire entry_write = broadcast_active & (broadcast_visit == {INDEX_BITS{1'b0}}) & (step_number != 4'd0);

  reg        reciprocal_pending;
  reg        reciprocal_final;
  reg [6:0]  reciprocal_offset;
  reg [31:0] reciprocal_pair;
  reg [15:0] reciprocal_even;
  reg        stop_pending;
  reg [6:0]  stop_offset;

  always @(posedge clk) begin
    if (reset) begin
      factor_wr_valid    <= 1'b0;
      reciprocal_pending <= 1'b0;
      stop_pending       <= 1'b0;
      finished           <= 1'b0;
    end else begin
      factor_wr_valid    <= entry_write | reciprocal_pending | stop_pending;
      finished           <= 1'b0;

      if (!entry_write && reciprocal_pending) begin
        reciprocal_pending <= 1'b0;
        finished           <= reciprocal_final;
      end else if (!entry_write && stop_pending) begin
        stop_pending       <= 1'b0;
        finished           <= 1'b1;
      end

      if (reciprocal_valid && (step_number[0] || !step_update))
        reciprocal_pending <= 1'b1;

      if (stop_valid) begin
        if (stop_users[0])
          stop_pending <= 1'b1;
        else
          finished     <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (entry_write) begin
      factor_wr_offset <= step_base + {3'd0, broadcast_slot};
      factor_wr_data   <= row_entry;
    end else if (reciprocal_pending) begin
      factor_wr_offset <= reciprocal_offset;
      factor_wr_data   <= reciprocal_pair;
    end else begin
      factor_wr_offset <= stop_offset;
      factor_wr_data   <= {16'd0, reciprocal_even};
    end
  end

  // r(2k) waits for r(2k+1), or goes alone at the end of the job
  always @(posedge clk) begin
    if (reciprocal_valid) begin
      reciprocal_final  <= ~step_update;
      reciprocal_offset <= {4'b1111, step_number[3:1]};
      if (step_number[0])
        reciprocal_pair <= {factor_reciprocal, reciprocal_even};
      else
        reciprocal_pair <= {16'd0, factor_reciprocal};
      if (!step_number[0])
        reciprocal_even <= factor_reciprocal;
    end
    if (stop_valid)
      stop_offset <= {4'b1111, stop_users[3:1]};
  end

endmodule
