// ============================================================================
// result_buffers.v - factor memory and per-buffer result fields
// ============================================================================

module result_buffers (
  input             clk,
  input             rst,
  input             test_enable,
  input             result_begin,
  input             result_end,
  input             result_discarded,
  input             result_buffer,
  input      [7:0]  result_job,
  input      [1:0]  result_carrier,
  input      [4:0]  done_users,
  input      [1:0]  done_stop,
  input      [95:0] done_indices,
  input             factor_wr_valid,
  input      [6:0]  factor_wr_offset,
  input      [31:0] factor_wr_data,
  input             stream_read,
  input      [7:0]  stream_address,
  output            stream_grant,
  output     [31:0] stream_data,
  input             stream_done,
  output reg [1:0]  pending,
  output reg        oldest,
  output     [7:0]  oldest_job,
  output     [1:0]  oldest_carrier,
  output     [4:0]  oldest_users,
  output     [1:0]  oldest_stop,
  output     [95:0] oldest_indices
);

  localparam FRAME_ERROR = 2'd3;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // --------------------------------------------------------------------------
  // Result fields
  // --------------------------------------------------------------------------

  reg [7:0]  job_field     [0:1];
  reg [1:0]  carrier_field [0:1];
  reg [4:0]  users_field   [0:1];
  reg [1:0]  stop_field    [0:1];
  reg [95:0] indices_field [0:1];

  always @(posedge clk) begin
    if (result_begin) begin
      job_field[result_buffer]     <= result_job;
      carrier_field[result_buffer] <= result_carrier;
    end
  end

  always @(posedge clk) begin
    if (result_end) begin
      users_field[result_buffer]   <= result_discarded ? 5'd0 : done_users;
      stop_field[result_buffer]    <= result_discarded ? FRAME_ERROR : done_stop;
      indices_field[result_buffer] <= result_discarded ? 96'd0 : done_indices;
    end
  end

  assign oldest_job     = job_field[oldest];
  assign oldest_carrier = carrier_field[oldest];
  assign oldest_users   = users_field[oldest];
  assign oldest_stop    = stop_field[oldest];
  assign oldest_indices = indices_field[oldest];

  // Pending packets, sent oldest first

  // A job only takes a free buffer, so a buffer that ends while the other is
  // pending is the younger one.

  always @(posedge clk) begin
    if (rst_q) begin
      pending <= 2'd0;
      oldest  <= 1'b0;
    end else begin
      if (stream_done) begin
        pending[oldest] <= 1'b0;
        oldest          <= !oldest;
      end
      if (result_end) begin
        pending[result_buffer] <= 1'b1;
        if (!pending[!result_buffer]) begin
          oldest <= result_buffer;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Factor memory
  // --------------------------------------------------------------------------

  // Core writes are registered once and always go first, so a streamer read
  // waits for a cycle without a write.

  reg        write_valid;
  reg [7:0]  write_address;
  reg [31:0] write_data;

  always @(posedge clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= factor_wr_valid;
    end
  end

  always @(posedge clk) begin
    if (factor_wr_valid) begin
      write_address <= {result_buffer, factor_wr_offset};
      write_data    <= factor_wr_data;
    end
  end

  assign stream_grant = stream_read && !write_valid;

  factor_ram u_factor_ram (
    .clk          (clk),
    .clock_enable (write_valid || stream_read || rst_q),
    .test_enable  (test_enable),
    .select       (write_valid || stream_read),
    .write        (write_valid),
    .address      (write_valid ? write_address : stream_address),
    .write_data   (write_data),
    .read_data    (stream_data)
  );

endmodule
