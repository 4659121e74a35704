// ============================================================================
// hornpipe_mus_tb.sv - Self-checking top-level testbench of Hornpipe-MUS
// ============================================================================

`timescale 1ns/1ps

module hornpipe_mus_tb;
  import hornpipe_mus_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string  test_name       = "workload";
  string  cases_directory = "tests/cases";
  real    clk_period_ns   = 0.909;
  real    hclk_period_ns  = 2.5;
  int     lanes           = 8;
  int     seed            = 1;
  int     errors          = 0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk     = 1'b0;
  logic   hclk    = 1'b0;
  logic   rst_n   = 1'b0;
  logic   hresetn = 1'b0;
  longint clk_cycle  = 0;
  longint hclk_cycle = 0;

  // The core clock period comes from the last +period_ns, in whole picoseconds.
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // The fabric clock starts at an unrelated phase.
  initial begin
    #0.613;
    forever begin
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  end

  always @(posedge clk)
    clk_cycle++;

  always @(posedge hclk)
    hclk_cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         ld_in_valid;
  logic         ld_in_ready;
  logic [255:0] ld_in_data;
  logic [1:0]   ld_in_carrier;
  logic         ld_in_first;
  logic         beat_forward;
  logic         ld_out_valid;
  logic         ld_out_ready;
  logic [255:0] ld_out_data;
  logic [1:0]   ld_out_carrier;
  logic         ld_out_first;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         res_last;
  logic [7:0]   scan_out;

  // Bus ready as an AHB-Lite interconnect muxes it: the slave's own ready in its data phases, and
  // wait states from another slave for unselected transfers
  logic data_phase_selected = 1'b0;
  logic other_phase         = 1'b0;
  int   other_waits         = 0;
  int   other_wait_limit    = 0;

  always @(posedge hclk)
    if (hresetn !== 1'b1) begin
      data_phase_selected <= 1'b0;
      other_phase <= 1'b0;
      other_waits <= 0;
    end else if (hready) begin
      data_phase_selected <= hsel;
      other_phase <= !hsel && htrans[1];
      other_waits <= $urandom_range(other_wait_limit);
    end else if (other_phase && other_waits > 0)
      other_waits <= other_waits - 1;

  assign hready = data_phase_selected ? hreadyout : (other_phase ? (other_waits == 0) : 1'b1);

  hornpipe_mus dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ld_in_valid    (ld_in_valid),
    .ld_in_ready    (ld_in_ready),
    .ld_in_data     (ld_in_data),
    .ld_in_carrier  (ld_in_carrier),
    .ld_in_first    (ld_in_first),
    .ld_out_valid   (ld_out_valid),
    .ld_out_ready   (ld_out_ready),
    .ld_out_data    (ld_out_data),
    .ld_out_carrier (ld_out_carrier),
    .ld_out_first   (ld_out_first),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  load_driver u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_in_ready   (ld_in_ready),
    .ld_in_valid   (ld_in_valid),
    .ld_in_data    (ld_in_data),
    .ld_in_carrier (ld_in_carrier),
    .ld_in_first   (ld_in_first),
    .beat_forward  (beat_forward)
  );

  east_monitor u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld_in_valid    (ld_in_valid),
    .ld_in_ready    (ld_in_ready),
    .ld_in_data     (ld_in_data),
    .ld_in_carrier  (ld_in_carrier),
    .ld_in_first    (ld_in_first),
    .beat_forward   (beat_forward),
    .ld_out_valid   (ld_out_valid),
    .ld_out_data    (ld_out_data),
    .ld_out_carrier (ld_out_carrier),
    .ld_out_first   (ld_out_first),
    .ld_out_ready   (ld_out_ready)
  );

  result_monitor u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_ready (res_ready)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t clk cycle %0d bench: %s", $realtime, clk_cycle, message);
  endfunction

  function automatic int total_errors();
    total_errors = errors + u_ahb.errors + u_load.errors + u_east.errors + u_result.errors;
  endfunction

  task automatic end_run();
    int total;
    total = total_errors();
    $display("summary: %0d clk cycles, %0d beats taken, %0d forwarded, %0d packets, %0d AHB transfers",
             clk_cycle, u_load.accepted, u_east.transferred, u_result.packets, u_ahb.completed);
    $display("summary: %0d posted writes held to zero wait states", u_ahb.posted_zero_wait);
    $display("summary: %0d core reads with the write FIFO empty, at most %0d wait states", u_ahb.bounded_reads,
             u_ahb.bounded_waits_most);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  function automatic void note(input string message);
    $display("NOTE %0t: %s", $realtime, message);
  endfunction

  task automatic abort_run(input string message);
    fail(message);
    end_run();
  endtask

  // Watchdog: every run ends well inside this time.
  real watchdog_us = 200.0;

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abort_run($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
  end

  // ==========================================================================
  // Model cases
  // ==========================================================================

  logic [255:0] frames  [0:MAX_CASES*FRAME_BEATS-1];
  logic [63:0]  weights [0:MAX_CASES*WEIGHT_WORDS-1];
  logic [63:0]  results [0:MAX_CASES*RECORD_WORDS-1];
  logic [31:0]  count_words [0:0];
  logic [31:0]  timing_words [0:7];
  int           case_count = 0;
  int           gram_full_edges = 0;

  function automatic logic [63:0] record_word(input int case_index, input int word);
    record_word = results[case_index * RECORD_WORDS + word];
  endfunction

  function automatic int record_length(input int case_index);
    record_length = int'(record_word(case_index, 0));
  endfunction

  function automatic int record_users(input int case_index);
    record_users = int'(record_word(case_index, 1)[14:10]);
  endfunction

  function automatic int record_stop(input int case_index);
    record_stop = int'(record_word(case_index, 1)[17:15]);
  endfunction

  function automatic int record_index(input int case_index, input int user);
    logic [63:0] word;
    word = record_word(case_index, user < 8 ? 2 : 3);
    record_index = int'(word[8 * (user % 8) +: 6]);
  endfunction

  function automatic int packet_length(input int users);
    packet_length = 3 + (users * (users + 1) + 3) / 4;
  endfunction

  // Each array is filled with a marker first, so that a short or long file shows.
  localparam logic [255:0] MARKER = {8{32'hD1E5_EA5E}};

  task automatic load_cases();
    count_words[0] = '0;
    $readmemh({cases_directory, "/count.hex"}, count_words);
    case_count = int'(count_words[0]);
    if (case_count < 1 || case_count >= MAX_CASES)
      abort_run($sformatf("%s/count.hex: %0d cases, expected 1 to %0d", cases_directory, case_count, MAX_CASES - 1));
    for (int i = 0; i < MAX_CASES * FRAME_BEATS; i++)
      frames[i] = MARKER;
    for (int i = 0; i < MAX_CASES * WEIGHT_WORDS; i++)
      weights[i] = MARKER[63:0];
    for (int i = 0; i < MAX_CASES * RECORD_WORDS; i++)
      results[i] = MARKER[63:0];
    $readmemh({cases_directory, "/frames.hex"}, frames);
    $readmemh({cases_directory, "/weights.hex"}, weights);
    $readmemh({cases_directory, "/results.hex"}, results);
    if (frames[case_count * FRAME_BEATS - 1] === MARKER || frames[case_count * FRAME_BEATS] !== MARKER)
      abort_run("frames.hex does not hold 260 beats for each case");
    if (weights[case_count * WEIGHT_WORDS - 1] === MARKER[63:0] || weights[case_count * WEIGHT_WORDS] !== MARKER[63:0])
      abort_run("weights.hex does not hold 17 words for each case");
    if (results[case_count * RECORD_WORDS - 1] === MARKER[63:0] || results[case_count * RECORD_WORDS] !== MARKER[63:0])
      abort_run("results.hex does not hold 72 words for each case");

    // Port timing limits
    for (int i = 0; i < 8; i++)
      timing_words[i] = MARKER[31:0];
    $readmemh({cases_directory, "/timing.hex"}, timing_words);
    if (timing_words[TIMING_WORDS - 1] === MARKER[31:0] || timing_words[TIMING_WORDS] !== MARKER[31:0])
      abort_run($sformatf("timing.hex does not hold %0d words", TIMING_WORDS));
    gram_full_edges              = int'(timing_words[0]);
    u_ahb.read_wait_limit        = int'(timing_words[1]);
    u_ahb.copy_read_wait_limit   = int'(timing_words[2]);

    // Every record must be a well-formed packet
    for (int c = 0; c < case_count; c++) begin
      int users;
      users = record_users(c);
      if (users > 16 || record_length(c) != packet_length(users) || record_word(c, 1)[63:19] != '0)
        abort_run($sformatf("case %0d: malformed result record (length %0d, header %h)", c, record_length(c),
                            record_word(c, 1)));
      for (int w = 1 + record_length(c); w < RECORD_WORDS; w++)
        if (record_word(c, w) !== 64'h0)
          abort_run($sformatf("case %0d: record word %0d after the packet is not zero", c, w));
    end
    $display("cases: %0d read from %s", case_count, cases_directory);
  endtask

  // Cases chosen by what their results show
  function automatic int find_full_case(input int skip = 0);
    find_full_case = -1;
    for (int c = 0; c < case_count; c++) begin
      if (record_users(c) == 16 && record_stop(c) == STOP_MAX_USERS) begin
        if (skip == 0) begin
          find_full_case = c;
          break;
        end
        skip--;
      end
    end
  endfunction

  function automatic int count_full_cases();
    count_full_cases = 0;
    for (int c = 0; c < case_count; c++)
      if (record_users(c) == 16 && record_stop(c) == STOP_MAX_USERS)
        count_full_cases++;
  endfunction

  function automatic int find_early_stop_case();
    find_early_stop_case = -1;
    for (int c = 0; c < case_count; c++) begin
      if (record_users(c) > 0 && record_users(c) < 16 && record_stop(c) != STOP_MAX_USERS) begin
        find_early_stop_case = c;
        break;
      end
    end
  endfunction

  // All eight candidates of lane 0 (c mod 8 = 0) are the first eight winners
  function automatic int find_lane0_case();
    find_lane0_case = -1;
    for (int c = 0; c < case_count; c++) begin
      bit all_lane0;
      all_lane0 = record_users(c) >= 8;
      for (int n = 0; n < 8; n++)
        if (record_index(c, n) % 8 != 0)
          all_lane0 = 1'b0;
      if (all_lane0) begin
        find_lane0_case = c;
        break;
      end
    end
  endfunction

  function automatic int find_small_case(input int skip = 0);
    find_small_case = -1;
    for (int c = 0; c < case_count; c++) begin
      if (record_users(c) <= 8) begin
        if (skip == 0) begin
          find_small_case = c;
          break;
        end
        skip--;
      end
    end
  endfunction

  function automatic int require_case(input int case_index, input string what);
    if (case_index < 0) begin
      fail($sformatf("no model case %s", what));
      require_case = 0;
    end else
      require_case = case_index;
  endfunction

  // ==========================================================================
  // Expected results
  // ==========================================================================

  int          job_number  = 0;
  bit          next_buffer = 1'b0;
  logic [1:0]  core_carrier = 2'd0;

  function automatic logic [63:0] header_fields(input logic [63:0] header);
    header[7:0]  = job_number[7:0];
    header[9:8]  = core_carrier;
    header[18]   = next_buffer;
    header_fields = header;
  endfunction

  // The packet of one case, cut to users_limit users where that is smaller
  function automatic void expect_result(input int case_index, input int users_limit = -1);
    int          users;
    int          words;
    int          length;
    logic [63:0] header;
    logic [63:0] indices [2];
    users  = record_users(case_index);
    header = record_word(case_index, 1);
    if (users_limit >= 0 && users_limit < users) begin
      users = users_limit;
      header[14:10] = 5'(users);
      header[17:15] = 3'(STOP_MAX_USERS);
    end
    header = header_fields(header);
    length = packet_length(users);
    words  = users * (users + 1) / 2;

    indices[0] = record_word(case_index, 2);
    indices[1] = record_word(case_index, 3);
    for (int n = users; n < 16; n++)
      indices[n / 8][8 * (n % 8) +: 8] = 8'h00;

    u_result.push(header, 1'b0);
    u_result.push(indices[0], 1'b0);
    u_result.push(indices[1], length == 3);
    for (int beat = 3; beat < length; beat++) begin
      logic [63:0] data;
      data = record_word(case_index, 1 + beat);
      if (2 * (beat - 3) + 1 >= words)
        data[63:32] = 32'h0;
      u_result.push(data, beat == length - 1);
    end
    job_number++;
    next_buffer = !next_buffer;
  endfunction

  function automatic void expect_frame_error();
    logic [63:0] header;
    header = '0;
    header[17:15] = 3'(STOP_FRAME_ERROR);
    header = header_fields(header);
    u_result.push(header, 1'b0);
    u_result.push(64'h0, 1'b0);
    u_result.push(64'h0, 1'b1);
    job_number++;
    next_buffer = !next_buffer;
  endfunction

  // ==========================================================================
  // Load stream
  // ==========================================================================

  function automatic logic [255:0] random_beat();
    random_beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void queue_beat(input logic [255:0] data, input logic [1:0] carrier, input bit first,
                                     input bit forward);
    load_beat beat;
    beat.data    = data;
    beat.carrier = carrier;
    beat.first   = first;
    beat.forward = forward;
    u_load.push(beat);
  endfunction

  // Beats first_beat to last_beat of a case's frame
  function automatic void queue_frame(input int case_index, input logic [1:0] carrier, input bit forward,
                                      input int first_beat = 0, input int last_beat = FRAME_BEATS - 1,
                                      input bit mark_first = 1'b1);
    for (int b = first_beat; b <= last_beat; b++)
      queue_beat(frames[case_index * FRAME_BEATS + b], carrier, mark_first && b == first_beat, forward);
  endfunction

  function automatic void queue_foreign_frame(input logic [1:0] carrier, input int beats = FRAME_BEATS);
    for (int b = 0; b < beats; b++)
      queue_beat(random_beat(), carrier, b == 0, 1'b1);
  endfunction

  function automatic void queue_stray_beats(input logic [1:0] carrier, input int beats, input bit forward);
    for (int b = 0; b < beats; b++)
      queue_beat(random_beat(), carrier, 1'b0, forward);
  endfunction

  task automatic wait_load_empty(input int timeout_cycles = 100000);
    longint start;
    start = clk_cycle;
    while (u_load.pending() > 0) begin
      if (clk_cycle - start > timeout_cycles)
        abort_run($sformatf("load stream stuck with %0d beats left", u_load.pending()));
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // AHB access
  // ==========================================================================

  logic [63:0] weight_shadow [0:127];

  initial
    for (int a = 0; a < 128; a++)
      weight_shadow[a] = 'x;

  function automatic void write_weight_word(input int word_address, input logic [63:0] value);
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * word_address), value[31:0]));
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * word_address + 4), value[63:32]));
    weight_shadow[word_address] = value;
  endfunction

  // The 16 weight words and the parameter word of one case
  function automatic void write_weights(input int case_index, input bit buffer, input int max_users = -1);
    for (int g = 0; g < WEIGHT_WORDS; g++) begin
      logic [63:0] word;
      word = weights[case_index * WEIGHT_WORDS + g];
      if (g == 16 && max_users >= 0)
        word[20:16] = 5'(max_users);
      write_weight_word(64 * buffer + g, word);
    end
  endfunction

  function automatic void release_buffer(input bit buffer);
    void'(u_ahb.write(READY_OFFSET, 32'(1) << buffer));
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input logic [2:0] size = 3'd2);
    logic [1:0] result;
    u_ahb.read(address, value, result, size);
    if (result != OUTCOME_OKAY)
      fail($sformatf("read %h ended with outcome %0d", address, result));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    u_ahb.wait_done(u_ahb.read_check(address, expected, mask));
  endtask

  task automatic wait_ahb_idle(input int timeout_cycles = 20000);
    longint start;
    start = hclk_cycle;
    while (u_ahb.completed != u_ahb.issued) begin
      if (hclk_cycle - start > timeout_cycles)
        abort_run($sformatf("AHB transfers stuck (%0d of %0d done)", u_ahb.completed, u_ahb.issued));
      @(posedge hclk);
    end
  endtask

  // Poll a register until the masked bits hold a value
  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string what, input real timeout_ns = 40000.0);
    logic [31:0] data;
    logic [1:0]  result;
    real         start;
    start = $realtime;
    forever begin
      u_ahb.read(address, data, result);
      if (result == OUTCOME_OKAY && (data & mask) == value)
        break;
      if ($realtime - start > timeout_ns)
        abort_run($sformatf("%s: register %h reads %h (outcome %0d), waiting for %h under mask %h", what, address,
                            data, result, value, mask));
      repeat (8) @(posedge hclk);
    end
  endtask

  task automatic wait_core_ready();
    wait_register(HOST_STATUS_OFFSET, 32'h1, 32'h1, "core ready flag");
  endtask

  // Program the carrier, enable, and wait for the core's copy
  task automatic configure(input logic [1:0] carrier);
    void'(u_ahb.write(CTRL_OFFSET, 32'h0));
    void'(u_ahb.write(CARRIER_OFFSET, 32'(carrier)));
    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
    core_carrier = carrier;
    wait_register(STATUS_OFFSET, 32'h301, {22'h0, carrier, 8'h01}, "configuration copy");
  endtask

  // Weights of each job in order, as soon as its buffer's READY flag is clear
  int feeder_cases[$];
  int feeder_limits[$];
  int feeder_done = 0;

  task automatic feed_weights();
    logic [31:0] ready;
    while (feeder_cases.size() > 0) begin
      int case_index;
      int limit;
      bit buffer;
      case_index = feeder_cases.pop_front();
      limit = feeder_limits.pop_front();
      buffer = feeder_done[0];
      forever begin
        read_register(READY_OFFSET, ready);
        if (!ready[buffer])
          break;
        repeat (20) @(posedge hclk);
      end
      if (case_index >= 0)
        write_weights(case_index, buffer, limit);
      release_buffer(buffer);
      feeder_done++;
    end
  endtask

  function automatic void plan_weights(input int case_index, input int limit = -1);
    feeder_cases.push_back(case_index);
    feeder_limits.push_back(limit);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic initial_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (16) @(posedge clk);
    u_ahb.checking    = 1'b1;
    u_load.checking   = 1'b1;
    u_east.checking   = 1'b1;
    u_result.checking = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // rst_n low for exactly `cycles` rising clk edges, changed on falling edges. A beat offered
  // after the pulse is driven from the last low edge, so the first edge that sees rst_n high sees it.
  task automatic core_reset(input int cycles, input bit offer_beat = 1'b0, input bit read_after = 1'b0);
    string beat_text;
    string read_text;
    beat_text = offer_beat ? ", beat offered right after" : "";
    read_text = read_after ? ", read right after" : "";
    note($sformatf("core reset of %0d cycles%s%s", cycles, beat_text, read_text));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles - 1) @(posedge clk);
    if (offer_beat) begin
      #0.1;
      u_load.paused = 1'b0;
    end
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (read_after)
      void'(u_ahb.read_check(STATUS_OFFSET, 32'h0, 32'h0, 3'd2,
                             cycles >= PORT_RULE_CYCLES ? EXPECT_ERROR : EXPECT_EITHER));
    job_number  = 0;
    next_buffer = 1'b0;
  endtask

  // ==========================================================================
  // Run support tasks
  // ==========================================================================

  task automatic wait_packets(input int count, input int timeout_cycles = 200000);
    longint start;
    start = clk_cycle;
    while (u_result.packets < count) begin
      if (clk_cycle - start > timeout_cycles)
        abort_run($sformatf("%0d of %0d result packets after %0d cycles", u_result.packets, count, timeout_cycles));
      @(posedge clk);
    end
  endtask

  // A missing packet is reported, and a long core reset clears the way for the rest of the run
  task automatic wait_packets_or_recover(input int count, input int timeout_cycles = 12000);
    longint start;
    start = clk_cycle;
    while (u_result.packets < count) begin
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%0d of %0d result packets after %0d cycles; core reset to go on", u_result.packets, count,
                       timeout_cycles));
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        u_load.abandon();
        repeat (30) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        job_number  = 0;
        next_buffer = 1'b0;
        wait_ahb_idle();
        wait_core_ready();
        break;
      end
      @(posedge clk);
    end
  endtask

  // Everything expected has arrived, and nothing more comes
  task automatic drain(input int timeout_cycles = 200000);
    longint start;
    start = clk_cycle;
    while (u_load.pending() > 0 || u_east.pending() > 0 || u_result.pending() > 0 ||
           u_ahb.completed != u_ahb.issued) begin
      if (clk_cycle - start > timeout_cycles)
        abort_run($sformatf("not drained: %0d beats to send, %0d to forward, %0d result beats, %0d AHB transfers",
                            u_load.pending(), u_east.pending(), u_result.pending(), u_ahb.issued - u_ahb.completed));
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
  endtask

  function automatic logic [31:0] status_word(input bit enable, input bit running, input int gram0, input int gram1,
                                              input int pending, input logic [1:0] carrier, input bit buffer);
    status_word = {21'h0, buffer, carrier, 2'(pending), 2'(gram1), 2'(gram0), running, enable};
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    localparam int JOBS = 10;
    localparam logic [1:0] OWN = 2'd1;
    int     full_cases;
    int     job_case [JOBS];
    longint interval_sum;
    int     intervals;
    int     mean;
    int     limit;

    full_cases = count_full_cases();
    if (full_cases == 0)
      abort_run("no model case with 16 users");
    for (int k = 0; k < JOBS; k++)
      job_case[k] = find_full_case(k % full_cases);

    configure(OWN);
    write_weights(job_case[0], 1'b0);
    release_buffer(1'b0);
    write_weights(job_case[1], 1'b1);
    release_buffer(1'b1);

    for (int k = 0; k < JOBS; k++) begin
      expect_result(job_case[k]);
      for (int carrier = 0; carrier < 4; carrier++)
        if (carrier == OWN)
          queue_frame(job_case[k], OWN, 1'b0);
        else
          queue_foreign_frame(2'(carrier));
    end

    // New weights for job k once job k - 2 has sent its header
    for (int k = 2; k < JOBS; k++) begin
      longint start;
      start = clk_cycle;
      while (u_result.header_cycle.size() < k - 1) begin
        if (clk_cycle - start > 20000)
          abort_run($sformatf("no header from job %0d", k - 2));
        @(posedge clk);
      end
      write_weights(job_case[k], 1'(k % 2));
      release_buffer(1'(k % 2));
    end
    wait_packets(JOBS);

    // Steady state: completions of jobs 2 onwards
    interval_sum = 0;
    intervals = 0;
    for (int k = 3; k < JOBS; k++) begin
      interval_sum += u_result.header_cycle[k] - u_result.header_cycle[k - 1];
      intervals++;
    end
    mean = int'((interval_sum + intervals / 2) / intervals);
    limit = (lanes == 4) ? 2600 : 1500;
    $display("FIGURE selection_cycles %0d", mean);
    if (mean > limit)
      fail($sformatf("%0d cycles between job completions, limit %0d at %0d lanes", mean, limit, lanes));
    drain();
  endtask

  // ==========================================================================
  // Frame end
  // ==========================================================================

  localparam int GAP_CYCLES = 30;

  // Beats 0 to 258 of a frame, a gap in which the write queues empty, then the 260th beat
  task automatic queue_gapped_frame(input int case_index, input logic [1:0] carrier);
    queue_frame(case_index, carrier, 1'b0, 0, FRAME_BEATS - 2);
    wait_load_empty();
    repeat (GAP_CYCLES) @(posedge clk);
    queue_frame(case_index, carrier, 1'b0, FRAME_BEATS - 1, FRAME_BEATS - 1, 1'b0);
    wait_load_empty();
  endtask

  // Edges from the one that takes a frame's 260th beat to the header of its one-user job. The
  // weights are released first, so the job waits for the Gram buffer alone.
  task automatic frame_end_latency(input int case_index, input logic [1:0] carrier, input bit gap,
                                   output longint latency);
    int first;
    bit buffer;
    buffer = next_buffer;
    write_weights(case_index, buffer, 1);
    release_buffer(buffer);
    check_register(READY_OFFSET, 32'(1) << buffer);
    first = u_result.header_cycle.size();
    expect_result(case_index, 1);
    if (gap)
      queue_gapped_frame(case_index, carrier);
    else begin
      queue_frame(case_index, carrier, 1'b0);
      wait_load_empty();
    end
    wait_packets(u_result.packets + 1);
    latency = u_result.header_cycle[first] - u_load.last_accept_cycle;
  endtask

  // The buffer reads full from a fixed edge after the 260th beat whether or not the stream paused
  // ahead of that beat. A buffer that reads full before its last words are written starts its job
  // early after a gap, which only the header time shows.
  task automatic check_frame_end(input int case_index, input logic [1:0] carrier);
    longint latency [4];
    bit     buffer;

    // Each buffer once with and once without the gap
    for (int job = 0; job < 4; job++) begin
      bit    gap;
      string gap_text;
      gap = (job == 1 || job == 2);
      gap_text = gap ? ", after a gap" : "";
      frame_end_latency(case_index, carrier, gap, latency[job]);
      $display("frame end to header: %0d cycles, buffer %0d%s", latency[job], job % 2, gap_text);
      if (latency[job] != latency[0])
        fail($sformatf("frame end to header in buffer %0d: %0d cycles, against %0d with no gap in buffer 0",
                       job % 2, latency[job], latency[0]));
    end

    // With no weights released, STATUS read from the fifth edge on shows the buffer full
    buffer = next_buffer;
    queue_gapped_frame(case_index, carrier);
    while (clk_cycle < u_load.last_accept_cycle + gram_full_edges)
      @(posedge clk);
    check_register(STATUS_OFFSET, 32'(2) << (2 + 2 * buffer), 32'(3) << (2 + 2 * buffer));
    write_weights(case_index, buffer, 1);
    release_buffer(buffer);
    expect_result(case_index, 1);
    wait_packets(u_result.packets + 1);
  endtask

  // ==========================================================================
  // Run: turnaround
  // ==========================================================================

  task automatic run_turnaround();
    int     full_case;
    longint duration [17];
    int     largest;
    full_case = require_case(find_full_case(), "with 16 users");
    configure(2'd0);

    // A one-user job on buffer 0, then the measured job on buffer 1 at once
    for (int users = 1; users <= 16; users++) begin
      int first;
      write_weights(full_case, 1'b0, 1);
      write_weights(full_case, 1'b1, users);
      queue_frame(full_case, 2'd0, 1'b0);
      queue_frame(full_case, 2'd0, 1'b0);
      expect_result(full_case, 1);
      expect_result(full_case, users);
      wait_load_empty();
      wait_register(STATUS_OFFSET, 32'h3C, 32'h28, "both Gram buffers full");
      release_buffer(1'b1);
      release_buffer(1'b0);
      first = u_result.header_cycle.size();
      wait_packets(2 * users);
      duration[users] = u_result.header_cycle[first + 1] - u_result.header_cycle[first];
      $display("job of %0d users: %0d cycles between headers", users, duration[users]);
    end

    largest = -1000;
    for (int users = 1; users < 16; users++) begin
      int turnaround;
      turnaround = int'(duration[users + 1] - duration[users]) - (64 / lanes) * ((users > 1) ? users - 1 : 1) - 9;
      $display("step %0d: turnaround %0d cycles", users, turnaround);
      if (turnaround > largest)
        largest = turnaround;
    end
    $display("FIGURE turnaround_cycles %0d", largest);
    if (largest > 20)
      fail($sformatf("step turnaround %0d cycles, limit 20", largest));
    drain();

    // Frame end with nothing running
    check_frame_end(full_case, 2'd0);
    drain();
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic run_idle();
    int          idle_case;
    real         start;
    logic [360:0] outputs;
    logic [360:0] seen;
    idle_case = require_case(find_full_case(), "with 16 users");
    configure(2'd0);
    write_weights(idle_case, 1'b0);
    release_buffer(1'b0);
    queue_frame(idle_case, 2'd0, 1'b0);
    expect_result(idle_case);
    wait_packets(1);
    drain();

    // No weights are released from here on, so no job starts
    u_ahb.copy_possible = 1'b0;

    // Inputs held still for the window
    u_ahb.quiet = 1'b1;
    u_load.quiet = 1'b1;
    repeat (20) @(posedge clk);
    outputs = {ld_in_ready, ld_out_valid, ld_out_data, ld_out_carrier, ld_out_first, hreadyout, hresp, hrdata,
               res_valid, res_data, res_last};
    start = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(start));
    while ($realtime - start < 2050.0) begin
      @(posedge clk);
      seen = {ld_in_ready, ld_out_valid, ld_out_data, ld_out_carrier, ld_out_first, hreadyout, hresp, hrdata,
              res_valid, res_data, res_last};
      if (seen !== outputs) begin
        fail($sformatf("output changed while idle: %h, was %h", seen ^ outputs, outputs));
        outputs = seen;
      end
      if (res_valid !== 1'b0 || ld_out_valid !== 1'b0)
        fail("valid output while idle");
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    u_ahb.quiet = 1'b0;
    u_load.quiet = 1'b0;
    check_register(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, 2'd0, 1'b1));
    drain();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    localparam logic [1:0] OWN = 2'd1;
    int          long_case;
    int          short_case;
    int          other_case;
    logic [63:0] old_words [6];
    logic [63:0] new_words [6];
    int          sent;
    long_case  = require_case(find_full_case(), "with 16 users");
    short_case = require_case(find_small_case(), "with at most 8 users");
    other_case = require_case(find_small_case(1), "a second with at most 8 users");
    configure(OWN);

    // Known contents for the words that posted writes will change
    for (int i = 0; i < 6; i++)
      write_weight_word(64 + 20 + i, {$urandom, $urandom});
    wait_ahb_idle();

    // A job running and a frame in progress
    write_weights(long_case, 1'b0);
    release_buffer(1'b0);
    queue_foreign_frame(2'd0);
    queue_frame(long_case, OWN, 1'b0);
    expect_result(long_case);
    wait_load_empty();
    wait_register(STATUS_OFFSET, 32'h2, 32'h2, "job running");
    queue_frame(other_case, OWN, 1'b0, 0, 99);
    queue_foreign_frame(2'd3, 40);
    wait_load_empty();

    // Posted writes and a read in flight when the reset comes
    sent = u_ahb.popped;
    for (int i = 0; i < 6; i++) begin
      old_words[i] = weight_shadow[84 + i];
      new_words[i] = {$urandom, $urandom};
      void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * (84 + i)), new_words[i][31:0], 3'd2, EXPECT_EITHER));
      void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * (84 + i) + 4), new_words[i][63:32], 3'd2, EXPECT_EITHER));
      if (i == 1)
        void'(u_ahb.read_check(JOB_COUNT_OFFSET, 32'h1, 32'hFF, 3'd2, EXPECT_EITHER));
    end
    while (u_ahb.popped < sent + 6)
      @(posedge hclk);
    note("core reset in mid-traffic");
    @(negedge clk);
    rst_n = 1'b0;
    job_number  = 0;
    next_buffer = 1'b0;
    wait_ahb_idle();

    // While the reset is held
    repeat (10) @(posedge hclk);
    check_register(HOST_STATUS_OFFSET, 32'h0, 32'h1);
    void'(u_ahb.read_check(STATUS_OFFSET, 32'h0, 32'h0, 3'd2, EXPECT_ERROR));
    void'(u_ahb.read_check(12'(WEIGHTS_OFFSET + 8 * 84), 32'h0, 32'h0, 3'd2, EXPECT_ERROR));
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 85), 32'h0, 3'd2, EXPECT_ERROR));
    void'(u_ahb.write(READY_OFFSET, 32'h3, 3'd2, EXPECT_ERROR));
    check_register(CTRL_OFFSET, 32'h1);
    check_register(CARRIER_OFFSET, 32'(OWN));
    wait_ahb_idle();
    @(negedge clk);
    rst_n = 1'b1;

    // Core state after the reset
    wait_core_ready();
    check_register(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, OWN, 1'b0));
    check_register(READY_OFFSET, 32'h0);
    check_register(FRAME_ERRORS_OFFSET, 32'h0);
    check_register(JOB_COUNT_OFFSET, 32'h0);
    check_register(CTRL_OFFSET, 32'h1);
    check_register(CARRIER_OFFSET, 32'(OWN));

    // No posted write replayed: each word holds its old or its new value
    for (int i = 0; i < 6; i++) begin
      logic [31:0] low;
      logic [31:0] high;
      read_register(12'(WEIGHTS_OFFSET + 8 * (84 + i)), low);
      read_register(12'(WEIGHTS_OFFSET + 8 * (84 + i) + 4), high);
      if (low !== old_words[i][31:0] && low !== new_words[i][31:0])
        fail($sformatf("weight word %0d low half %h after the reset, neither %h nor %h", 84 + i, low,
                       old_words[i][31:0], new_words[i][31:0]));
      if (high !== old_words[i][63:32] && high !== new_words[i][63:32])
        fail($sformatf("weight word %0d high half %h after the reset, neither %h nor %h", 84 + i, high,
                       old_words[i][63:32], new_words[i][63:32]));
      weight_shadow[84 + i] = {high, low};
    end

    // The rest of the dropped frame are stray beats
    queue_frame(other_case, OWN, 1'b0, 100, 259, 1'b0);
    wait_load_empty();
    repeat (50) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, 32'd160 << 16);
    void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'h0));
    check_register(FRAME_ERRORS_OFFSET, 32'h0);

    // Jobs number from 0 again
    write_weights(short_case, 1'b0);
    release_buffer(1'b0);
    write_weights(other_case, 1'b1);
    release_buffer(1'b1);
    queue_frame(short_case, OWN, 1'b0);
    queue_foreign_frame(2'd2);
    queue_frame(other_case, OWN, 1'b0);
    expect_result(short_case);
    expect_result(other_case);
    wait_packets(u_result.packets + 2);
    drain();

    // Pulses of 1, 2, 3 and 5 cycles with posted writes and a read in flight
    write_weight_word(90, {$urandom, $urandom});
    wait_ahb_idle();
    for (int pulse = 0; pulse < 4; pulse++) begin
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [31:0] low;
      logic [31:0] high;
      int          count_before;
      int          cycles;
      cycles = (pulse < 3) ? pulse + 1 : PORT_RULE_CYCLES;
      count_before = job_number;
      old_value = weight_shadow[90];
      new_value = {$urandom, $urandom};
      void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 90), new_value[31:0], 3'd2, EXPECT_EITHER));
      void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 90 + 4), new_value[63:32], 3'd2, EXPECT_EITHER));
      void'(u_ahb.read_check(JOB_COUNT_OFFSET, 32'(count_before), 32'hFF, 3'd2, EXPECT_EITHER));
      sent = u_ahb.popped;
      while (u_ahb.popped < sent + 3)
        @(posedge hclk);
      core_reset(cycles);
      wait_ahb_idle();
      wait_core_ready();
      check_register(JOB_COUNT_OFFSET, 32'h0);
      check_register(READY_OFFSET, 32'h0);
      check_register(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, OWN, 1'b0));
      read_register(12'(WEIGHTS_OFFSET + 8 * 90), low);
      read_register(12'(WEIGHTS_OFFSET + 8 * 90 + 4), high);
      if ({high, low} !== old_value && {high, low} !== new_value && {high, low} !== {old_value[63:32], new_value[31:0]})
        fail($sformatf("weight word 90 reads %h after a %0d-cycle reset, neither %h nor %h", {high, low}, cycles,
                       old_value, new_value));
      weight_shadow[90] = {high, low};

      // A beat and a read in the first cycle after the pulse
      u_load.paused = 1'b1;
      queue_frame(short_case, OWN, 1'b0);
      wait_ahb_idle();
      core_reset(cycles, 1'b1, 1'b1);
      wait_ahb_idle();
      wait_core_ready();
      wait_load_empty();
      repeat (50) @(posedge clk);
      if (u_load.early_accepts > 0) begin
        // Taken before the reset reached the port: dropped with it, and the rest of the frame is stray
        note($sformatf("%0d beats taken before the reset reached the west port", u_load.early_accepts));
        if (cycles >= PORT_RULE_CYCLES)
          fail($sformatf("beat taken in the first cycles after a core reset of %0d cycles", cycles));
        check_register(FRAME_ERRORS_OFFSET, 32'(FRAME_BEATS - u_load.early_accepts) << 16);
        check_register(JOB_COUNT_OFFSET, 32'h0);
      end else begin
        write_weights(short_case, 1'b0);
        release_buffer(1'b0);
        expect_result(short_case);
        wait_packets_or_recover(u_result.packets + 1);
        check_register(JOB_COUNT_OFFSET, 32'(job_number));
      end
      drain();
    end
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  task automatic run_fabric_reset();
    localparam logic [1:0] OWN = 2'd1;
    localparam logic [1:0] NEW_OWN = 2'd3;
    int long_case;
    int first_case;
    int second_case;
    int access;
    long_case   = require_case(find_full_case(), "with 16 users");
    first_case  = require_case(find_small_case(), "with at most 8 users");
    second_case = require_case(find_small_case(1), "a second with at most 8 users");
    configure(OWN);

    // A job running, weights ready for the next, and a frame in progress
    write_weights(long_case, 1'b0);
    release_buffer(1'b0);
    write_weights(first_case, 1'b1);
    release_buffer(1'b1);
    queue_frame(long_case, OWN, 1'b0);
    expect_result(long_case);
    wait_load_empty();
    wait_register(STATUS_OFFSET, 32'h2, 32'h2, "job running");
    queue_frame(first_case, OWN, 1'b0, 0, 99);
    wait_load_empty();

    // A read in progress when the reset comes, and an access in the first cycle after it
    void'(u_ahb.read_check(JOB_COUNT_OFFSET, 32'h0, 32'h0, 3'd2, EXPECT_EITHER));
    while (u_ahb.popped < u_ahb.issued)
      @(posedge hclk);
    note("fabric reset in mid-traffic");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    access = u_ahb.read_check(CARRIER_OFFSET, 32'h0);
    void'(u_ahb.write(CARRIER_OFFSET, 32'h2));
    #(hclk_period_ns / 2.0);
    hresetn = 1'b1;
    wait_ahb_idle();
    if (u_ahb.waits[access] == 0)
      fail("access in the first cycle after the fabric reset was not held with wait states");
    check_register(CARRIER_OFFSET, 32'h2);
    check_register(CTRL_OFFSET, 32'h0);
    check_register(HOST_STATUS_OFFSET, 32'h1, 32'h1);

    // READY is cleared at once, and a READY write made while the job still runs is kept
    check_register(READY_OFFSET, 32'h0);
    write_weights(first_case, 1'b0);
    release_buffer(1'b0);
    check_register(STATUS_OFFSET, 32'h2, 32'h2);

    // A beat of the frame in progress taken with ENABLE low is consumed, even when it is still in
    // the input register behind a stalled east beat as the frame is dropped. It is not a stray beat.
    wait_register(STATUS_OFFSET, 32'h3, 32'h2, "ENABLE low in the core, job running");
    u_east.hold = 1'b1;
    queue_foreign_frame(2'd2, 1);
    queue_frame(first_case, OWN, 1'b0, 100, 100, 1'b0);
    queue_frame(first_case, OWN, 1'b1, 101, 101, 1'b0);
    begin
      longint start;
      start = clk_cycle;
      while (u_load.pending() > 1) begin
        if (clk_cycle - start > 1000)
          abort_run("frame beat not taken behind the stalled east beat");
        @(posedge clk);
      end
    end
    check_register(STATUS_OFFSET, 32'h2, 32'h2);

    // The running job finishes and sends its packet; then the buffers are emptied
    wait_packets(1);
    next_buffer = 1'b0;
    wait_register(STATUS_OFFSET, 32'hFFFF_FFFF, status_word(0, 0, 0, 0, 0, OWN, 1'b0), "buffers emptied");
    check_register(READY_OFFSET, 32'h1);
    check_register(JOB_COUNT_OFFSET, 32'h1);
    check_register(FRAME_ERRORS_OFFSET, 32'h0);
    if (u_load.pending() != 1)
      fail($sformatf("%0d beats taken behind the stalled east beat, expected 2", 3 - u_load.pending()));
    u_east.hold = 1'b0;
    wait_load_empty();
    repeat (20) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, 32'h0);

    // With ENABLE low every beat is forwarded, own carrier too, through the skid register
    u_east.ready_percent = 50;
    queue_frame(first_case, OWN, 1'b1, 100, 259, 1'b0);
    queue_frame(first_case, OWN, 1'b1);
    wait_load_empty();
    u_east.ready_percent = 100;
    repeat (20) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, 32'h0);

    // Enabled again as another carrier: job numbers go on, buffers start at 0
    void'(u_ahb.write(CARRIER_OFFSET, 32'(NEW_OWN)));
    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
    core_carrier = NEW_OWN;
    wait_register(STATUS_OFFSET, 32'h301, {22'h0, NEW_OWN, 8'h01}, "enabled again");
    write_weights(second_case, 1'b1);
    release_buffer(1'b1);
    queue_frame(first_case, NEW_OWN, 1'b0);
    queue_frame(second_case, OWN, 1'b1);
    queue_frame(second_case, NEW_OWN, 1'b0);
    expect_result(first_case);
    expect_result(second_case);
    wait_packets(3);
    check_register(JOB_COUNT_OFFSET, 32'h3);

    // ENABLE cleared while a job runs: it finishes, and the next waits for ENABLE
    write_weights(long_case, 1'b0);
    release_buffer(1'b0);
    write_weights(first_case, 1'b1);
    release_buffer(1'b1);
    queue_frame(long_case, NEW_OWN, 1'b0);
    queue_frame(first_case, NEW_OWN, 1'b0);
    expect_result(long_case);
    wait_load_empty();
    wait_register(STATUS_OFFSET, 32'h2, 32'h2, "job running");
    void'(u_ahb.write(CTRL_OFFSET, 32'h0));
    check_register(STATUS_OFFSET, 32'h2, 32'h2);
    wait_packets(4);
    wait_load_empty();
    repeat (300) @(posedge clk);
    check_register(STATUS_OFFSET, status_word(0, 0, 0, 2, 0, NEW_OWN, 1'b1));
    check_register(READY_OFFSET, 32'h2);
    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
    expect_result(first_case);
    wait_packets(5);
    drain();
  endtask

  // ==========================================================================
  // Run: stream_errors
  // ==========================================================================

  task automatic run_stream_errors();
    localparam logic [1:0] OWN = 2'd2;
    localparam int WRAP_JOBS = 250;
    int job_case [10];
    for (int k = 0; k < 10; k++)
      job_case[k] = require_case(find_small_case(k % 4), "with at most 8 users");
    job_case[3] = require_case(find_full_case(2), "with 16 users");
    configure(OWN);
    for (int k = 0; k < 8; k++)
      plan_weights(job_case[k]);
    fork
      feed_weights();
    join_none

    // Job 0 whole, job 1 cut short by the first beat of job 2, with gaps in the stream
    u_load.gap_percent = 20;
    u_east.ready_percent = 70;
    queue_foreign_frame(2'd0);
    queue_frame(job_case[0], OWN, 1'b0);
    queue_frame(job_case[1], OWN, 1'b0, 0, 99);
    queue_frame(job_case[2], OWN, 1'b0);
    expect_result(job_case[0]);
    expect_frame_error();
    expect_result(job_case[2]);

    // Stray beats after a committed frame
    queue_stray_beats(OWN, 5, 1'b0);
    queue_foreign_frame(2'd3);

    // Job 3 with other carriers' beats inside it, every fifth to thirtieth beat
    begin
      int beat;
      beat = 0;
      while (beat < FRAME_BEATS) begin
        int run;
        run = $urandom_range(5, 30);
        if (beat + run > FRAME_BEATS)
          run = FRAME_BEATS - beat;
        queue_frame(job_case[3], OWN, 1'b0, beat, beat + run - 1, beat == 0);
        queue_beat(random_beat(), 2'(OWN + 1 + beat % 3), beat % 2 == 0, 1'b1);
        beat += run;
      end
    end
    expect_result(job_case[3]);

    // Job 4 one beat short, then job 5
    queue_frame(job_case[4], OWN, 1'b0, 0, 258);
    queue_frame(job_case[5], OWN, 1'b0);
    queue_stray_beats(OWN, 3, 1'b0);
    expect_frame_error();
    expect_result(job_case[5]);
    wait_packets(6);
    wait_load_empty();
    repeat (20) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, (32'd8 << 16) | 32'd2);
    void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'h5A5A_5A5A));
    check_register(FRAME_ERRORS_OFFSET, 32'h0);

    // Job 6 begun while enabled, continued and cut short while disabled
    note("frame begun while enabled and cut short while disabled");
    queue_frame(job_case[6], OWN, 1'b0, 0, 99);
    wait_load_empty();
    void'(u_ahb.write(CTRL_OFFSET, 32'h0));
    wait_register(STATUS_OFFSET, 32'h1, 32'h0, "disabled");
    queue_frame(job_case[6], OWN, 1'b0, 100, 149, 1'b0);
    queue_frame(job_case[7], OWN, 1'b1);
    queue_stray_beats(OWN, 4, 1'b1);
    wait_load_empty();
    u_load.gap_percent = 0;
    u_east.ready_percent = 100;
    repeat (20) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, 32'h1);
    check_register(JOB_COUNT_OFFSET, 32'h6);
    void'(u_ahb.write(CTRL_OFFSET, 32'h1));
    expect_frame_error();
    wait_packets(7);

    // Job 7 pairs with its own weights
    note("enabled again");
    queue_frame(job_case[7], OWN, 1'b0);
    expect_result(job_case[7]);
    wait_packets(8);
    check_register(FRAME_ERRORS_OFFSET, 32'h1);

    // Job numbers wrap at 256: one-beat frames, each cut short by the next
    note("job numbers past 256");
    for (int k = 8; k < 8 + WRAP_JOBS; k++) begin
      plan_weights(-1);
      queue_beat(random_beat(), OWN, 1'b1, 1'b0);
      expect_frame_error();
    end
    plan_weights(job_case[8]);
    queue_frame(job_case[8], OWN, 1'b0);
    expect_result(job_case[8]);
    fork
      feed_weights();
    join_none
    wait_packets(9 + WRAP_JOBS, 400000);
    check_register(JOB_COUNT_OFFSET, 32'((9 + WRAP_JOBS) % 256));
    check_register(FRAME_ERRORS_OFFSET, 32'(1 + WRAP_JOBS));
    drain();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    localparam logic [1:0] OWN = 2'd3;
    localparam int JOBS = 6;
    int job_case [JOBS];
    for (int k = 0; k < JOBS; k++)
      job_case[k] = require_case(find_small_case(k), "with at most 8 users");
    configure(OWN);
    for (int k = 0; k < JOBS; k++)
      plan_weights(job_case[k]);
    fork
      feed_weights();
    join_none

    // Results held back: both result buffers wait, both Gram buffers fill, the stream stops
    u_result.hold = 1'b1;
    u_east.ready_percent = 60;
    for (int k = 0; k < JOBS; k++) begin
      expect_result(job_case[k]);
      for (int carrier = 0; carrier < 4; carrier++)
        if (carrier == OWN)
          queue_frame(job_case[k], OWN, 1'b0);
        else
          queue_foreign_frame(2'(carrier));
    end
    begin
      longint start;
      start = clk_cycle;
      while (clk_cycle - u_load.last_accept_cycle < 600) begin
        if (clk_cycle - start > 40000)
          abort_run("load stream never stalled with the results held");
        @(posedge clk);
      end
    end
    check_register(STATUS_OFFSET, status_word(1, 0, 2, 2, 3, OWN, 1'b0));
    if (u_result.packets != 0)
      fail("packets sent while res_ready was low");

    // East stalled for a long stretch while results drain slowly
    u_east.hold = 1'b1;
    u_result.hold = 1'b0;
    u_result.ready_percent = 30;
    repeat (1500) @(posedge clk);
    u_east.hold = 1'b0;
    u_east.ready_percent = 50;
    u_result.ready_percent = 50;
    wait_packets(JOBS);
    drain();
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  task automatic run_review();
    localparam logic [1:0] OWN = 2'd2;
    int lane0_case;
    int after_case;
    int early_case;
    int idle_case;
    int last_case;
    lane0_case = require_case(find_lane0_case(), "where lane 0 wins the first eight steps");
    after_case = (lane0_case + 1) % case_count;
    early_case = require_case(find_early_stop_case(), "that stops early");
    idle_case  = require_case(find_full_case(), "with 16 users");
    last_case  = require_case(find_full_case(1), "a second with 16 users");

    // First job right after reset, as carrier 2
    configure(OWN);
    write_weights(lane0_case, 1'b0);
    release_buffer(1'b0);
    for (int carrier = 0; carrier < 4; carrier++)
      if (carrier == OWN)
        queue_frame(lane0_case, OWN, 1'b0);
      else
        queue_foreign_frame(2'(carrier));
    expect_result(lane0_case);

    // Weights and parameters of the other buffer written while the job runs
    wait_register(STATUS_OFFSET, 32'h2, 32'h2, "first job running");
    write_weights(after_case, 1'b1);
    release_buffer(1'b1);
    wait_ahb_idle();
    check_register(STATUS_OFFSET, 32'h2, 32'h2);
    queue_frame(after_case, OWN, 1'b0);
    expect_result(after_case);

    // An early stop, then a frame loaded while nothing runs
    plan_weights(early_case);
    feeder_done = job_number;
    feed_weights();
    queue_frame(early_case, OWN, 1'b0);
    expect_result(early_case);
    wait_packets(3);
    repeat (300) @(posedge clk);
    queue_foreign_frame(2'd0);
    queue_frame(idle_case, OWN, 1'b0);
    wait_load_empty();
    repeat (300) @(posedge clk);
    check_register(STATUS_OFFSET, status_word(1, 0, 0, 2, 0, OWN, 1'b1));
    write_weights(idle_case, 1'b1);
    release_buffer(1'b1);
    expect_result(idle_case);
    wait_packets(4);

    // Eight posted writes into an empty FIFO, each without a wait state
    wait_ahb_idle();
    wait_register(HOST_STATUS_OFFSET, 32'h2, 32'h2, "write FIFO empty");
    if (u_ahb.fifo_bound != 0)
      fail("FIFO not known empty before the posted writes");
    write_weights(last_case, 1'b0);
    release_buffer(1'b0);
    queue_frame(last_case, OWN, 1'b0);
    expect_result(last_case);
    wait_packets(5);

    // The lane-0 case again, its frame loaded while the lanes read for the first steps of another job
    plan_weights(idle_case);
    plan_weights(lane0_case);
    feeder_done = job_number;
    feed_weights();
    queue_frame(idle_case, OWN, 1'b0);
    queue_frame(lane0_case, OWN, 1'b0);
    expect_result(idle_case);
    expect_result(lane0_case);
    wait_packets(7);
    drain();
  endtask

  // ==========================================================================
  // Run: limits
  // ==========================================================================

  task automatic run_limits();
    configure(2'd0);
    for (int c = 0; c < case_count; c++)
      plan_weights(c);
    fork
      feed_weights();
    join_none
    for (int c = 0; c < case_count; c++) begin
      queue_frame(c, 2'd0, 1'b0);
      expect_result(c);
    end
    wait_packets(case_count, 400000);
    drain();
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  // Data on the byte lanes of a transfer
  function automatic logic [31:0] on_lanes(input logic [11:0] address, input logic [31:0] value);
    on_lanes = value << (8 * address[1:0]);
  endfunction

  // Reads of every size and lane of one register
  function automatic void check_every_size(input logic [11:0] address, input logic [31:0] expected);
    for (int b = 0; b < 4; b++)
      void'(u_ahb.read_check(12'(address + b), expected, 32'hFFFF_FFFF, 3'd0));
    for (int h = 0; h < 4; h += 2)
      void'(u_ahb.read_check(12'(address + h), expected, 32'hFFFF_FFFF, 3'd1));
    void'(u_ahb.read_check(address, expected, 32'hFFFF_FFFF, 3'd2));
  endfunction

  // Sizes above a word, misaligned transfers, and the same as reads
  function automatic void check_bad_transfers(input logic [11:0] address);
    for (int size = 3; size < 8; size++) begin
      void'(u_ahb.write(address, $urandom, 3'(size), EXPECT_ERROR));
      void'(u_ahb.read_check(address, 32'h0, 32'h0, 3'(size), EXPECT_ERROR));
    end
    void'(u_ahb.write(12'(address + 1), $urandom, 3'd1, EXPECT_ERROR));
    void'(u_ahb.write(12'(address + 3), $urandom, 3'd1, EXPECT_ERROR));
    void'(u_ahb.write(12'(address + 2), $urandom, 3'd2, EXPECT_ERROR));
    void'(u_ahb.read_check(12'(address + 1), 32'h0, 32'h0, 3'd1, EXPECT_ERROR));
    void'(u_ahb.read_check(12'(address + 1), 32'h0, 32'h0, 3'd2, EXPECT_ERROR));
    void'(u_ahb.read_check(12'(address + 3), 32'h0, 32'h0, 3'd2, EXPECT_ERROR));
  endfunction

  function automatic void write_every_size_error(input logic [11:0] address);
    for (int b = 0; b < 4; b++)
      void'(u_ahb.write(12'(address + b), $urandom, 3'd0, EXPECT_ERROR));
    void'(u_ahb.write(address, $urandom, 3'd1, EXPECT_ERROR));
    void'(u_ahb.write(12'(address + 2), $urandom, 3'd1, EXPECT_ERROR));
    void'(u_ahb.write(address, $urandom, 3'd2, EXPECT_ERROR));
  endfunction

  function automatic ahb_command special(input logic select, input logic [1:0] trans, input logic [2:0] burst,
                                         input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input logic [31:0] mask, input logic [1:0] expected);
    ahb_command command;
    command = u_ahb.transfer(write, address, 3'd2, data, mask, expected);
    command.select = select;
    command.trans  = trans;
    command.burst  = burst;
    special = command;
  endfunction

  task automatic run_ahb();
    logic [63:0] value;
    logic [11:0] unmapped [8];

    // No frame is loaded in this run, so no job starts
    u_ahb.copy_possible = 1'b0;

    // Values after reset
    check_register(CTRL_OFFSET, 32'h0);
    check_register(CARRIER_OFFSET, 32'h0);
    check_register(HOST_STATUS_OFFSET, 32'h3);
    check_register(STATUS_OFFSET, 32'h0);
    check_register(READY_OFFSET, 32'h0);
    check_register(FRAME_ERRORS_OFFSET, 32'h0);
    check_register(JOB_COUNT_OFFSET, 32'h0);

    // CARRIER while ENABLE is 0
    void'(u_ahb.write(CARRIER_OFFSET, 32'hFFFF_FFFF));
    check_every_size(CARRIER_OFFSET, 32'h3);
    void'(u_ahb.write(CARRIER_OFFSET, 32'h0000_0002, 3'd0));
    check_register(CARRIER_OFFSET, 32'h2);
    void'(u_ahb.write(CARRIER_OFFSET + 12'd1, 32'hFFFF_FF00, 3'd0));
    void'(u_ahb.write(CARRIER_OFFSET + 12'd2, 32'hFFFF_0000, 3'd1));
    check_register(CARRIER_OFFSET, 32'h2);
    void'(u_ahb.write(CARRIER_OFFSET, 32'hFFFF_0001, 3'd1));
    check_every_size(CARRIER_OFFSET, 32'h1);

    // CTRL
    void'(u_ahb.write(CTRL_OFFSET, 32'hFFFF_FFFF));
    check_every_size(CTRL_OFFSET, 32'h1);
    void'(u_ahb.write(CTRL_OFFSET, 32'hFFFF_FF00, 3'd0));
    check_register(CTRL_OFFSET, 32'h0);
    void'(u_ahb.write(CTRL_OFFSET + 12'd1, 32'h0000_0100, 3'd0));
    void'(u_ahb.write(CTRL_OFFSET + 12'd3, 32'hFF00_0000, 3'd0));
    void'(u_ahb.write(CTRL_OFFSET + 12'd2, 32'hFFFF_0000, 3'd1));
    check_register(CTRL_OFFSET, 32'h0);
    void'(u_ahb.write(CTRL_OFFSET, 32'h0000_0001, 3'd1));
    check_every_size(CTRL_OFFSET, 32'h1);
    core_carrier = 2'd1;

    // CARRIER written while ENABLE is 1
    void'(u_ahb.write(CARRIER_OFFSET, 32'h2, 3'd2, EXPECT_ERROR));
    void'(u_ahb.write(CARRIER_OFFSET, 32'h3, 3'd0, EXPECT_ERROR));
    void'(u_ahb.write(CARRIER_OFFSET + 12'd2, 32'h0, 3'd1, EXPECT_ERROR));
    check_register(CARRIER_OFFSET, 32'h1);

    // Read-only registers
    wait_register(STATUS_OFFSET, 32'hFFFF_FFFF, status_word(1, 0, 0, 0, 0, 2'd1, 1'b0), "configuration copy");
    check_every_size(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, 2'd1, 1'b0));
    write_every_size_error(STATUS_OFFSET);
    check_every_size(JOB_COUNT_OFFSET, 32'h0);
    write_every_size_error(JOB_COUNT_OFFSET);
    wait_register(HOST_STATUS_OFFSET, 32'hFFFF_FFFF, 32'h3, "write FIFO empty");
    check_every_size(HOST_STATUS_OFFSET, 32'h3);
    write_every_size_error(HOST_STATUS_OFFSET);
    check_register(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, 2'd1, 1'b0));
    check_register(JOB_COUNT_OFFSET, 32'h0);
    check_register(HOST_STATUS_OFFSET, 32'h1, 32'h1);

    // READY: a write sets the flags named by its ones
    void'(u_ahb.write(READY_OFFSET + 12'd1, 32'hFFFF_FF00, 3'd0));
    void'(u_ahb.write(READY_OFFSET + 12'd2, 32'hFFFF_0000, 3'd1));
    check_every_size(READY_OFFSET, 32'h0);
    void'(u_ahb.write(READY_OFFSET, 32'h0000_0001, 3'd0));
    check_every_size(READY_OFFSET, 32'h1);
    void'(u_ahb.write(READY_OFFSET, 32'h0000_0000, 3'd2));
    void'(u_ahb.write(READY_OFFSET, 32'h0000_0001, 3'd2));
    check_register(READY_OFFSET, 32'h1);
    void'(u_ahb.write(READY_OFFSET, 32'h0000_0002, 3'd1));
    check_every_size(READY_OFFSET, 32'h3);

    // FRAME_ERRORS: stray beats counted, any write clears both counts
    wait_ahb_idle();
    queue_stray_beats(2'd1, 5, 1'b0);
    wait_load_empty();
    repeat (20) @(posedge clk);
    check_every_size(FRAME_ERRORS_OFFSET, 32'd5 << 16);
    void'(u_ahb.write(FRAME_ERRORS_OFFSET + 12'd3, 32'h0000_0000, 3'd0));
    check_register(FRAME_ERRORS_OFFSET, 32'h0);
    wait_ahb_idle();
    queue_stray_beats(2'd1, 2, 1'b0);
    wait_load_empty();
    repeat (20) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, 32'd2 << 16);
    void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'h0000_0000, 3'd1));
    check_register(FRAME_ERRORS_OFFSET, 32'h0);
    wait_ahb_idle();
    queue_stray_beats(2'd1, 1, 1'b0);
    queue_stray_beats(2'd0, 1, 1'b1);
    wait_load_empty();
    repeat (20) @(posedge clk);
    check_register(FRAME_ERRORS_OFFSET, 32'd1 << 16);
    void'(u_ahb.write(FRAME_ERRORS_OFFSET, 32'hFFFF_FFFF, 3'd2));
    check_register(FRAME_ERRORS_OFFSET, 32'h0);

    // Weight memory: every word written as two words and read back
    for (int a = 0; a < 128; a++)
      write_weight_word(a, {$urandom, $urandom});
    for (int a = 0; a < 128; a++) begin
      check_register(12'(WEIGHTS_OFFSET + 8 * a), weight_shadow[a][31:0]);
      check_register(12'(WEIGHTS_OFFSET + 8 * a + 4), weight_shadow[a][63:32]);
    end

    // Back-to-back reads of words that differ
    for (int a = 0; a < 128; a += 8) begin
      int half;
      half = (a / 8) % 2;
      void'(u_ahb.read_check(12'(WEIGHTS_OFFSET + 8 * a + 4 * half), weight_shadow[a][32 * half +: 32]));
      void'(u_ahb.read_check(READY_OFFSET, 32'h3));
      void'(u_ahb.read_check(JOB_COUNT_OFFSET, 32'h0));
      void'(u_ahb.read_check(STATUS_OFFSET, status_word(1, 0, 0, 0, 0, 2'd1, 1'b0)));
    end
    wait_ahb_idle();

    // Byte and halfword writes merge into their word
    for (int a = 0; a < 128; a += 9) begin
      for (int b = 0; b < 8; b++) begin
        logic [7:0]  byte_value;
        logic [11:0] address;
        byte_value = 8'($urandom);
        address = 12'(WEIGHTS_OFFSET + 8 * a + b);
        void'(u_ahb.write(address, on_lanes(address, 32'(byte_value)), 3'd0));
        weight_shadow[a][8 * b +: 8] = byte_value;
        void'(u_ahb.read_check(address, on_lanes(address, 32'(byte_value)), 32'hFFFF_FFFF, 3'd0));
      end
      for (int h = 0; h < 8; h += 2) begin
        logic [11:0] address;
        address = 12'(WEIGHTS_OFFSET + 8 * a + h);
        void'(u_ahb.read_check(address, on_lanes(address, 32'(weight_shadow[a][8 * h +: 16])), 32'hFFFF_FFFF,
                               3'd1));
      end
      for (int h = 0; h < 8; h += 2) begin
        logic [15:0] half_value;
        logic [11:0] address;
        half_value = 16'($urandom);
        address = 12'(WEIGHTS_OFFSET + 8 * (a + 1) + h);
        void'(u_ahb.write(address, on_lanes(address, 32'(half_value)), 3'd1));
        weight_shadow[a + 1][8 * h +: 16] = half_value;
      end
      for (int b = 0; b < 8; b++) begin
        logic [11:0] address;
        address = 12'(WEIGHTS_OFFSET + 8 * (a + 1) + b);
        void'(u_ahb.read_check(address, on_lanes(address, 32'(weight_shadow[a + 1][8 * b +: 8])), 32'hFFFF_FFFF,
                               3'd0));
      end
      check_register(12'(WEIGHTS_OFFSET + 8 * (a + 1)), weight_shadow[a + 1][31:0]);
      check_register(12'(WEIGHTS_OFFSET + 8 * (a + 1) + 4), weight_shadow[a + 1][63:32]);
    end

    // Two posted writes to one word: the later wins in its own bytes
    value = {$urandom, $urandom};
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 5), value[31:0]));
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 5 + 1), 32'h0000_A500, 3'd0));
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 5 + 6), 32'h5AC3_0000, 3'd1));
    value[15:8] = 8'hA5;
    void'(u_ahb.write(12'(WEIGHTS_OFFSET + 8 * 5 + 4), value[63:32]));
    weight_shadow[5] = value;
    check_register(12'(WEIGHTS_OFFSET + 8 * 5), value[31:0]);
    check_register(12'(WEIGHTS_OFFSET + 8 * 5 + 4), value[63:32]);

    // Bad sizes and alignment on every register and on the weights
    wait_ahb_idle();
    queue_stray_beats(2'd1, 1, 1'b0);
    wait_load_empty();
    repeat (20) @(posedge clk);
    for (int r = 0; r < 7; r++)
      check_bad_transfers(12'(4 * r));
    check_bad_transfers(WEIGHTS_OFFSET);
    check_bad_transfers(12'hBF8);
    check_register(CTRL_OFFSET, 32'h1);
    check_register(CARRIER_OFFSET, 32'h1);
    check_register(READY_OFFSET, 32'h3);
    check_register(FRAME_ERRORS_OFFSET, 32'd1 << 16);
    check_register(12'(WEIGHTS_OFFSET), weight_shadow[0][31:0]);
    check_register(12'(WEIGHTS_OFFSET + 4), weight_shadow[0][63:32]);
    check_register(12'hBF8, weight_shadow[127][31:0]);
    check_register(12'hBFC, weight_shadow[127][63:32]);

    // Unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h100, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      void'(u_ahb.write(unmapped[i], $urandom, 3'd2, EXPECT_ERROR));
      void'(u_ahb.read_check(unmapped[i], 32'h0, 32'h0, 3'd2, EXPECT_ERROR));
      void'(u_ahb.write(12'(unmapped[i] + 1), $urandom, 3'd0, EXPECT_ERROR));
      void'(u_ahb.read_check(12'(unmapped[i] + 2), 32'h0, 32'h0, 3'd1, EXPECT_ERROR));
    end

    // IDLE, BUSY and unselected transfers change nothing
    void'(u_ahb.push(special(1'b1, TRANS_IDLE, 3'd0, 1'b1, CTRL_OFFSET, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_IDLE, 3'd0, 1'b1, 12'h01C, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b0, TRANS_NONSEQ, 3'd0, 1'b1, CTRL_OFFSET, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b0, TRANS_NONSEQ, 3'd0, 1'b1, 12'h01C, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_NONSEQ, 3'd1, 1'b0, CARRIER_OFFSET, 32'h1, 32'hFFFF_FFFF, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_BUSY, 3'd1, 1'b1, 12'h008, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_BUSY, 3'd1, 1'b1, 12'h008, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_SEQ, 3'd1, 1'b0, HOST_STATUS_OFFSET, 32'h1, 32'h1, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_BUSY, 3'd1, 1'b1, 12'h00C, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_SEQ, 3'd1, 1'b0, STATUS_OFFSET, status_word(1, 0, 0, 0, 0, 2'd1, 1'b0),
                             32'hFFFF_FFFF, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_SEQ, 3'd1, 1'b1, READY_OFFSET, 32'h0, 32'h0, EXPECT_OKAY)));
    void'(u_ahb.push(special(1'b1, TRANS_IDLE, 3'd0, 1'b0, READY_OFFSET, 32'h0, 32'h0, EXPECT_OKAY)));
    check_register(CTRL_OFFSET, 32'h1);
    check_register(READY_OFFSET, 32'h3);
    wait_ahb_idle();

    // Transfers that wait behind another slave's wait states
    other_wait_limit = 3;
    for (int i = 0; i < 24; i++) begin
      void'(u_ahb.push(special(1'b0, TRANS_NONSEQ, 3'd0, 1'(i), 12'(4 * i), $urandom, 32'h0, EXPECT_OKAY)));
      case (i % 4)
        0: write_weight_word(40 + i, {$urandom, $urandom});
        1: check_register(12'(WEIGHTS_OFFSET + 8 * (39 + i) + 4), weight_shadow[39 + i][63:32]);
        2: check_register(CTRL_OFFSET, 32'h1);
        default: void'(u_ahb.write(READY_OFFSET, 32'h0));
      endcase
    end
    wait_ahb_idle();
    other_wait_limit = 0;

    // A master that cancels its next transfer in the first ERROR cycle
    u_ahb.cancel_on_error = 1'b1;
    for (int i = 0; i < 8; i++) begin
      void'(u_ahb.write(unmapped[i], $urandom, 3'd2, EXPECT_ERROR));
      case (i % 4)
        0: write_weight_word(100 + i, {$urandom, $urandom});
        1: check_register(12'(WEIGHTS_OFFSET + 8 * (99 + i)), weight_shadow[99 + i][31:0]);
        2: check_register(CARRIER_OFFSET, 32'h1);
        default: check_register(READY_OFFSET, 32'h3);
      endcase
    end
    wait_ahb_idle();
    u_ahb.cancel_on_error = 1'b0;
    if (u_ahb.cancelled == 0)
      fail("no transfer was cancelled after an ERROR response");
    drain();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_directory));
    void'($value$plusargs("lanes=%d", lanes));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s, %0d lanes, clk period %0.3f ns, seed %0d", test_name, lanes, clk_period_ns, seed);
    load_cases();
    initial_reset();
    case (test_name)
      "workload":      run_workload();
      "turnaround":    run_turnaround();
      "idle":          run_idle();
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      "stream_errors": run_stream_errors();
      "backpressure":  run_backpressure();
      "review":        run_review();
      "limits":        run_limits();
      "ahb":           run_ahb();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    end_run();
  end

endmodule
