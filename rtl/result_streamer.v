// ============================================================================
// result_streamer.v - result packet streamer on the south port
// ============================================================================

module result_streamer (
  input             clk,
  input             rst,
  input             test_enable,
  input      [1:0]  pending,
  input             oldest,
  input      [7:0]  job,
  input      [1:0]  carrier,
  input      [4:0]  users,
  input      [1:0]  stop,
  input      [95:0] indices,
  output reg        stream_read,
  output reg [7:0]  stream_address,
  input             stream_grant,
  input      [31:0] stream_data,
  output            stream_done,
  input             res_ready,
  output reg        res_valid,
  output reg [63:0] res_data,
  output reg        res_last
);

  localparam IDLE       = 3'd0;
  localparam HEADER     = 3'd1;
  localparam INDEX_LOW  = 3'd2;
  localparam INDEX_HIGH = 3'd3;
  localparam FACTOR     = 3'd4;
  localparam LAST       = 3'd5;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  reg  rst_q;
  reg  [2:0] state;
  wire stream_clk;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst_q || pending != 2'd0 || state != IDLE || res_valid),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  wire [63:0] header_beat = {45'd0, oldest, 1'b0, stop, users, carrier, job};

  reg  [63:0] index_low_beat;
  reg  [63:0] index_high_beat;
  integer     user;

  always @* begin
    index_low_beat  = 64'd0;
    index_high_beat = 64'd0;
    for (user = 0; user < 8; user = user + 1) begin
      index_low_beat[8 * user +: 6]  = indices[6 * user +: 6];
      index_high_beat[8 * user +: 6] = indices[6 * (user + 8) +: 6];
    end
  end

  // --------------------------------------------------------------------------
  // Factor word fetch
  // --------------------------------------------------------------------------

  // At most two words are held or in flight, so a word that leaves the
  // memory always finds room in the assembly register. The count ignores a
  // beat leaving in the same cycle, which keeps res_ready off this path.

  reg        fetch_active;
  reg [3:0]  fetch_user;
  reg [3:0]  fetch_entry;
  reg [6:0]  entry_offset;
  reg        request_root;
  reg        request_odd;
  reg        request_last;
  reg        first_valid;
  reg        first_root;
  reg        first_odd;
  reg        first_last;
  reg        second_valid;
  reg        second_root;
  reg        second_odd;
  reg        second_last;
  reg [31:0] second_data;
  reg [63:0] assembly;
  reg [1:0]  assembly_count;
  reg        assembly_last;

  wire beat_ready = assembly_count == 2'd2 || (assembly_count == 2'd1 && assembly_last);
  wire output_free = !res_valid || res_ready;
  wire beat_move  = state == FACTOR && output_free && beat_ready;

  wire [2:0] occupancy = assembly_count + first_valid + second_valid + stream_read;
  wire       can_issue = fetch_active && (!stream_read || stream_grant) && occupancy < 3'd2;

  wire issue_root = fetch_entry == fetch_user;
  wire issue_last = issue_root && {1'b0, fetch_user} == users - 5'd1;

  always @(posedge stream_clk) begin
    if (rst_q) begin
      fetch_active <= 1'b0;
    end else if (state == IDLE) begin
      fetch_active <= pending[oldest] && users != 5'd0;
    end else if (can_issue && issue_last) begin
      fetch_active <= 1'b0;
    end
  end

  always @(posedge stream_clk) begin
    if (state == IDLE) begin
      fetch_user   <= 4'd0;
      fetch_entry  <= 4'd0;
      entry_offset <= 7'd0;
    end else if (can_issue && issue_root) begin
      fetch_user  <= fetch_user + 4'd1;
      fetch_entry <= 4'd0;
    end else if (can_issue) begin
      fetch_entry  <= fetch_entry + 4'd1;
      entry_offset <= entry_offset + 7'd1;
    end
  end

  // Read request, held until the memory is free

  always @(posedge stream_clk) begin
    if (rst_q) begin
      stream_read <= 1'b0;
    end else if (can_issue) begin
      stream_read <= 1'b1;
    end else if (stream_grant) begin
      stream_read <= 1'b0;
    end
  end

  always @(posedge stream_clk) begin
    if (can_issue) begin
      stream_address <= issue_root ? {oldest, 4'b1111, fetch_user[3:1]} : {oldest, entry_offset};
      request_root   <= issue_root;
      request_odd    <= fetch_user[0];
      request_last   <= issue_last;
    end
  end

  // Memory read pipeline

  always @(posedge stream_clk) begin
    if (rst_q) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= stream_grant;
      second_valid <= first_valid;
    end
  end

  always @(posedge stream_clk) begin
    if (stream_grant) begin
      first_root <= request_root;
      first_odd  <= request_odd;
      first_last <= request_last;
    end
  end

  always @(posedge stream_clk) begin
    if (first_valid) begin
      second_root <= first_root;
      second_odd  <= first_odd;
      second_last <= first_last;
      second_data <= stream_data;
    end
  end

  // Assembly of two words a beat

  wire [31:0] root_word = {16'd0, second_odd ? second_data[31:16] : second_data[15:0]};
  wire [31:0] word      = second_root ? root_word : second_data;

  always @(posedge stream_clk) begin
    if (rst_q) begin
      assembly_count <= 2'd0;
      assembly_last  <= 1'b0;
    end else if (beat_move) begin
      assembly_count <= {1'b0, second_valid};
      assembly_last  <= second_valid && second_last;
    end else if (second_valid) begin
      assembly_count <= assembly_count + 2'd1;
      assembly_last  <= assembly_last || second_last;
    end
  end

  always @(posedge stream_clk) begin
    if (second_valid && (beat_move || assembly_count == 2'd0)) begin
      assembly[31:0]  <= word;
      assembly[63:32] <= 32'd0;
    end else if (second_valid) begin
      assembly[63:32] <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Packet state and output register
  // --------------------------------------------------------------------------

  reg        load;
  reg [63:0] load_data;
  reg        load_last;

  always @* begin
    load      = 1'b0;
    load_data = assembly;
    load_last = assembly_last;
    case (state)
      HEADER: begin
        load      = output_free;
        load_data = header_beat;
        load_last = 1'b0;
      end
      INDEX_LOW: begin
        load      = output_free;
        load_data = index_low_beat;
        load_last = 1'b0;
      end
      INDEX_HIGH: begin
        load      = output_free;
        load_data = index_high_beat;
        load_last = users == 5'd0;
      end
      FACTOR: begin
        load = beat_move;
      end
      default: begin
        load = 1'b0;
      end
    endcase
  end

  always @(posedge stream_clk) begin
    if (rst_q) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pending[oldest]) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (output_free) begin
            state <= INDEX_LOW;
          end
        end
        INDEX_LOW: begin
          if (output_free) begin
            state <= INDEX_HIGH;
          end
        end
        INDEX_HIGH: begin
          if (output_free) begin
            state <= users == 5'd0 ? LAST : FACTOR;
          end
        end
        FACTOR: begin
          if (beat_move && assembly_last) begin
            state <= LAST;
          end
        end
        default: begin
          if (res_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign stream_done = state == LAST && res_ready;

  always @(posedge stream_clk) begin
    if (rst_q) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_last  <= load_last;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always @(posedge stream_clk) begin
    if (load) begin
      res_data <= load_data;
    end
  end

endmodule
