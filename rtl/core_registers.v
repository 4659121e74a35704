// ============================================================================
// core_registers.v - core register file and weight memory
// ============================================================================

module core_registers (
  input             clk,
  input             rst,
  input             test_enable,
  input             fifo_available,
  input      [45:0] fifo_word,
  output            fifo_pop,
  input             read_request,
  input             read_acknowledge,
  input      [9:0]  read_address,
  output            read_served,
  output     [31:0] read_result,
  input             enable_fabric,
  input      [1:0]  carrier_fabric,
  output reg        enable,
  output reg [1:0]  carrier,
  output reg        config_valid,
  input      [3:0]  gram_state,
  input      [15:0] discarded_count,
  input      [15:0] stray_count,
  input             job_running,
  input             next_buffer,
  input      [1:0]  result_pending,
  input      [7:0]  job_number,
  output reg        counters_clear,
  output reg [1:0]  ready,
  input      [1:0]  ready_clear,
  input             copy_request,
  input             copy_read,
  input      [6:0]  copy_address,
  output reg        copy_grant,
  output reg [63:0] weight_data
);

  localparam IDLE        = 3'd0;
  localparam MERGE_WAIT  = 3'd1;
  localparam MERGE_WRITE = 3'd2;
  localparam READ_WAIT   = 3'd3;
  localparam READ_REPLY  = 3'd4;
  localparam COPY        = 3'd5;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // --------------------------------------------------------------------------
  // Static configuration
  // --------------------------------------------------------------------------

  // CARRIER is static while ENABLE is 1, so it is sampled on the rising
  // edge of the synchronized ENABLE. The edge detector starts from 0 after
  // a reset, which makes the first cycle after a core reset a copy too.

  wire enable_sync;

  sync_bit u_enable_sync (
    .clk      (clk),
    .async_in (enable_fabric),
    .sync_out (enable_sync)
  );

  always @(posedge clk) begin
    if (rst_q) begin
      enable       <= 1'b0;
      carrier      <= 2'd0;
      config_valid <= 1'b0;
    end else begin
      enable       <= enable_sync;
      config_valid <= 1'b1;
      if (enable_sync && !enable) begin
        carrier <= carrier_fabric;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Posted write stage
  // --------------------------------------------------------------------------

  reg        apply_valid;
  reg [9:0]  apply_address;
  reg [3:0]  apply_strobes;
  reg [31:0] apply_data;
  reg [2:0]  state;

  reg        cache_valid;
  reg [6:0]  cache_index;
  reg [63:0] cache_data;

  wire       apply_weight = apply_address[9];
  wire       apply_ready  = apply_address == 10'd4;
  wire       apply_errors = apply_address == 10'd5;
  wire [6:0] apply_index  = apply_address[7:1];
  wire       apply_half   = apply_address[0];
  wire       cache_hit    = cache_valid && cache_index == apply_index;

  wire idle_apply  = state == IDLE && apply_valid;
  wire write_hit   = idle_apply && apply_weight && cache_hit;
  wire write_miss  = idle_apply && apply_weight && !cache_hit;
  wire apply_done  = (idle_apply && !write_miss) || state == MERGE_WRITE;

  // No posted write during a weight copy
  assign fifo_pop = fifo_available && (!apply_valid || apply_done) && !copy_request;

  always @(posedge clk) begin
    if (rst_q) begin
      apply_valid <= 1'b0;
    end else if (fifo_pop) begin
      apply_valid <= 1'b1;
    end else if (apply_done) begin
      apply_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fifo_pop) begin
      apply_address <= fifo_word[45:36];
      apply_strobes <= fifo_word[35:32];
      apply_data    <= fifo_word[31:0];
    end
  end

  // Byte merge into the weight word

  wire [63:0] merge_base = state == MERGE_WRITE ? weight_data : cache_data;
  reg  [63:0] merged;
  integer     byte_lane;

  // Constant part-select offsets only: a variable offset on the left-hand
  // side is read differently by the mutation tool's front end.
  always @* begin
    merged = merge_base;
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin
      if (apply_strobes[byte_lane % 4] && apply_half == byte_lane / 4) begin
        merged[8 * byte_lane +: 8] = apply_data[8 * (byte_lane % 4) +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reads
  // --------------------------------------------------------------------------

  reg       read_pending;
  reg [9:0] read_word;

  wire read_weight   = read_word[9];
  wire read_register = state == IDLE && !apply_valid && read_pending && !read_weight;
  wire read_memory   = state == IDLE && !apply_valid && read_pending && read_weight;

  assign read_served = read_register || state == READ_REPLY;

  always @(posedge clk) begin
    if (rst_q) begin
      read_pending <= 1'b0;
    end else if (read_served) begin
      read_pending <= 1'b0;
    end else if (read_request && !read_acknowledge) begin
      read_pending <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (read_request && !read_acknowledge && !read_pending) begin
      read_word <= read_address;
    end
  end

  reg [31:0] register_value;

  always @* begin
    case (read_word)
      10'd3:   register_value = {21'd0, next_buffer, carrier, result_pending, gram_state, job_running, enable};
      10'd4:   register_value = {30'd0, ready};
      10'd5:   register_value = {stray_count, discarded_count};
      10'd6:   register_value = {24'd0, job_number};
      default: register_value = 32'd0;
    endcase
  end

  wire [31:0] memory_value = read_word[0] ? weight_data[63:32] : weight_data[31:0];

  assign read_result = state == READ_REPLY ? memory_value : register_value;

  // --------------------------------------------------------------------------
  // Engine state
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_q) begin
      state      <= IDLE;
      copy_grant <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_miss) begin
            state <= MERGE_WAIT;
          end else if (read_memory) begin
            state <= READ_WAIT;
          end else if (!apply_valid && !read_pending && copy_request) begin
            state      <= COPY;
            copy_grant <= 1'b1;
          end
        end
        MERGE_WAIT: begin
          state <= MERGE_WRITE;
        end
        READ_WAIT: begin
          state <= READ_REPLY;
        end
        COPY: begin
          if (!copy_request) begin
            state      <= IDLE;
            copy_grant <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register updates
  // --------------------------------------------------------------------------

  wire [1:0] ready_set = (idle_apply && apply_ready && apply_strobes[0]) ? apply_data[1:0] : 2'd0;

  always @(posedge clk) begin
    if (rst_q) begin
      ready          <= 2'd0;
      counters_clear <= 1'b0;
    end else begin
      ready          <= (ready | ready_set) & ~ready_clear;
      counters_clear <= idle_apply && apply_errors;
    end
  end

  // --------------------------------------------------------------------------
  // Weight memory
  // --------------------------------------------------------------------------

  // Every AHB write to the weight memory is narrower than its word, so it is
  // merged by a read-modify-write. The last word written is kept in a
  // write-through cache, which lets the second half of a word skip the read.

  wire       engine_write = write_hit || state == MERGE_WRITE;
  wire       engine_read  = write_miss || read_memory;
  wire       ram_select   = engine_write || engine_read || (copy_grant && copy_read);
  wire [6:0] ram_address  = copy_grant ? copy_address : (apply_valid ? apply_index : read_word[7:1]);
  wire [63:0] ram_read_data;
  reg        read_issued;

  weight_ram u_weight_ram (
    .clk          (clk),
    .clock_enable (ram_select || rst_q),
    .test_enable  (test_enable),
    .select       (ram_select),
    .write        (engine_write),
    .address      (ram_address),
    .write_data   (merged),
    .read_data    (ram_read_data)
  );

  always @(posedge clk) begin
    if (rst_q) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ram_select && !engine_write;
    end
  end

  always @(posedge clk) begin
    if (read_issued) begin
      weight_data <= ram_read_data;
    end
  end

  always @(posedge clk) begin
    if (rst_q) begin
      cache_valid <= 1'b0;
    end else if (engine_write) begin
      cache_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (engine_write) begin
      cache_index <= apply_index;
      cache_data  <= merged;
    end
  end

endmodule
