// ============================================================================
// lane.v - complex multiply-accumulate lane and its candidates
// ============================================================================

module lane #(
  parameter LANES      = 8,
  parameter LANE       = 0,
  parameter BANKS      = 8 / LANES,
  parameter INDEX_BITS = (LANES == 8) ? 3 : 4
) (
  input                         clk,
  input                         rst,

  // step command
  input                         command_valid,
  input                         command_init,
  input                         command_select,
  input                         command_update,
  input      [5:0]              command_winner,
  input      [3:0]              command_step,
  input                         command_buffer,
  input      [15:0]             command_reg,

  // factor row broadcast
  input      [31:0]             factor_entry,
  input      [15:0]             factor_reciprocal,

  // Gram banks
  output reg [BANKS-1:0]        bank_rd_valid,
  output reg [8*BANKS-1:0]      bank_rd_address,
  input      [128*BANKS-1:0]    bank_rd_data,

  // vector memories
  output     [BANKS-1:0]        vector_write,
  output     [6*BANKS-1:0]      vector_write_address,
  output     [64*BANKS-1:0]     vector_write_data,
  output     [64*BANKS-1:0]     vector_write_mask,
  output     [BANKS-1:0]        vector_read,
  output     [6*BANKS-1:0]      vector_read_address,
  input      [64*BANKS-1:0]     vector_read_data,

  // winner vector and residual to the factor unit
  output reg                    return_residual_valid,
  output reg [31:0]             return_residual,
  output reg                    return_word_valid,
  output reg [63:0]             return_word,

  // residuals to the gain pipe
  output                        residual_valid,
  output                        residual_eligible,
  output     [INDEX_BITS-1:0]   residual_index,
  output     [31:0]             residual
);

  localparam CANDIDATES = 64 / LANES;
  localparam LANE_BITS  = (LANES == 8) ? 3 : 2;
  localparam [5:0] LANE_NUMBER = LANE[5:0];
  localparam [5:0] LANE_STRIDE = LANES[5:0];
  localparam [INDEX_BITS-1:0] LAST_INDEX = CANDIDATES[INDEX_BITS-1:0] - 1'b1;

  reg reset;

  always @(posedge clk)
    reset <= rst;

  // Candidate number of local index
  function [5:0] candidate;
    input [INDEX_BITS-1:0] index;
    begin
      candidate = LANE_NUMBER + LANE_STRIDE * {{(6-INDEX_BITS){1'b0}}, index};
    end
  endfunction

  // Bank of local index
  function [BANKS-1:0] bank_select;
    input [INDEX_BITS-1:0] index;
    begin
      bank_select = {BANKS{1'b0}};
      bank_select[(BANKS == 1) ? 1'b0 : index[0]] = 1'b1;
    end
  endfunction

  // Column of local index within its bank
  function [2:0] bank_column;
    input [INDEX_BITS-1:0] index;
    reg   [5:0]            number;
    begin
      number      = candidate(index);
      bank_column = number[5:3];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Job and step state
  // --------------------------------------------------------------------------

  wire                  winner_here  = (command_winner[LANE_BITS-1:0] == LANE);
  wire [5:0]            winner_shifted = command_winner >> LANE_BITS;
  wire [INDEX_BITS-1:0] winner_index   = winner_shifted[INDEX_BITS-1:0];

  reg                   job_buffer;
  reg  [15:0]           job_reg;
  reg  [5:0]            step_winner;
  reg  [3:0]            step_number;
  reg  [CANDIDATES-1:0] selected;

  always @(posedge clk) begin
    if (command_valid && command_init) begin
      job_buffer <= command_buffer;
      job_reg    <= command_reg;
      selected   <= {CANDIDATES{1'b0}};
    end
    if (command_valid && command_select) begin
      step_winner <= command_winner;
      step_number <= command_step;
      if (winner_here)
        selected[winner_index] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Winner vector read, every other cycle, and residual return
  // --------------------------------------------------------------------------

  reg                  winner_active;
  reg                  winner_phase;
  reg [2:0]            winner_half;
  reg [2:0]            winner_last;
  reg [INDEX_BITS-1:0] winner_slot;
  reg                  winner_read_done;
  reg                  winner_residual_first;
  reg                  winner_residual_second;

  wire       winner_read       = winner_active & ~winner_phase;
  wire [3:0] command_step_less = command_step - 4'd1;

  always @(posedge clk) begin
    if (reset) begin
      winner_active          <= 1'b0;
      winner_read_done       <= 1'b0;
      winner_residual_first  <= 1'b0;
      winner_residual_second <= 1'b0;
    end else begin
      if (command_valid && command_select)
        winner_active <= winner_here & (command_step != 4'd0);
      else if (winner_read && winner_half == winner_last)
        winner_active <= 1'b0;
      winner_read_done       <= winner_read;
      winner_residual_first  <= command_valid & command_select & winner_here;
      winner_residual_second <= winner_residual_first;
    end
  end

  always @(posedge clk) begin
    if (command_valid && command_select) begin
      winner_phase <= 1'b0;
      winner_half  <= 3'd0;
      winner_last  <= command_step_less[3:1];
      winner_slot  <= winner_index;
    end else if (winner_active) begin
      winner_phase <= ~winner_phase;
      if (winner_read)
        winner_half <= winner_half + 3'd1;
    end
  end

  wire [63:0] winner_data = (BANKS == 1 || !winner_slot[0]) ? vector_read_data[63:0]
                                                          : vector_read_data[64*BANKS-1 -: 64];

  always @(posedge clk) begin
    if (reset) begin
      return_word_valid     <= 1'b0;
      return_residual_valid <= 1'b0;
    end else begin
      return_word_valid     <= winner_read_done;
      return_residual_valid <= winner_residual_second;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  // Each candidate is visited in index order for max(n, 1) slots.

  reg                  start_init;
  reg [2:0]            start_update;
  reg                  sequence_valid;
  reg                  sequence_init;
  reg [3:0]            sequence_slot;
  reg [3:0]            sequence_last_slot;
  reg [INDEX_BITS-1:0] sequence_index;

  wire sequence_visit_end = (sequence_slot == sequence_last_slot);

  always @(posedge clk) begin
    if (reset) begin
      start_init     <= 1'b0;
      start_update   <= 3'd0;
      sequence_valid <= 1'b0;
    end else begin
      start_init     <= command_valid & command_init;
      start_update   <= {start_update[1:0], command_valid & command_select & command_update};
      if (start_init || start_update[2])
        sequence_valid <= 1'b1;
      else if (sequence_visit_end && sequence_index == LAST_INDEX)
        sequence_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_init || start_update[2]) begin
      sequence_init      <= start_init;
      sequence_slot      <= 4'd0;
      sequence_index     <= {INDEX_BITS{1'b0}};
      sequence_last_slot <= (start_init || step_number == 4'd0) ? 4'd0 : step_number - 4'd1;
    end else if (sequence_valid) begin
      if (sequence_visit_end) begin
        sequence_slot  <= 4'd0;
        sequence_index <= sequence_index + 1'b1;
      end else begin
        sequence_slot  <= sequence_slot + 4'd1;
      end
    end
  end

  // Own vector reads fall on even slots and the winner's reads on odd ones, so
  // the read port never sees both in one cycle.
  wire own_read = sequence_valid & ~sequence_init & (step_number != 4'd0) & ~sequence_slot[0];

  wire [BANKS-1:0] sequence_bank = bank_select(sequence_index);
  wire [BANKS-1:0] winner_bank   = bank_select(winner_slot);

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_vector
      assign vector_read[bank]                 = (own_read & sequence_bank[bank]) | (winner_read & winner_bank[bank]);
      assign vector_read_address[6*bank +: 6] = own_read ? {bank_column(sequence_index), sequence_slot[3:1]}
                                                          : {bank_column(winner_slot), winner_half};
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Operand fetch
  // --------------------------------------------------------------------------

  reg                  fetch_valid;
  reg                  fetch_init;
  reg                  fetch_first;
  reg                  fetch_last;
  reg                  fetch_word;
  reg                  fetch_high;
  reg [INDEX_BITS-1:0] fetch_index;

  always @(posedge clk) begin
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= sequence_valid;
  end

  always @(posedge clk) begin
    fetch_init  <= sequence_init;
    fetch_first <= (sequence_slot == 4'd0);
    fetch_last  <= sequence_visit_end;
    fetch_word  <= own_read;
    fetch_high  <= sequence_slot[0];
    fetch_index <= sequence_index;
  end

  // Gram read of row s, or of the diagonal at job start
  wire [5:0] fetch_candidate = candidate(fetch_index);
  wire [3:0] fetch_quad      = fetch_init ? fetch_candidate[5:2] : step_winner[5:2];

  always @(posedge clk) begin
    if (reset)
      bank_rd_valid <= {BANKS{1'b0}};
    else
      bank_rd_valid <= (fetch_valid & fetch_first) ? bank_select(fetch_index) : {BANKS{1'b0}};
  end

  integer bank_number;

  always @(posedge clk) begin
    for (bank_number = 0; bank_number < BANKS; bank_number = bank_number + 1)
      bank_rd_address[8*bank_number +: 8] <= {job_buffer, bank_column(fetch_index), fetch_quad};
  end

  // Vector word register behind the macro
  reg [63:0] vector_word;

  always @(posedge clk) begin
    if (fetch_word) begin
      if (BANKS == 1 || !fetch_index[0])
        vector_word <= vector_read_data[63:0];
      else
        vector_word <= vector_read_data[64*BANKS-1 -: 64];
    end
  end

  reg                  word_valid;
  reg                  word_init;
  reg                  word_first;
  reg                  word_last;
  reg                  word_high;
  reg [INDEX_BITS-1:0] word_index;

  always @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= fetch_valid;
  end

  always @(posedge clk) begin
    word_init  <= fetch_init;
    word_first <= fetch_first;
    word_last  <= fetch_last;
    word_high  <= fetch_high;
    word_index <= fetch_index;
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate
  // --------------------------------------------------------------------------

  reg                  operand_valid;
  reg                  operand_init;
  reg                  operand_first;
  reg                  operand_last;
  reg [INDEX_BITS-1:0] operand_index;
  reg [31:0]           operand_vector;
  reg [31:0]           operand_factor;

  always @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= word_valid;
  end

  always @(posedge clk) begin
    operand_init   <= word_init;
    operand_first  <= word_first;
    operand_last   <= word_last;
    operand_index  <= word_index;
    operand_factor <= factor_entry;
    if (word_init || step_number == 4'd0)
      operand_vector <= 32'd0;
    else if (word_high)
      operand_vector <= vector_word[63:32];
    else
      operand_vector <= vector_word[31:0];
  end

  wire signed [15:0] factor_real = operand_factor[15:0];
  wire signed [15:0] factor_imag = operand_factor[31:16];
  wire signed [8:0]  vector_real_low  = {1'b0, operand_vector[7:0]};
  wire signed [7:0]  vector_real_high = operand_vector[15:8];
  wire signed [8:0]  vector_imag_low  = {1'b0, operand_vector[23:16]};
  wire signed [7:0]  vector_imag_high = operand_vector[31:24];

  wire signed [24:0] real_real_low_next  = factor_real * vector_real_low;
  wire signed [23:0] real_real_high_next = factor_real * vector_real_high;
  wire signed [24:0] imag_imag_low_next  = factor_imag * vector_imag_low;
  wire signed [23:0] imag_imag_high_next = factor_imag * vector_imag_high;
  wire signed [24:0] real_imag_low_next  = factor_real * vector_imag_low;
  wire signed [23:0] real_imag_high_next = factor_real * vector_imag_high;
  wire signed [24:0] imag_real_low_next  = factor_imag * vector_real_low;
  wire signed [23:0] imag_real_high_next = factor_imag * vector_real_high;

  reg                  partial_valid;
  reg                  partial_init;
  reg                  partial_first;
  reg                  partial_last;
  reg [INDEX_BITS-1:0] partial_index;
  reg signed [24:0]    real_real_low;
  reg signed [23:0]    real_real_high;
  reg signed [24:0]    imag_imag_low;
  reg signed [23:0]    imag_imag_high;
  reg signed [24:0]    real_imag_low;
  reg signed [23:0]    real_imag_high;
  reg signed [24:0]    imag_real_low;
  reg signed [23:0]    imag_real_high;

  always @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  always @(posedge clk) begin
    partial_init  <= operand_init;
    partial_first <= operand_first;
    partial_last  <= operand_last;
    partial_index <= operand_index;
    real_real_low        <= real_real_low_next;
    real_real_high       <= real_real_high_next;
    imag_imag_low        <= imag_imag_low_next;
    imag_imag_high       <= imag_imag_high_next;
    real_imag_low        <= real_imag_low_next;
    real_imag_high       <= real_imag_high_next;
    imag_real_low        <= imag_real_low_next;
    imag_real_high       <= imag_real_high_next;
  end

  reg                  product_valid;
  reg                  product_init;
  reg                  product_first;
  reg                  product_last;
  reg [INDEX_BITS-1:0] product_index;
  reg [31:0]           product_real_real;
  reg [31:0]           product_imag_imag;
  reg [31:0]           product_real_imag;
  reg [31:0]           product_imag_real;

  always @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always @(posedge clk) begin
    product_init  <= partial_init;
    product_first <= partial_first;
    product_last  <= partial_last;
    product_index <= partial_index;
    product_real_real    <= {real_real_high, 8'd0} + {{7{real_real_low[24]}}, real_real_low};
    product_imag_imag    <= {imag_imag_high, 8'd0} + {{7{imag_imag_low[24]}}, imag_imag_low};
    product_real_imag    <= {real_imag_high, 8'd0} + {{7{real_imag_low[24]}}, real_imag_low};
    product_imag_real    <= {imag_real_high, 8'd0} + {{7{imag_real_low[24]}}, imag_real_low};
  end

  // Gram entry of the visit, valid two cycles after the bank read
  reg [31:0] gram_entry;

  wire [5:0]   partial_candidate = candidate(partial_index);
  wire [1:0]   partial_row  = partial_init ? partial_candidate[1:0] : step_winner[1:0];
  wire [127:0] partial_word = (BANKS == 1 || !partial_index[0]) ? bank_rd_data[127:0]
                                                               : bank_rd_data[128*BANKS-1 -: 128];

  always @(posedge clk) begin
    if (partial_valid && partial_first)
      gram_entry <= partial_word[32*partial_row +: 32];
  end

  wire signed [15:0] gram_real = gram_entry[15:0];
  wire signed [15:0] gram_imag = gram_entry[31:16];

  reg [39:0] accumulator_real;
  reg [39:0] accumulator_imag;
  reg        accumulator_done;
  reg [INDEX_BITS-1:0] accumulator_index;

  wire [39:0] base_real = product_first ? {{9{gram_real[15]}}, gram_real, 15'd0} : accumulator_real;
  wire [39:0] base_imag = product_first ? {{9{gram_imag[15]}}, gram_imag, 15'd0} : accumulator_imag;

  always @(posedge clk) begin
    if (product_valid && !product_init) begin
      accumulator_real <= base_real - {{8{product_real_real[31]}}, product_real_real} - {{8{product_imag_imag[31]}}, product_imag_imag};
      accumulator_imag <= base_imag - {{8{product_real_imag[31]}}, product_real_imag} + {{8{product_imag_real[31]}}, product_imag_real};
    end
    accumulator_index <= product_index;
  end

  always @(posedge clk) begin
    if (reset)
      accumulator_done <= 1'b0;
    else
      accumulator_done <= product_valid & ~product_init & product_last;
  end

  // --------------------------------------------------------------------------
  // Initial residual
  // --------------------------------------------------------------------------

  wire signed [17:0] initial_sum = {{2{gram_real[15]}}, gram_real} + {2'b00, job_reg};

  reg                  initial_valid;
  reg [INDEX_BITS-1:0] initial_index;
  reg [31:0]           initial_residual;

  always @(posedge clk) begin
    if (reset)
      initial_valid <= 1'b0;
    else
      initial_valid <= product_valid & product_init;
  end

  always @(posedge clk) begin
    initial_index <= product_index;
    if (initial_sum[17])
      initial_residual <= 32'd0;
    else
      initial_residual <= {initial_sum[16:0], 15'd0};
  end

  // --------------------------------------------------------------------------
  // Post-processing
  // --------------------------------------------------------------------------

  reg  [15:0]           reciprocal;
  reg  [31:0]           residual_store [0:CANDIDATES-1];
  wire                  entry_valid;
  wire [INDEX_BITS-1:0] entry_index;
  wire [15:0]           entry_real;
  wire [15:0]           entry_imag;
  wire [INDEX_BITS-1:0] post_residual_index;
  wire                  update_valid;
  wire [INDEX_BITS-1:0] update_index;
  wire [31:0]           update_residual;

  always @(posedge clk)
    reciprocal <= factor_reciprocal;

  lane_post #(
    .INDEX_BITS (INDEX_BITS)
  ) u_post (
    .clk               (clk),
    .rst               (reset),
    .accumulator_valid (accumulator_done),
    .accumulator_index (accumulator_index),
    .accumulator_real  (accumulator_real),
    .accumulator_imag  (accumulator_imag),
    .reciprocal        (reciprocal),
    .entry_valid       (entry_valid),
    .entry_index       (entry_index),
    .entry_real        (entry_real),
    .entry_imag        (entry_imag),
    .residual_index    (post_residual_index),
    .residual_old      (residual_store[post_residual_index]),
    .update_valid      (update_valid),
    .update_index      (update_index),
    .update_residual   (update_residual)
  );

  // New entry v(i)[n] into its half of the vector word
  wire [BANKS-1:0] entry_bank = bank_select(entry_index);

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_vector_write
      assign vector_write[bank]                 = entry_valid & entry_bank[bank];
      assign vector_write_address[6*bank +: 6] = {bank_column(entry_index), step_number[3:1]};
      assign vector_write_data[64*bank +: 64]  = {entry_imag, entry_real, entry_imag, entry_real};
      assign vector_write_mask[64*bank +: 64]  = step_number[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Residual store and stream to the gain pipe
  // --------------------------------------------------------------------------

  assign residual_valid    = initial_valid | update_valid;
  assign residual_index    = initial_valid ? initial_index : update_index;
  assign residual          = initial_valid ? initial_residual : update_residual;
  assign residual_eligible = ~selected[residual_index] & (residual != 32'd0);

  always @(posedge clk) begin
    if (residual_valid)
      residual_store[residual_index] <= residual;
  end

  // Winner return registers are zero when idle, so the factor unit can OR them.
  always @(posedge clk) begin
    return_word     <= winner_read_done ? winner_data : 64'd0;
    return_residual <= winner_residual_second ? residual_store[winner_slot] : 32'd0;
  end

endmodule
