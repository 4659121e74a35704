// ============================================================================
// compute_core.v - lanes, gain, argmax, factor unit and step control
// ============================================================================

module compute_core #(
  parameter LANES = 8
) (
  input           clk,
  input           rst,
  input           test_enable,

  // weights of the next job
  input           weight_valid,
  input  [3:0]    weight_group,
  input  [63:0]   weight_word,

  // job request and result
  input           job_start,
  input           job_buffer,
  input  [15:0]   job_reg,
  input  [31:0]   job_threshold,
  input  [4:0]    job_max_users,
  output          job_busy,
  output          job_done,
  output [4:0]    done_users,
  output [1:0]    done_stop,
  output [95:0]   done_indices,

  // Gram bank reads
  output [7:0]    bank_rd_valid,
  output [63:0]   bank_rd_address,
  input  [1023:0] bank_rd_data,

  // factor memory writes
  output          factor_wr_valid,
  output [6:0]    factor_wr_offset,
  output [31:0]   factor_wr_data
);

  localparam BANKS       = 8 / LANES;
  localparam INDEX_BITS  = (LANES == 8) ? 3 : 4;
  localparam ROW_LANES = LANES / 2;

  reg reset;

  always @(posedge clk)
    reset <= rst;

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  wire        job_active;
  wire        winner_valid;
  wire        winner_eligible;
  wire [30:0] winner_gain;
  wire [5:0]  winner_candidate;
  wire        command_valid;
  wire        command_init;
  wire        command_select;
  wire        command_update;
  wire [5:0]  command_winner;
  wire [3:0]  command_step;
  wire        command_buffer;
  wire [15:0] command_reg;
  wire        stop_valid;
  wire [4:0]  stop_users;
  wire        finished;

  step_control u_step_control (
    .clk              (clk),
    .rst              (rst),
    .job_start        (job_start),
    .job_buffer       (job_buffer),
    .job_reg          (job_reg),
    .job_threshold    (job_threshold),
    .job_max_users    (job_max_users),
    .job_active       (job_active),
    .job_done         (job_done),
    .done_users       (done_users),
    .done_stop        (done_stop),
    .done_indices     (done_indices),
    .winner_valid     (winner_valid),
    .winner_eligible  (winner_eligible),
    .winner_gain      (winner_gain),
    .winner_candidate (winner_candidate),
    .command_valid    (command_valid),
    .command_init     (command_init),
    .command_select   (command_select),
    .command_update   (command_update),
    .command_winner   (command_winner),
    .command_step     (command_step),
    .command_buffer   (command_buffer),
    .command_reg      (command_reg),
    .stop_valid       (stop_valid),
    .stop_users       (stop_users),
    .finished         (finished)
  );

  assign job_busy = job_active;

  // --------------------------------------------------------------------------
  // Clock gates of the lane array and the factor unit
  // --------------------------------------------------------------------------

  wire       lane_clk;
  wire       factor_clk;
  reg        weight_input_valid;
  reg  [1:0] weight_row_valid;

  wire lane_enable   = rst | reset | job_active | weight_valid | weight_input_valid | (|weight_row_valid);
  wire factor_enable = rst | reset | job_active;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  // --------------------------------------------------------------------------
  // Weight words, command and factor row to the two lane rows
  // --------------------------------------------------------------------------

  reg  [3:0]  weight_input_group;
  reg  [63:0] weight_input_word;
  reg         lane_reset;

  always @(posedge lane_clk) begin
    lane_reset <= rst;
    if (lane_reset)
      weight_input_valid <= 1'b0;
    else
      weight_input_valid <= weight_valid;
  end

  always @(posedge lane_clk) begin
    weight_input_group <= weight_group;
    weight_input_word  <= weight_word;
  end

  wire [31:0] factor_entry;
  wire [15:0] factor_reciprocal;

  reg  [1:0]  row_command_valid;
  reg  [1:0]  row_command_init;
  reg  [1:0]  row_command_select;
  reg  [1:0]  row_command_update;
  reg  [5:0]  row_command_winner   [0:1];
  reg  [3:0]  row_command_step     [0:1];
  reg  [1:0]  row_command_buffer;
  reg  [15:0] row_command_reg      [0:1];
  reg  [31:0] row_factor_entry     [0:1];
  reg  [15:0] row_factor_reciprocal [0:1];
  reg  [3:0]  row_weight_group     [0:1];
  reg  [63:0] row_weight_word      [0:1];

  integer row;

  always @(posedge lane_clk) begin
    if (lane_reset) begin
      row_command_valid <= 2'b00;
      weight_row_valid  <= 2'b00;
    end else begin
      row_command_valid <= {2{command_valid}};
      weight_row_valid  <= {2{weight_input_valid}};
    end
  end

  always @(posedge lane_clk) begin
    for (row = 0; row < 2; row = row + 1) begin
      row_command_init[row]      <= command_init;
      row_command_select[row]    <= command_select;
      row_command_update[row]    <= command_update;
      row_command_winner[row]    <= command_winner;
      row_command_step[row]      <= command_step;
      row_command_buffer[row]    <= command_buffer;
      row_command_reg[row]       <= command_reg;
      row_factor_entry[row]      <= factor_entry;
      row_factor_reciprocal[row] <= factor_reciprocal;
      row_weight_group[row]      <= weight_input_group;
      row_weight_word[row]       <= weight_input_word;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes and their gain pipes
  // --------------------------------------------------------------------------

  wire [LANES-1:0]       lane_return_residual_valid;
  wire [32*LANES-1:0]    lane_return_residual;
  wire [LANES-1:0]       lane_return_word_valid;
  wire [64*LANES-1:0]    lane_return_word;
  wire [LANES-1:0]       lane_best_valid;
  wire [LANES-1:0]       lane_best_eligible;
  wire [31*LANES-1:0]    lane_best_gain;
  wire [6*LANES-1:0]     lane_best_candidate;

  wire [7:0]    vector_write;
  wire [47:0]   vector_write_address;
  wire [511:0]  vector_write_data;
  wire [511:0]  vector_write_mask;
  wire [7:0]    vector_read;
  wire [47:0]   vector_read_address;
  wire [511:0]  vector_read_data;

  genvar lane_index;
  genvar bank_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_lane
      localparam ROW = lane_index / ROW_LANES;

      wire [BANKS-1:0]       bank_valid;
      wire [8*BANKS-1:0]     bank_address;
      wire [128*BANKS-1:0]   bank_data;
      wire [BANKS-1:0]       write;
      wire [6*BANKS-1:0]     write_address;
      wire [64*BANKS-1:0]    write_data;
      wire [64*BANKS-1:0]    write_mask;
      wire [BANKS-1:0]       read;
      wire [6*BANKS-1:0]     read_address;
      wire [64*BANKS-1:0]    read_data;
      wire                   residual_valid;
      wire                   residual_eligible;
      wire [INDEX_BITS-1:0]  residual_index;
      wire [31:0]            residual;

      // Bank j of lane l is bank l + LANES j
      for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin : g_bank
        localparam BANK = lane_index + LANES * bank_index;
        assign bank_rd_valid[BANK]                       = bank_valid[bank_index];
        assign bank_rd_address[8*BANK +: 8]              = bank_address[8*bank_index +: 8];
        assign bank_data[128*bank_index +: 128]          = bank_rd_data[128*BANK +: 128];
        assign vector_write[BANK]                        = write[bank_index];
        assign vector_write_address[6*BANK +: 6]         = write_address[6*bank_index +: 6];
        assign vector_write_data[64*BANK +: 64]          = write_data[64*bank_index +: 64];
        assign vector_write_mask[64*BANK +: 64]          = write_mask[64*bank_index +: 64];
        assign vector_read[BANK]                         = read[bank_index];
        assign vector_read_address[6*BANK +: 6]          = read_address[6*bank_index +: 6];
        assign read_data[64*bank_index +: 64]            = vector_read_data[64*BANK +: 64];
      end

      lane #(
        .LANES (LANES),
        .LANE  (lane_index)
      ) u_lane (
        .clk                   (lane_clk),
        .rst                   (rst),
        .command_valid         (row_command_valid[ROW]),
        .command_init          (row_command_init[ROW]),
        .command_select        (row_command_select[ROW]),
        .command_update        (row_command_update[ROW]),
        .command_winner        (row_command_winner[ROW]),
        .command_step          (row_command_step[ROW]),
        .command_buffer        (row_command_buffer[ROW]),
        .command_reg           (row_command_reg[ROW]),
        .factor_entry          (row_factor_entry[ROW]),
        .factor_reciprocal     (row_factor_reciprocal[ROW]),
        .bank_rd_valid         (bank_valid),
        .bank_rd_address       (bank_address),
        .bank_rd_data          (bank_data),
        .vector_write          (write),
        .vector_write_address  (write_address),
        .vector_write_data     (write_data),
        .vector_write_mask     (write_mask),
        .vector_read           (read),
        .vector_read_address   (read_address),
        .vector_read_data      (read_data),
        .return_residual_valid (lane_return_residual_valid[lane_index]),
        .return_residual       (lane_return_residual[32*lane_index +: 32]),
        .return_word_valid     (lane_return_word_valid[lane_index]),
        .return_word           (lane_return_word[64*lane_index +: 64]),
        .residual_valid        (residual_valid),
        .residual_eligible     (residual_eligible),
        .residual_index        (residual_index),
        .residual              (residual)
      );

      gain_pipe #(
        .LANES (LANES),
        .LANE  (lane_index)
      ) u_gain_pipe (
        .clk               (lane_clk),
        .rst               (rst),
        .weight_valid      (weight_row_valid[ROW]),
        .weight_group      (row_weight_group[ROW]),
        .weight_word       (row_weight_word[ROW]),
        .residual_valid    (residual_valid),
        .residual_eligible (residual_eligible),
        .residual_index    (residual_index),
        .residual          (residual),
        .best_valid        (lane_best_valid[lane_index]),
        .best_eligible     (lane_best_eligible[lane_index]),
        .best_gain         (lane_best_gain[31*lane_index +: 31]),
        .best_candidate    (lane_best_candidate[6*lane_index +: 6])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Vector memories, clocked only when accessed
  // --------------------------------------------------------------------------

  generate
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_vector
      vector_ram u_vector_ram (
        .clk           (clk),
        .clock_enable  (vector_read[bank_index] | vector_write[bank_index]),
        .test_enable   (test_enable),
        .write         (vector_write[bank_index]),
        .write_address (vector_write_address[6*bank_index +: 6]),
        .write_data    (vector_write_data[64*bank_index +: 64]),
        .write_mask    (vector_write_mask[64*bank_index +: 64]),
        .read          (vector_read[bank_index]),
        .read_address  (vector_read_address[6*bank_index +: 6]),
        .read_data     (vector_read_data[64*bank_index +: 64])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Compare tree
  // --------------------------------------------------------------------------

  argmax_tree #(
    .LANES (LANES)
  ) u_argmax_tree (
    .clk              (lane_clk),
    .rst              (rst),
    .lane_valid       (&lane_best_valid),
    .lane_eligible    (lane_best_eligible),
    .lane_gain        (lane_best_gain),
    .lane_candidate   (lane_best_candidate),
    .winner_valid     (winner_valid),
    .winner_eligible  (winner_eligible),
    .winner_gain      (winner_gain),
    .winner_candidate (winner_candidate)
  );

  // --------------------------------------------------------------------------
  // Factor unit
  // --------------------------------------------------------------------------

  factor_unit #(
    .LANES (LANES)
  ) u_factor_unit (
    .clk                   (factor_clk),
    .rst                   (rst),
    .command_valid         (command_valid),
    .command_select        (command_select),
    .command_update        (command_update),
    .command_step          (command_step),
    .stop_valid            (stop_valid),
    .stop_users            (stop_users),
    .finished              (finished),
    .return_residual_valid (lane_return_residual_valid),
    .return_residual       (lane_return_residual),
    .return_word_valid     (lane_return_word_valid),
    .return_word           (lane_return_word),
    .factor_entry          (factor_entry),
    .factor_reciprocal     (factor_reciprocal),
    .factor_wr_valid       (factor_wr_valid),
    .factor_wr_offset      (factor_wr_offset),
    .factor_wr_data        (factor_wr_data)
  );

endmodule
