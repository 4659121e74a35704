// ============================================================================
// entry_alignment.v - Destinations of the entries of one beat
// ============================================================================

module entry_alignment (
  input      [3:0]  block,
  input      [7:0]  offset,
  input      [7:0]  remaining,
  output reg [15:0] slot_valid,
  output reg [47:0] slot_entry,
  output reg [15:0] slot_conjugate,
  output reg [15:0] slot_complete,
  output            corner_split,
  output     [2:0]  corner_entry,
  output            group_valid,
  output     [3:0]  group_block,
  output     [3:0]  group_row_block,
  output            first_valid,
  output            first_carry,
  output     [5:0]  first_column,
  output            second_valid,
  output            second_early,
  output     [5:0]  second_column,
  output reg [15:0] bank_need
);

  // Assembly slot s is row block slot s / 4 of the word of column 4q + s % 4.
  // Off-diagonal entries fill the slots in stream order, so entry i goes to
  // slot (slot_base + i) mod 16.

  // Diagonal order: (0,0) (0,1) (1,1) (0,2) (1,2) (2,2) (0,3) (1,3) (2,3) (3,3)
  function [3:0] diagonal_position;
    input [3:0] slot;
    reg   [1:0] row;
    reg   [1:0] column;
    begin
      if (slot[3:2] <= slot[1:0]) begin
        row    = slot[3:2];
        column = slot[1:0];
      end else begin
        row    = slot[1:0];
        column = slot[3:2];
      end
      diagonal_position = ((column * (column + 4'd1)) >> 1) + row;
    end
  endfunction

  wire       boundary;
  wire       diagonal_here;
  wire [3:0] diagonal_block;
  wire [7:0] slot_position;
  wire [3:0] slot_base;

  // Block layout of the beat
  // The remaining count is the number of entries of the block from entry 0
  // of the beat, so a new block starts inside the beat when it is below 8.
  assign boundary       = (remaining < 8'd8);
  assign diagonal_here  = (offset < 8'd10);
  assign diagonal_block = diagonal_here ? block : block + 4'd1;
  assign slot_position  = offset + 8'd6;
  assign slot_base      = slot_position[3:0];

  // Diagonal entries
  // These are the first ten entries of a block, either the rest of them in
  // a block that started in an earlier beat, or those from the start of a
  // block that starts in this beat.
  integer i;
  reg     is_diagonal [0:7];

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (diagonal_here)
        is_diagonal[i] = ({1'b0, offset[3:0]} + i < 10);
      else
        is_diagonal[i] = boundary && (i >= remaining[2:0]);
    end
  end

  // Slot sources
  integer     s;
  reg [3:0]   off_entry;
  reg         off_valid;
  reg [3:0]   position;
  reg [4:0]   diagonal_entry;
  reg         diagonal_valid;
  reg [15:0]  from_diagonal;
  reg [15:0]  from_stream;
  reg [15:0]  both_sources;
  reg [47:0]  first_source;

  always @(*) begin
    for (s = 0; s < 16; s = s + 1) begin
      off_entry = s[3:0] - slot_base;
      off_valid = !off_entry[3] && !is_diagonal[off_entry[2:0]];

      position = diagonal_position(s[3:0]);
      if (diagonal_here) begin
        diagonal_entry = {1'b0, position} - {1'b0, offset[3:0]};
        diagonal_valid = (position >= offset[3:0]) && (diagonal_entry <= 5'd7);
      end else begin
        diagonal_entry = {1'b0, position} + {2'b00, remaining[2:0]};
        diagonal_valid = boundary && (diagonal_entry <= 5'd7);
      end

      from_diagonal[s]         = diagonal_valid;
      from_stream[s]           = off_valid && (s[3:0] >= slot_base);
      both_sources[s]          = diagonal_valid && off_valid;
      first_source[3 * s +: 3] = diagonal_entry[2:0];
      slot_valid[s]            = off_valid || diagonal_valid;
      slot_entry[3 * s +: 3]   = off_valid ? off_entry[2:0] : diagonal_entry[2:0];
      slot_conjugate[s]        = off_valid ? 1'b1 : (s[3:2] > s[1:0]);
    end
  end

  // Slot 3 of the diagonal group
  // Its diagonal entry G(4q, 4q+3) comes seven entries before slot 3 of the
  // next group, so one beat can carry both. The diagonal entry then goes
  // straight into the completed word and the later one is kept. No other
  // slot has two sources in one beat.
  assign corner_split = both_sources[3];
  assign corner_entry = first_source[9 +: 3];

  // Completed mirror group
  // An off-diagonal group ends at the entry with slot_base + i = 15, whose
  // position in the block is offset + 15 - slot_base - 10. Its row block is
  // therefore block + (offset + 6) / 16, without the entry index.
  assign group_valid     = slot_valid[15];
  assign group_block     = from_diagonal[15] ? diagonal_block : block;
  assign group_row_block = from_diagonal[15] ? diagonal_block
                                             : block + slot_position[7:4];

  // The slots of the completed group are those written by its own entries.
  // A diagonal group takes every diagonal entry of the beat. An off-diagonal
  // group takes the off-diagonal entries at slots from slot_base up, since
  // the entries of the next group wrap round to the slots below.
  always @(*) begin
    slot_complete = from_diagonal[15] ? from_diagonal : from_stream;
  end

  // Completed direct words
  // Off-diagonal columns start at an even entry, so a column ends at entry
  // 1 or 3 and the next one at entry 5 or 7.
  wire [2:0] first_end;
  wire [2:0] second_end;
  wire [8:0] first_position;
  wire [8:0] second_position;

  assign first_end       = slot_base[1] ? 3'd1 : 3'd3;
  assign second_end      = slot_base[1] ? 3'd5 : 3'd7;
  assign first_valid     = !is_diagonal[first_end];
  assign second_valid    = !is_diagonal[second_end];
  assign first_carry     = slot_base[1];
  assign second_early    = slot_base[1];
  assign first_position  = {1'b0, offset} + first_end - 9'd10;
  assign second_position = {1'b0, offset} + second_end - 9'd10;
  assign first_column    = {block, 2'b00} + 6'd4 + first_position[7:2];
  assign second_column   = {block, 2'b00} + 6'd4 + second_position[7:2];

  // Words for each bank
  integer b;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      bank_need[2 * b +: 2] = {1'b0, group_valid && (b[2] == group_block[0])}
                            + {1'b0, first_valid && (first_column[2:0] == b[2:0])}
                            + {1'b0, second_valid && (second_column[2:0] == b[2:0])};
    end
  end

endmodule
