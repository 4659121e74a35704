// ============================================================================
// job_control.v - job pairing, start, weight copy and end
// ============================================================================

module job_control (
  input             clk,
  input             rst,
  input             enable,
  input      [1:0]  carrier,
  input      [1:0]  ready,
  output reg [1:0]  ready_clear,
  input             fabric_event,
  input      [3:0]  gram_state,
  output reg [1:0]  gram_release,
  output reg        gram_flush,
  output reg        copy_request,
  output reg        copy_read,
  output reg [6:0]  copy_address,
  input             copy_grant,
  input      [63:0] weight_data,
  output reg        weight_valid,
  output reg [3:0]  weight_group,
  output reg [63:0] weight_word,
  output reg        job_start,
  output reg        job_buffer,
  output reg [15:0] job_reg,
  output reg [31:0] job_threshold,
  output reg [4:0]  job_max_users,
  input             job_done,
  input      [1:0]  result_pending,
  output reg        result_begin,
  output reg        result_end,
  output reg        result_discarded,
  output reg [7:0]  result_job,
  output reg [1:0]  result_carrier,
  output reg        job_running,
  output reg        next_buffer,
  output reg [7:0]  job_number
);

  localparam IDLE  = 2'd0;
  localparam COPY  = 2'd1;
  localparam START = 2'd2;
  localparam RUN   = 2'd3;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // --------------------------------------------------------------------------
  // Start conditions
  // --------------------------------------------------------------------------

  // After a flush the load port needs a few cycles before its buffer state
  // shows empty, so no job starts while settle_count runs.

  reg [1:0] state;
  reg       flush_pending;
  reg [1:0] settle_count;

  wire [1:0] next_gram   = next_buffer ? gram_state[3:2] : gram_state[1:0];
  wire       gram_taken  = next_gram[1];
  wire       discarded   = next_gram[0];
  wire       can_start   = enable
                        && gram_taken
                        && ready[next_buffer]
                        && !result_pending[next_buffer]
                        && !flush_pending
                        && settle_count == 2'd0;
  wire       idle        = state == IDLE;
  wire       start_copy  = idle && can_start && !discarded;
  wire       start_empty = idle && can_start && discarded;

  // --------------------------------------------------------------------------
  // Weight copy
  // --------------------------------------------------------------------------

  // Read k reaches weight_data two cycles after copy_read, so the issue
  // index travels along a two-stage pipe. Index 16 is the parameter word.

  reg [4:0] issue_count;
  reg       return_first;
  reg       return_second;
  reg [4:0] index_first;
  reg [4:0] index_second;

  wire issue_more = state == COPY && copy_grant && issue_count != 5'd17;
  wire copy_end   = return_second && index_second[4];

  always @(posedge clk) begin
    if (rst_q) begin
      copy_read     <= 1'b0;
      return_first  <= 1'b0;
      return_second <= 1'b0;
    end else begin
      copy_read     <= issue_more;
      return_first  <= copy_read;
      return_second <= return_first;
    end
  end

  always @(posedge clk) begin
    if (start_copy) begin
      issue_count <= 5'd0;
    end else if (issue_more) begin
      issue_count <= issue_count + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (issue_more) begin
      copy_address <= {job_buffer, 1'b0, issue_count};
    end
  end

  always @(posedge clk) begin
    index_first  <= copy_address[4:0];
    index_second <= index_first;
  end

  always @(posedge clk) begin
    if (rst_q) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= return_second && !index_second[4];
    end
  end

  always @(posedge clk) begin
    if (return_second && !index_second[4]) begin
      weight_group <= index_second[3:0];
      weight_word  <= weight_data;
    end
  end

  always @(posedge clk) begin
    if (copy_end) begin
      job_reg       <= weight_data[15:0];
      job_max_users <= weight_data[20:16];
      job_threshold <= weight_data[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Job state
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_q) begin
      state        <= IDLE;
      copy_request <= 1'b0;
      job_start    <= 1'b0;
      job_running  <= 1'b0;
      next_buffer  <= 1'b0;
      job_number   <= 8'd0;
      job_buffer   <= 1'b0;
    end else begin
      job_start <= 1'b0;
      case (state)
        IDLE: begin
          if (flush_pending) begin
            next_buffer <= 1'b0;
          end else if (can_start) begin
            next_buffer <= !next_buffer;
            job_number  <= job_number + 8'd1;
            job_buffer  <= next_buffer;
            if (!discarded) begin
              state        <= COPY;
              copy_request <= 1'b1;
              job_running  <= 1'b1;
            end
          end
        end
        COPY: begin
          if (copy_end) begin
            state        <= START;
            copy_request <= 1'b0;
          end
        end
        START: begin
          state     <= RUN;
          job_start <= 1'b1;
        end
        default: begin
          if (job_done) begin
            state       <= IDLE;
            job_running <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Fabric reset follow-up
  // --------------------------------------------------------------------------

  // READY is cleared as soon as the fabric reset is seen, so that READY
  // writes made after the fabric reset survive. The Gram buffers and the
  // job order wait until no job runs.

  wire flush_now = idle && flush_pending;

  always @(posedge clk) begin
    if (rst_q) begin
      flush_pending <= 1'b0;
    end else if (fabric_event) begin
      flush_pending <= 1'b1;
    end else if (flush_now) begin
      flush_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_q) begin
      settle_count <= 2'd0;
    end else if (flush_now) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pulses to the load port, READY and the result buffers
  // --------------------------------------------------------------------------

  wire job_end       = state == RUN && job_done;
  wire target_buffer = idle ? next_buffer : job_buffer;

  always @(posedge clk) begin
    if (rst_q) begin
      gram_flush       <= 1'b0;
      gram_release     <= 2'd0;
      ready_clear      <= 2'd0;
      result_begin     <= 1'b0;
      result_end       <= 1'b0;
      result_discarded <= 1'b0;
    end else begin
      gram_flush       <= flush_now;
      gram_release[0]  <= (start_empty || job_end) && target_buffer == 1'b0;
      gram_release[1]  <= (start_empty || job_end) && target_buffer == 1'b1;
      ready_clear[0]   <= fabric_event || ((start_empty || copy_end) && target_buffer == 1'b0);
      ready_clear[1]   <= fabric_event || ((start_empty || copy_end) && target_buffer == 1'b1);
      result_begin     <= start_copy || start_empty;
      result_end       <= start_empty || job_end;
      result_discarded <= start_empty;
    end
  end

  always @(posedge clk) begin
    if (start_copy || start_empty) begin
      result_job     <= job_number;
      result_carrier <= carrier;
    end
  end

endmodule
