// ============================================================================
// hornpipe_mus.v - Hornpipe-MUS user scheduler macro top
// ============================================================================

module hornpipe_mus #(
  parameter LANES = 4
) (
  // clocks, resets and scan (south)
  input          clk,
  input          hclk,
  input          rst_n,
  input          hresetn,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  // load stream in (west)
  input          ld_in_valid,
  output         ld_in_ready,
  input  [255:0] ld_in_data,
  input  [1:0]   ld_in_carrier,
  input          ld_in_first,

  // load stream out (east)
  output         ld_out_valid,
  input          ld_out_ready,
  output [255:0] ld_out_data,
  output [1:0]   ld_out_carrier,
  output         ld_out_first,

  // AHB-Lite slave (north)
  input          hsel,
  input  [11:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [2:0]   hburst,
  input  [3:0]   hprot,
  input  [31:0]  hwdata,
  input          hready,
  output         hreadyout,
  output         hresp,
  output [31:0]  hrdata,

  // results (south)
  output         res_valid,
  input          res_ready,
  output [63:0]  res_data,
  output         res_last
);

  // Core reset and configuration
  wire          core_reset;
  wire          config_valid;
  wire          enable;
  wire [1:0]    carrier;

  // Gram buffers
  wire [3:0]    gram_state;
  wire [1:0]    gram_release;
  wire          gram_flush;
  wire [15:0]   discarded_count;
  wire [15:0]   stray_count;
  wire          counters_clear;

  // Gram bank ports
  wire [7:0]    bank_wr_valid;
  wire [63:0]   bank_wr_address;
  wire [1023:0] bank_wr_data;
  wire [7:0]    bank_wr_ready;
  wire [7:0]    bank_rd_valid;
  wire [63:0]   bank_rd_address;
  wire [1023:0] bank_rd_data;

  // Job interface
  wire          weight_valid;
  wire [3:0]    weight_group;
  wire [63:0]   weight_word;
  wire          job_start;
  wire          job_buffer;
  wire [15:0]   job_reg;
  wire [31:0]   job_threshold;
  wire [4:0]    job_max_users;
  wire          job_busy;
  wire          job_done;
  wire [4:0]    done_users;
  wire [1:0]    done_stop;
  wire [95:0]   done_indices;
  wire          factor_wr_valid;
  wire [6:0]    factor_wr_offset;
  wire [31:0]   factor_wr_data;

  // Scan chains are stitched after placement.
  assign scan_out = 8'b0;

  // Sequencer
  sequencer u_sequencer (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_enable      (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last),
    .core_reset       (core_reset),
    .config_valid     (config_valid),
    .enable           (enable),
    .carrier          (carrier),
    .gram_state       (gram_state),
    .gram_release     (gram_release),
    .gram_flush       (gram_flush),
    .discarded_count  (discarded_count),
    .stray_count      (stray_count),
    .counters_clear   (counters_clear),
    .weight_valid     (weight_valid),
    .weight_group     (weight_group),
    .weight_word      (weight_word),
    .job_start        (job_start),
    .job_buffer       (job_buffer),
    .job_reg          (job_reg),
    .job_threshold    (job_threshold),
    .job_max_users    (job_max_users),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .done_users       (done_users),
    .done_stop        (done_stop),
    .done_indices     (done_indices),
    .factor_wr_valid  (factor_wr_valid),
    .factor_wr_offset (factor_wr_offset),
    .factor_wr_data   (factor_wr_data)
  );

  // Load port
  load_port u_load_port (
    .clk              (clk),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .ld_in_valid      (ld_in_valid),
    .ld_in_ready      (ld_in_ready),
    .ld_in_data       (ld_in_data),
    .ld_in_carrier    (ld_in_carrier),
    .ld_in_first      (ld_in_first),
    .ld_out_valid     (ld_out_valid),
    .ld_out_ready     (ld_out_ready),
    .ld_out_data      (ld_out_data),
    .ld_out_carrier   (ld_out_carrier),
    .ld_out_first     (ld_out_first),
    .config_valid     (config_valid),
    .enable           (enable),
    .carrier          (carrier),
    .bank_wr_valid    (bank_wr_valid),
    .bank_wr_address  (bank_wr_address),
    .bank_wr_data     (bank_wr_data),
    .bank_wr_ready    (bank_wr_ready),
    .gram_state       (gram_state),
    .gram_release     (gram_release),
    .gram_flush       (gram_flush),
    .discarded_count  (discarded_count),
    .stray_count      (stray_count),
    .counters_clear   (counters_clear)
  );

  // Gram banks
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      gram_bank u_gram_bank (
        .clk        (clk),
        .rst        (core_reset),
        .test_enable (scan_en),
        .wr_valid   (bank_wr_valid[bank]),
        .wr_address (bank_wr_address[8*bank +: 8]),
        .wr_data    (bank_wr_data[128*bank +: 128]),
        .wr_ready   (bank_wr_ready[bank]),
        .rd_valid   (bank_rd_valid[bank]),
        .rd_address (bank_rd_address[8*bank +: 8]),
        .rd_data    (bank_rd_data[128*bank +: 128])
      );
    end
  endgenerate

  // Lanes, gain, argmax and factor unit
  compute_core #(
    .LANES (LANES)
  ) u_compute_core (
    .clk              (clk),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .weight_valid     (weight_valid),
    .weight_group     (weight_group),
    .weight_word      (weight_word),
    .job_start        (job_start),
    .job_buffer       (job_buffer),
    .job_reg          (job_reg),
    .job_threshold    (job_threshold),
    .job_max_users    (job_max_users),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .done_users       (done_users),
    .done_stop        (done_stop),
    .done_indices     (done_indices),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_address  (bank_rd_address),
    .bank_rd_data     (bank_rd_data),
    .factor_wr_valid  (factor_wr_valid),
    .factor_wr_offset (factor_wr_offset),
    .factor_wr_data   (factor_wr_data)
  );

endmodule
