// ============================================================================
// write_fifo.v - posted AHB write FIFO from hclk to clk
// ============================================================================

module write_fifo #(
  parameter WIDTH = 46
) (
  input              hclk,
  input              write_reset,
  input              push,
  input  [WIDTH-1:0] push_word,
  output             full,
  output             empty,
  input              clk,
  input              read_reset,
  input              pop,
  output             available,
  output [WIDTH-1:0] pop_word
);

  reg  [WIDTH-1:0] storage [0:7];

  reg  [3:0] write_binary;
  reg  [3:0] write_gray;
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  wire [3:0] write_gray_sync;
  wire [3:0] read_gray_sync;

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : pointer_sync
      sync_bit u_write_gray_sync (
        .clk      (clk),
        .async_in (write_gray[index]),
        .sync_out (write_gray_sync[index])
      );

      sync_bit u_read_gray_sync (
        .clk      (hclk),
        .async_in (read_gray[index]),
        .sync_out (read_gray_sync[index])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Write side (hclk)
  // --------------------------------------------------------------------------

  wire [3:0] write_next = write_binary + 4'd1;

  always @(posedge hclk) begin
    if (write_reset) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  always @(posedge hclk) begin
    if (push) begin
      storage[write_binary[2:0]] <= push_word;
    end
  end

  assign full  = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign empty = write_gray == read_gray_sync;

  // --------------------------------------------------------------------------
  // Read side (clk)
  // --------------------------------------------------------------------------

  // A word is read only once the synchronized write pointer has passed it,
  // so the storage behind the pointer is stable when it is sampled.

  wire [3:0] read_next = read_binary + 4'd1;

  always @(posedge clk) begin
    if (read_reset) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ {1'b0, read_next[3:1]};
    end
  end

  assign available = !read_reset && read_gray != write_gray_sync;
  assign pop_word  = storage[read_binary[2:0]];

endmodule
