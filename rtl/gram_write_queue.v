// ============================================================================
// gram_write_queue.v - Four-word write queue of one Gram bank
// ============================================================================

module gram_write_queue (
  input          clk,
  input          rst,
  input          mirror_push,
  input  [127:0] mirror_data,
  input  [7:0]   mirror_address,
  input          direct_push,
  input  [127:0] direct_data,
  input  [7:0]   direct_address,
  output         wr_valid,
  output [7:0]   wr_address,
  output [127:0] wr_data,
  input          wr_ready,
  output [2:0]   count,
  output [1:0]   words_pending,
  output         busy
);

  reg  [127:0] entry_data    [0:3];
  reg  [7:0]   entry_address [0:3];
  reg  [1:0]   head;
  reg  [2:0]   occupancy;
  reg          bank_held;
  reg          bank_held_buffer;

  wire [1:0]   tail;
  wire [1:0]   direct_slot;
  wire         retire;

  assign tail        = head + occupancy[1:0];
  assign direct_slot = mirror_push ? tail + 2'd1 : tail;
  assign retire      = wr_valid && wr_ready;

  // Storage
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (mirror_push && tail == e) begin
        entry_data[e]    <= mirror_data;
        entry_address[e] <= mirror_address;
      end else if (direct_push && direct_slot == e) begin
        entry_data[e]    <= direct_data;
        entry_address[e] <= direct_address;
      end
    end
  end

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      head      <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      head      <= head + {1'b0, retire};
      occupancy <= occupancy + {2'b00, mirror_push} + {2'b00, direct_push} - {2'b00, retire};
    end
  end

  assign wr_valid   = (occupancy != 3'd0);
  assign wr_address = entry_address[head];
  assign wr_data    = entry_data[head];
  assign count      = occupancy;

  // Word in the bank's write register
  // The bank holds a taken word until a cycle without a lane read, which is
  // the next cycle where wr_ready is 1.
  always @(posedge clk) begin
    if (rst)
      bank_held <= 1'b0;
    else if (wr_ready)
      bank_held <= wr_valid;
  end

  always @(posedge clk) begin
    if (wr_ready && wr_valid)
      bank_held_buffer <= wr_address[7];
  end

  // Buffers with a word still to be written
  integer     p;
  reg   [1:0] pending;
  reg   [1:0] age;

  always @(*) begin
    pending = 2'b00;
    for (p = 0; p < 4; p = p + 1) begin
      age = p[1:0] - head;
      if ({1'b0, age} < occupancy)
        pending[entry_address[p][7]] = 1'b1;
    end
    if (bank_held)
      pending[bank_held_buffer] = 1'b1;
  end

  assign words_pending = pending;
  assign busy          = wr_valid || bank_held;

endmodule
