// ============================================================================
// step_control.v - job and selection step control
// ============================================================================

module step_control (
  input             clk,
  input             rst,

  // job request
  input             job_start,
  input             job_buffer,
  input      [15:0] job_reg,
  input      [31:0] job_threshold,
  input      [4:0]  job_max_users,
  output reg        job_active,
  output reg        job_done,
  output reg [4:0]  done_users,
  output reg [1:0]  done_stop,
  output reg [95:0] done_indices,

  // winner of a step
  input             winner_valid,
  input             winner_eligible,
  input      [30:0] winner_gain,
  input      [5:0]  winner_candidate,

  // step command to the lanes and the factor unit
  output reg        command_valid,
  output reg        command_init,
  output reg        command_select,
  output reg        command_update,
  output reg [5:0]  command_winner,
  output reg [3:0]  command_step,
  output reg        command_buffer,
  output reg [15:0] command_reg,

  // end of job at the factor unit
  output reg        stop_valid,
  output reg [4:0]  stop_users,
  input             finished
);

  localparam [1:0] STOP_MAX_USERS   = 2'd0;
  localparam [1:0] STOP_NO_ELIGIBLE = 2'd1;
  localparam [1:0] STOP_THRESHOLD   = 2'd2;

  reg reset;

  always @(posedge clk)
    reset <= rst;

  reg [4:0] limit;
  reg [4:0] step;

  wire [4:0] next_step  = step + 5'd1;
  wire       below      = {1'b0, winner_gain} < job_threshold;
  wire       decision   = winner_valid & job_active;

  // --------------------------------------------------------------------------
  // Job state
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      job_active    <= 1'b0;
      job_done      <= 1'b0;
      command_valid <= 1'b0;
      stop_valid    <= 1'b0;
    end else begin
      job_done      <= finished;
      command_valid <= (job_start & (job_max_users != 5'd0)) | (decision & winner_eligible & ~below);
      stop_valid    <= (job_start & (job_max_users == 5'd0)) | (decision & ~(winner_eligible & ~below));
      if (job_start)
        job_active  <= 1'b1;
      else if (job_done)
        job_active  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Step count and results, cleared at job start
  // --------------------------------------------------------------------------

  integer user;

  always @(posedge clk) begin
    if (job_start) begin
      step         <= 5'd0;
      limit        <= (job_max_users > 5'd16) ? 5'd16 : job_max_users;
      done_users   <= 5'd0;
      done_stop    <= STOP_MAX_USERS;
      done_indices <= 96'd0;
    end else if (decision) begin
      if (!winner_eligible) begin
        done_stop    <= STOP_NO_ELIGIBLE;
      end else if (below) begin
        done_stop    <= STOP_THRESHOLD;
      end else begin
        step         <= next_step;
        done_users   <= next_step;
        for (user = 0; user < 16; user = user + 1) begin
          if (step[3:0] == user) begin
            done_indices[6*user +: 6] <= winner_candidate;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    command_buffer <= job_buffer;
    command_reg    <= job_reg;
    if (job_start) begin
      command_init   <= 1'b1;
      command_select <= 1'b0;
      command_update <= 1'b0;
      stop_users     <= 5'd0;
    end else if (decision) begin
      command_init   <= 1'b0;
      command_select <= 1'b1;
      command_update <= next_step < limit;
      command_winner <= winner_candidate;
      command_step   <= step[3:0];
      stop_users     <= step;
    end
  end

endmodule
