// ============================================================================
// carrier_filter.v - Forward decision for beats at the west port
// ============================================================================

module carrier_filter (
  input            clk,
  input            rst,
  input            flush,
  input            enable,
  input      [1:0] carrier,
  input            in_first,
  input      [1:0] in_carrier,
  output           in_forward,
  input            taken_valid,
  output           busy
);

  localparam CLOSING_INDEX = 9'd258;

  reg        last_valid;
  reg        last_first;
  reg  [1:0] last_carrier;
  reg        last_enable;
  reg        frame_open;
  reg  [8:0] beat_index;

  wire       last_own;
  wire       last_start;
  wire       last_next;
  wire       last_cut;
  reg        open_now;
  reg  [8:0] index_now;

  // Last taken beat
  // The pins go straight into these registers, and the frame state follows
  // one cycle later, so no state logic hangs on the west pins.
  always @(posedge clk) begin
    if (rst)
      last_valid <= 1'b0;
    else
      last_valid <= taken_valid;
  end

  always @(posedge clk) begin
    if (taken_valid) begin
      last_first   <= in_first;
      last_carrier <= in_carrier;
      last_enable  <= enable;
    end
  end

  assign last_own   = last_valid && (last_carrier == carrier);
  assign last_start = last_own && last_first && last_enable;
  assign last_next  = last_own && !last_first && frame_open;
  assign last_cut   = last_own && last_first && !last_enable;

  // Frame state after the last taken beat
  always @(*) begin
    open_now  = frame_open;
    index_now = beat_index;
    if (flush) begin
      open_now = 1'b0;
    end else if (last_start) begin
      open_now  = 1'b1;
      index_now = 9'd0;
    end else if (last_next) begin
      index_now = beat_index + 9'd1;
      if (beat_index == CLOSING_INDEX)
        open_now = 1'b0;
    end else if (last_cut) begin
      open_now = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      beat_index <= 9'd0;
    end else begin
      frame_open <= open_now;
      beat_index <= index_now;
    end
  end

  // Forward decision
  // Written with the pins at the last gates: a beat of another carrier is
  // forwarded, and an own beat only while ENABLE is low and it does not
  // continue a frame.
  wire first_forward;
  wire next_forward;
  wire in_own;

  assign first_forward = !enable;
  assign next_forward  = !enable && !open_now;
  assign in_own        = (in_carrier == carrier);
  assign in_forward    = !in_own || (in_first ? first_forward : next_forward);

  assign busy = last_valid;

endmodule
