// ============================================================================
// frame_control.v - Own frames, Gram buffer states and error counts
// ============================================================================

module frame_control (
  input             clk,
  input             rst,
  input             flush,
  input      [1:0]  release_buffer,
  input             counters_clear,
  input      [1:0]  carrier,
  input             inner_valid,
  input             beat_first,
  input      [1:0]  beat_carrier,
  input             beat_enable,
  output            inner_ready,
  input             forward_taken,
  input             assembly_ready,
  output            beat_load,
  output     [3:0]  frame_block,
  output     [7:0]  frame_offset,
  output     [7:0]  frame_remaining,
  output            beat_buffer,
  input      [1:0]  words_pending,
  output     [3:0]  gram_state,
  output reg [15:0] discarded_count,
  output reg [15:0] stray_count,
  output            busy
);

  // Buffer states
  localparam EMPTY     = 2'd0;
  localparam FILLING   = 2'd1;
  localparam FULL      = 2'd2;
  localparam DISCARDED = 2'd3;

  localparam LAST_INDEX = 9'd259;

  reg  [1:0] state [0:1];
  reg  [1:0] committed;
  reg        turn;
  reg        frame_open;
  reg        frame_buffer;
  reg  [3:0] block;
  reg  [7:0] offset;
  reg  [7:0] remaining;
  reg  [8:0] beat_index;

  wire       is_start;
  wire       is_next;
  wire       is_stray;
  wire       turn_empty;
  wire       accept;
  wire       last_beat;
  wire       discard;
  wire [7:0] block_length;
  wire       block_done;

  // Beat decisions
  // A beat that was not forwarded is an own beat. The ENABLE bit is the one
  // seen when the beat was taken, so this follows the forward decision.
  wire own;
  reg  cut_pending;

  assign own        = (beat_carrier == carrier);
  assign is_start   = beat_first && beat_enable;
  assign is_next    = !beat_first && frame_open && !cut_pending;
  assign is_stray   = !beat_first && !frame_open && beat_enable;
  assign turn_empty = (state[turn] == EMPTY);

  // A flush holds the beat for one cycle, so that no frame starts with it
  assign inner_ready = !flush
                    && (is_start ? (turn_empty && assembly_ready)
                                 : (!is_next || assembly_ready));

  assign accept    = inner_valid && inner_ready;
  assign beat_load = accept && (is_start || is_next);
  assign last_beat = accept && is_next && (beat_index == LAST_INDEX);
  assign discard   = !flush
                  && frame_open
                  && ((accept && is_start) || cut_pending);

  // An own first beat that is forwarded cuts the frame short in the cycle
  // after it leaves, which keeps the east ready pin out of the buffer states.
  always @(posedge clk) begin
    if (rst)
      cut_pending <= 1'b0;
    else
      cut_pending <= forward_taken && beat_first && own;
  end

  // Position of the next beat in the frame
  // A first beat is at block 0, offset 0, so the registers hold the position
  // of the next beat that is not a first beat.
  assign frame_block     = block;
  assign frame_offset    = offset;
  assign frame_remaining = remaining;
  assign beat_buffer     = is_start ? turn : frame_buffer;

  // The remaining count is the block length less the offset, so a block is
  // done when at most 8 of its entries are left.
  assign block_length = 8'd250 - {block, 4'b0000};
  assign block_done   = (remaining <= 8'd8);

  always @(posedge clk) begin
    if (beat_load && is_start) begin
      block      <= 4'd0;
      offset     <= 8'd8;
      remaining  <= 8'd242;
      beat_index <= 9'd1;
    end else if (beat_load) begin
      block      <= block_done ? block + 4'd1 : block;
      offset     <= block_done ? 8'd8 - remaining : offset + 8'd8;
      remaining  <= block_done ? block_length - 8'd24 + remaining : remaining - 8'd8;
      beat_index <= beat_index + 9'd1;
    end
  end

  // Frame and turn
  always @(posedge clk) begin
    if (rst || flush) begin
      frame_open <= 1'b0;
      turn       <= 1'b0;
    end else begin
      if (accept && is_start) begin
        frame_open   <= 1'b1;
        frame_buffer <= turn;
        turn         <= !turn;
      end else if (last_beat || discard) begin
        frame_open <= 1'b0;
      end
    end
  end

  // Buffer states
  integer b;

  always @(posedge clk) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (rst || flush) begin
        state[b]     <= EMPTY;
        committed[b] <= 1'b0;
      end else if (release_buffer[b]) begin
        state[b]     <= EMPTY;
        committed[b] <= 1'b0;
      end else if (accept && is_start && turn == b) begin
        state[b]     <= FILLING;
        committed[b] <= 1'b0;
      end else if (discard && frame_buffer == b) begin
        state[b] <= DISCARDED;
      end else if (last_beat && frame_buffer == b) begin
        committed[b] <= 1'b1;
      end else if (state[b] == FILLING && committed[b] && !words_pending[b]) begin
        state[b] <= FULL;
      end
    end
  end

  assign gram_state = {state[1], state[0]};

  // Error counters
  always @(posedge clk) begin
    if (rst || counters_clear)
      discarded_count <= 16'd0;
    else if (discard && discarded_count != 16'hFFFF)
      discarded_count <= discarded_count + 16'd1;
  end

  always @(posedge clk) begin
    if (rst || counters_clear)
      stray_count <= 16'd0;
    else if (accept && is_stray && stray_count != 16'hFFFF)
      stray_count <= stray_count + 16'd1;
  end

  assign busy = cut_pending
             || (state[0] == FILLING && committed[0])
             || (state[1] == FILLING && committed[1]);

endmodule
