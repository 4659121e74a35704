// ============================================================================
// mirror_assembly.v - Direct and mirrored Gram words of each beat
// ============================================================================

module mirror_assembly (
  input              clk,
  input              rst,
  input              beat_load,
  input      [255:0] beat_data,
  input              beat_start,
  input      [3:0]   frame_block,
  input      [7:0]   frame_offset,
  input      [7:0]   frame_remaining,
  input              beat_buffer,
  output             assembly_ready,
  input      [23:0]  queue_count,
  output     [7:0]   push_mirror,
  output     [7:0]   push_direct,
  output     [511:0] mirror_data,
  output     [7:0]   mirror_address,
  output     [1023:0] direct_data,
  output     [63:0]  direct_address,
  output     [1:0]   words_pending,
  output             busy
);

  // ==========================================================================
  // Decode of the next beat
  // ==========================================================================

  // The decode of a first beat is a constant, and the decode of any other
  // beat comes from the position registers alone, so neither waits for the
  // beat's class.
  wire [15:0]  next_slot_valid;
  wire [47:0]  next_slot_entry;
  wire [15:0]  next_slot_conjugate;
  wire [15:0]  next_slot_complete;
  wire         next_corner_split;
  wire [2:0]   next_corner_entry;
  wire         next_group_valid;
  wire [3:0]   next_group_block;
  wire [3:0]   next_group_row_block;
  wire         next_first_valid;
  wire         next_first_carry;
  wire [5:0]   next_first_column;
  wire         next_second_valid;
  wire         next_second_early;
  wire [5:0]   next_second_column;
  wire [15:0]  next_bank_need;

  wire [15:0]  start_slot_valid;
  wire [47:0]  start_slot_entry;
  wire [15:0]  start_slot_conjugate;
  wire [15:0]  start_slot_complete;
  wire         start_corner_split;
  wire [2:0]   start_corner_entry;
  wire         start_group_valid;
  wire [3:0]   start_group_block;
  wire [3:0]   start_group_row_block;
  wire         start_first_valid;
  wire         start_first_carry;
  wire [5:0]   start_first_column;
  wire         start_second_valid;
  wire         start_second_early;
  wire [5:0]   start_second_column;
  wire [15:0]  start_bank_need;

  entry_alignment u_alignment (
    .block           (frame_block),
    .offset          (frame_offset),
    .remaining       (frame_remaining),
    .slot_valid      (next_slot_valid),
    .slot_entry      (next_slot_entry),
    .slot_conjugate  (next_slot_conjugate),
    .slot_complete   (next_slot_complete),
    .corner_split    (next_corner_split),
    .corner_entry    (next_corner_entry),
    .group_valid     (next_group_valid),
    .group_block     (next_group_block),
    .group_row_block (next_group_row_block),
    .first_valid     (next_first_valid),
    .first_carry     (next_first_carry),
    .first_column    (next_first_column),
    .second_valid    (next_second_valid),
    .second_early    (next_second_early),
    .second_column   (next_second_column),
    .bank_need       (next_bank_need)
  );

  entry_alignment u_first_beat (
    .block           (4'd0),
    .offset          (8'd0),
    .remaining       (8'd250),
    .slot_valid      (start_slot_valid),
    .slot_entry      (start_slot_entry),
    .slot_conjugate  (start_slot_conjugate),
    .slot_complete   (start_slot_complete),
    .corner_split    (start_corner_split),
    .corner_entry    (start_corner_entry),
    .group_valid     (start_group_valid),
    .group_block     (start_group_block),
    .group_row_block (start_group_row_block),
    .first_valid     (start_first_valid),
    .first_carry     (start_first_carry),
    .first_column    (start_first_column),
    .second_valid    (start_second_valid),
    .second_early    (start_second_early),
    .second_column   (start_second_column),
    .bank_need       (start_bank_need)
  );

  wire [15:0]  slot_valid;
  wire [47:0]  slot_entry;
  wire [15:0]  slot_conjugate;
  wire [15:0]  slot_complete;
  wire         corner_split;
  wire [2:0]   corner_entry;
  wire         group_valid;
  wire [3:0]   group_block;
  wire [3:0]   group_row_block;
  wire         first_valid;
  wire         first_carry;
  wire [5:0]   first_column;
  wire         second_valid;
  wire         second_early;
  wire [5:0]   second_column;
  wire [15:0]  bank_need;

  assign slot_valid      = beat_start ? start_slot_valid : next_slot_valid;
  assign slot_entry      = beat_start ? start_slot_entry : next_slot_entry;
  assign slot_conjugate  = beat_start ? start_slot_conjugate : next_slot_conjugate;
  assign slot_complete   = beat_start ? start_slot_complete : next_slot_complete;
  assign corner_split    = beat_start ? start_corner_split : next_corner_split;
  assign corner_entry    = beat_start ? start_corner_entry : next_corner_entry;
  assign group_valid     = beat_start ? start_group_valid : next_group_valid;
  assign group_block     = beat_start ? start_group_block : next_group_block;
  assign group_row_block = beat_start ? start_group_row_block : next_group_row_block;
  assign first_valid     = beat_start ? start_first_valid : next_first_valid;
  assign first_carry     = beat_start ? start_first_carry : next_first_carry;
  assign first_column    = beat_start ? start_first_column : next_first_column;
  assign second_valid    = beat_start ? start_second_valid : next_second_valid;
  assign second_early    = beat_start ? start_second_early : next_second_early;
  assign second_column   = beat_start ? start_second_column : next_second_column;
  assign bank_need       = beat_start ? start_bank_need : next_bank_need;

  // ==========================================================================
  // Beat stage
  // ==========================================================================

  reg          stage_valid;
  reg [255:0]  stage_data;
  reg          stage_buffer;
  reg [3:0]    stage_block;
  reg [15:0]   stage_slot_valid;
  reg [47:0]   stage_slot_entry;
  reg [15:0]   stage_slot_conjugate;
  reg [15:0]   stage_slot_complete;
  reg          stage_corner_split;
  reg [2:0]    stage_corner_entry;
  reg          stage_group_valid;
  reg [3:0]    stage_group_block;
  reg [3:0]    stage_group_row_block;
  reg          stage_first_valid;
  reg          stage_first_carry;
  reg [5:0]    stage_first_column;
  reg          stage_second_valid;
  reg          stage_second_early;
  reg [5:0]    stage_second_column;
  reg [15:0]   stage_bank_need;

  // Room in every queue for this beat's words, counted before this cycle's
  // retire because the retire depends on the far lane read.
  reg          room;
  integer      b;

  always @(*) begin
    room = 1'b1;
    for (b = 0; b < 8; b = b + 1) begin
      if ({1'b0, queue_count[3 * b +: 3]} + {2'b00, stage_bank_need[2 * b +: 2]} > 4'd4)
        room = 1'b0;
    end
  end

  wire advance;

  assign advance        = stage_valid && room;
  assign assembly_ready = !stage_valid || room;

  always @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else if (assembly_ready)
      stage_valid <= beat_load;
  end

  always @(posedge clk) begin
    if (assembly_ready && beat_load) begin
      stage_data            <= beat_data;
      stage_buffer          <= beat_buffer;
      stage_block           <= beat_start ? 4'd0 : frame_block;
      stage_slot_valid      <= slot_valid;
      stage_slot_entry      <= slot_entry;
      stage_slot_conjugate  <= slot_conjugate;
      stage_slot_complete   <= slot_complete;
      stage_corner_split    <= corner_split;
      stage_corner_entry    <= corner_entry;
      stage_group_valid     <= group_valid;
      stage_group_block     <= group_block;
      stage_group_row_block <= group_row_block;
      stage_first_valid     <= first_valid;
      stage_first_carry     <= first_carry;
      stage_first_column    <= first_column;
      stage_second_valid    <= second_valid;
      stage_second_early    <= second_early;
      stage_second_column   <= second_column;
      stage_bank_need       <= bank_need;
    end
  end

  // ==========================================================================
  // Mirror assembly words
  // ==========================================================================

  // Conjugates, saturating -32768 to 32767
  integer      i;
  reg [127:0]  stage_negated;
  reg [15:0]   imaginary;

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      imaginary = stage_data[32 * i + 16 +: 16];
      if (imaginary == 16'h8000)
        stage_negated[16 * i +: 16] = 16'h7FFF;
      else
        stage_negated[16 * i +: 16] = -imaginary;
    end
  end

  reg [511:0] assembly;
  reg [511:0] slot_value;
  reg [511:0] group_data;
  reg [2:0]   source;
  reg [31:0]  entry;

  integer s;

  always @(*) begin
    for (s = 0; s < 16; s = s + 1) begin
      source = stage_slot_entry[3 * s +: 3];
      entry  = stage_data[32 * source +: 32];
      if (stage_slot_conjugate[s])
        entry[31:16] = stage_negated[16 * source +: 16];
      slot_value[32 * s +: 32] = entry;
    end
  end

  // Word x of the group holds slots x, x + 4, x + 8 and x + 12
  integer x;
  integer y;

  always @(*) begin
    for (x = 0; x < 4; x = x + 1) begin
      for (y = 0; y < 4; y = y + 1) begin
        if (x == 3 && y == 0 && stage_corner_split)
          group_data[128 * x + 32 * y +: 32] = stage_data[32 * stage_corner_entry +: 32];
        else if (stage_slot_complete[4 * y + x])
          group_data[128 * x + 32 * y +: 32] = slot_value[32 * (4 * y + x) +: 32];
        else
          group_data[128 * x + 32 * y +: 32] = assembly[32 * (4 * y + x) +: 32];
      end
    end
  end

  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 16; k = k + 1) begin
      if (advance && stage_slot_valid[k])
        assembly[32 * k +: 32] <= slot_value[32 * k +: 32];
    end
  end

  assign mirror_data    = group_data;
  assign mirror_address = {stage_buffer, stage_group_block[3:1], stage_group_row_block};

  // ==========================================================================
  // Direct words
  // ==========================================================================

  reg  [63:0]  carry;
  wire [127:0] first_word;
  wire [127:0] second_word;
  wire [7:0]   first_address;
  wire [7:0]   second_address;

  always @(posedge clk) begin
    if (advance)
      carry <= stage_data[255:192];
  end

  assign first_word     = stage_first_carry  ? {stage_data[63:0], carry}
                                             : stage_data[127:0];
  assign second_word    = stage_second_early ? stage_data[191:64]
                                             : stage_data[255:128];
  assign first_address  = {stage_buffer, stage_first_column[5:3], stage_block};
  assign second_address = {stage_buffer, stage_second_column[5:3], stage_block};

  // ==========================================================================
  // Pushes for each bank
  // ==========================================================================

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : bank
      wire first_here;
      wire second_here;

      assign first_here  = stage_first_valid && (stage_first_column[2:0] == g);
      assign second_here = stage_second_valid && (stage_second_column[2:0] == g);

      assign push_mirror[g] = advance && stage_group_valid && (stage_group_block[0] == g[2]);
      assign push_direct[g] = advance && (first_here || second_here);

      assign direct_data[128 * g +: 128]  = second_here ? second_word : first_word;
      assign direct_address[8 * g +: 8]   = second_here ? second_address : first_address;
    end
  endgenerate

  assign words_pending = {stage_valid && stage_buffer, stage_valid && !stage_buffer};
  assign busy          = stage_valid;

endmodule
