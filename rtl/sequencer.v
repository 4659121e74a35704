// ============================================================================
// sequencer.v - resets, host interface, job control and results
// ============================================================================

module sequencer (
  input           clk,
  input           hclk,
  input           rst_n,
  input           hresetn,
  input           test_enable,
  input           hsel,
  input  [11:0]   haddr,
  input  [1:0]    htrans,
  input           hwrite,
  input  [2:0]    hsize,
  input  [2:0]    hburst,
  input  [3:0]    hprot,
  input  [31:0]   hwdata,
  input           hready,
  output          hreadyout,
  output          hresp,
  output [31:0]   hrdata,
  output          res_valid,
  input           res_ready,
  output [63:0]   res_data,
  output          res_last,
  output          core_reset,
  output          config_valid,
  output          enable,
  output [1:0]    carrier,
  input  [3:0]    gram_state,
  output [1:0]    gram_release,
  output          gram_flush,
  input  [15:0]   discarded_count,
  input  [15:0]   stray_count,
  output          counters_clear,
  output          weight_valid,
  output [3:0]    weight_group,
  output [63:0]   weight_word,
  output          job_start,
  output          job_buffer,
  output [15:0]   job_reg,
  output [31:0]   job_threshold,
  output [4:0]    job_max_users,
  input           job_busy,
  input           job_done,
  input  [4:0]    done_users,
  input  [1:0]    done_stop,
  input  [95:0]   done_indices,
  input           factor_wr_valid,
  input  [6:0]    factor_wr_offset,
  input  [31:0]   factor_wr_data
);

  // --------------------------------------------------------------------------
  // Reset control
  // --------------------------------------------------------------------------

  wire read_side_reset;
  wire fabric_event;
  wire fabric_reset;
  wire fabric_pin_reset;
  wire core_blocked;
  wire write_side_reset;
  wire read_request_sync;

  reset_control u_reset_control (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .read_request     (read_request_sync),
    .core_reset       (core_reset),
    .read_side_reset  (read_side_reset),
    .fabric_event     (fabric_event),
    .fabric_reset     (fabric_reset),
    .fabric_pin_reset (fabric_pin_reset),
    .core_blocked     (core_blocked),
    .write_side_reset (write_side_reset)
  );

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  wire        push;
  wire [45:0] push_word;
  wire        fifo_full;
  wire        fifo_empty;
  wire        read_request;
  wire [9:0]  read_address;
  wire        read_acknowledge_sync;
  wire [31:0] read_data;
  wire        enable_fabric;
  wire [1:0]  carrier_fabric;

  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .reset            (fabric_reset),
    .pin_reset        (fabric_pin_reset),
    .core_available   (!core_blocked),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .push             (push),
    .push_word        (push_word),
    .fifo_full        (fifo_full),
    .fifo_empty       (fifo_empty),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge_sync),
    .read_data        (read_data),
    .enable           (enable_fabric),
    .carrier          (carrier_fabric)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  wire        fifo_available;
  wire        fifo_pop;
  wire [45:0] fifo_word;
  wire        read_acknowledge;
  wire        read_served;
  wire [31:0] read_result;

  write_fifo #(
    .WIDTH (46)
  ) u_write_fifo (
    .hclk        (hclk),
    .write_reset (write_side_reset),
    .push        (push),
    .push_word   (push_word),
    .full        (fifo_full),
    .empty       (fifo_empty),
    .clk         (clk),
    .read_reset  (read_side_reset),
    .pop         (fifo_pop),
    .available   (fifo_available),
    .pop_word    (fifo_word)
  );

  read_handshake u_read_handshake (
    .hclk             (hclk),
    .request          (read_request),
    .acknowledge_sync (read_acknowledge_sync),
    .clk              (clk),
    .reset            (core_reset),
    .request_sync     (read_request_sync),
    .acknowledge      (read_acknowledge),
    .served           (read_served),
    .served_data      (read_result),
    .read_data        (read_data)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  wire [1:0]  ready;
  wire [1:0]  ready_clear;
  wire        copy_request;
  wire        copy_read;
  wire [6:0]  copy_address;
  wire        copy_grant;
  wire [63:0] weight_data;
  wire        job_running;
  wire        next_buffer;
  wire [7:0]  job_number;
  wire [1:0]  result_pending;
  wire        result_begin;
  wire        result_end;
  wire        result_discarded;
  wire [7:0]  result_job;
  wire [1:0]  result_carrier;

  core_registers u_core_registers (
    .clk              (clk),
    .rst              (core_reset),
    .test_enable      (test_enable),
    .fifo_available   (fifo_available),
    .fifo_word        (fifo_word),
    .fifo_pop         (fifo_pop),
    .read_request     (read_request_sync),
    .read_acknowledge (read_acknowledge),
    .read_address     (read_address),
    .read_served      (read_served),
    .read_result      (read_result),
    .enable_fabric    (enable_fabric),
    .carrier_fabric   (carrier_fabric),
    .enable           (enable),
    .carrier          (carrier),
    .config_valid     (config_valid),
    .gram_state       (gram_state),
    .discarded_count  (discarded_count),
    .stray_count      (stray_count),
    .job_running      (job_running),
    .next_buffer      (next_buffer),
    .result_pending   (result_pending),
    .job_number       (job_number),
    .counters_clear   (counters_clear),
    .ready            (ready),
    .ready_clear      (ready_clear),
    .copy_request     (copy_request),
    .copy_read        (copy_read),
    .copy_address     (copy_address),
    .copy_grant       (copy_grant),
    .weight_data      (weight_data)
  );

  job_control u_job_control (
    .clk              (clk),
    .rst              (core_reset),
    .enable           (enable),
    .carrier          (carrier),
    .ready            (ready),
    .ready_clear      (ready_clear),
    .fabric_event     (fabric_event),
    .gram_state       (gram_state),
    .gram_release     (gram_release),
    .gram_flush       (gram_flush),
    .copy_request     (copy_request),
    .copy_read        (copy_read),
    .copy_address     (copy_address),
    .copy_grant       (copy_grant),
    .weight_data      (weight_data),
    .weight_valid     (weight_valid),
    .weight_group     (weight_group),
    .weight_word      (weight_word),
    .job_start        (job_start),
    .job_buffer       (job_buffer),
    .job_reg          (job_reg),
    .job_threshold    (job_threshold),
    .job_max_users    (job_max_users),
    .job_done         (job_done),
    .result_pending   (result_pending),
    .result_begin     (result_begin),
    .result_end       (result_end),
    .result_discarded (result_discarded),
    .result_job       (result_job),
    .result_carrier   (result_carrier),
    .job_running      (job_running),
    .next_buffer      (next_buffer),
    .job_number       (job_number)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  wire        stream_read;
  wire [7:0]  stream_address;
  wire        stream_grant;
  wire [31:0] stream_data;
  wire        stream_done;
  wire        oldest;
  wire [7:0]  oldest_job;
  wire [1:0]  oldest_carrier;
  wire [4:0]  oldest_users;
  wire [1:0]  oldest_stop;
  wire [95:0] oldest_indices;

  result_buffers u_result_buffers (
    .clk              (clk),
    .rst              (core_reset),
    .test_enable      (test_enable),
    .result_begin     (result_begin),
    .result_end       (result_end),
    .result_discarded (result_discarded),
    .result_buffer    (job_buffer),
    .result_job       (result_job),
    .result_carrier   (result_carrier),
    .done_users       (done_users),
    .done_stop        (done_stop),
    .done_indices     (done_indices),
    .factor_wr_valid  (factor_wr_valid),
    .factor_wr_offset (factor_wr_offset),
    .factor_wr_data   (factor_wr_data),
    .stream_read      (stream_read),
    .stream_address   (stream_address),
    .stream_grant     (stream_grant),
    .stream_data      (stream_data),
    .stream_done      (stream_done),
    .pending          (result_pending),
    .oldest           (oldest),
    .oldest_job       (oldest_job),
    .oldest_carrier   (oldest_carrier),
    .oldest_users     (oldest_users),
    .oldest_stop      (oldest_stop),
    .oldest_indices   (oldest_indices)
  );

  result_streamer u_result_streamer (
    .clk            (clk),
    .rst            (core_reset),
    .test_enable    (test_enable),
    .pending        (result_pending),
    .oldest         (oldest),
    .job            (oldest_job),
    .carrier        (oldest_carrier),
    .users          (oldest_users),
    .stop           (oldest_stop),
    .indices        (oldest_indices),
    .stream_read    (stream_read),
    .stream_address (stream_address),
    .stream_grant   (stream_grant),
    .stream_data    (stream_data),
    .stream_done    (stream_done),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last)
  );

endmodule
