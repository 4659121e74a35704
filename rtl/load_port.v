// ============================================================================
// load_port.v - Gram load port and stream feedthrough
// ============================================================================

module load_port (
  input           clk,
  input           rst,
  input           test_enable,
  input           ld_in_valid,
  output          ld_in_ready,
  input  [255:0]  ld_in_data,
  input  [1:0]    ld_in_carrier,
  input           ld_in_first,
  output          ld_out_valid,
  input           ld_out_ready,
  output [255:0]  ld_out_data,
  output [1:0]    ld_out_carrier,
  output          ld_out_first,
  input           config_valid,
  input           enable,
  input  [1:0]    carrier,
  output [7:0]    bank_wr_valid,
  output [63:0]   bank_wr_address,
  output [1023:0] bank_wr_data,
  input  [7:0]    bank_wr_ready,
  output [3:0]    gram_state,
  input  [1:0]    gram_release,
  input           gram_flush,
  output [15:0]   discarded_count,
  output [15:0]   stray_count,
  input           counters_clear
);

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================

  reg  reset_hold;
  wire unit_clk;
  wire unit_active;
  wire skid_busy;
  wire filter_busy;
  wire frame_busy;
  wire assembly_busy;
  wire [7:0] queue_busy;

  always @(posedge clk) begin
    reset_hold <= rst;
  end

  // The input register and the carrier filter run on the free clock, so no
  // gate enable depends on a stream pin: those pins have only 35% of the
  // period inside the macro.
  assign unit_active = rst
                    || reset_hold
                    || (config_valid != ld_in_ready)
                    || skid_busy
                    || filter_busy
                    || frame_busy
                    || assembly_busy
                    || (queue_busy != 8'd0)
                    || (gram_release != 2'd0)
                    || gram_flush
                    || counters_clear;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Input register and carrier filter
  // ==========================================================================

  wire        in_forward;
  wire        taken_valid;
  wire        inner_valid;
  wire        inner_ready;
  wire        beat_enable;
  wire        beat_first_copy;

  carrier_filter u_filter (
    .clk         (clk),
    .rst         (reset_hold),
    .flush       (gram_flush),
    .enable      (enable),
    .carrier     (carrier),
    .in_first    (ld_in_first),
    .in_carrier  (ld_in_carrier),
    .in_forward  (in_forward),
    .taken_valid (taken_valid),
    .busy        (filter_busy)
  );

  // The ready register also clears on the unregistered reset, so that no
  // beat is taken in the cycle in which the registered reset acts.
  skid_buffer u_skid (
    .clk             (clk),
    .rst             (reset_hold),
    .ready_clear     (rst),
    .config_valid    (config_valid),
    .enable          (enable),
    .in_valid        (ld_in_valid),
    .in_ready        (ld_in_ready),
    .in_data         (ld_in_data),
    .in_carrier      (ld_in_carrier),
    .in_first        (ld_in_first),
    .in_forward      (in_forward),
    .taken_valid     (taken_valid),
    .out_valid       (ld_out_valid),
    .out_ready       (ld_out_ready),
    .out_data        (ld_out_data),
    .out_carrier     (ld_out_carrier),
    .out_first       (ld_out_first),
    .inner_valid     (inner_valid),
    .inner_ready     (inner_ready),
    .beat_enable     (beat_enable),
    .beat_first_copy (beat_first_copy),
    .busy            (skid_busy)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  wire       assembly_ready;
  wire       beat_load;
  wire [3:0] frame_block;
  wire [7:0] frame_offset;
  wire [7:0] frame_remaining;
  wire       beat_buffer;
  wire [1:0] assembly_pending;
  wire [1:0] queue_pending [0:7];
  wire [1:0] words_pending;

  frame_control u_frame (
    .clk             (unit_clk),
    .rst             (reset_hold),
    .flush           (gram_flush),
    .release_buffer  (gram_release),
    .counters_clear  (counters_clear),
    .carrier         (carrier),
    .inner_valid     (inner_valid),
    .beat_first      (ld_out_first),
    .beat_carrier    (ld_out_carrier),
    .beat_enable     (beat_enable),
    .inner_ready     (inner_ready),
    .forward_taken   (ld_out_valid && ld_out_ready),
    .assembly_ready  (assembly_ready),
    .beat_load       (beat_load),
    .frame_block     (frame_block),
    .frame_offset    (frame_offset),
    .frame_remaining (frame_remaining),
    .beat_buffer     (beat_buffer),
    .words_pending   (words_pending),
    .gram_state      (gram_state),
    .discarded_count (discarded_count),
    .stray_count     (stray_count),
    .busy            (frame_busy)
  );

  // ==========================================================================
  // Mirror assembly
  // ==========================================================================

  wire [23:0]   queue_count;
  wire [7:0]    push_mirror;
  wire [7:0]    push_direct;
  wire [511:0]  mirror_data;
  wire [7:0]    mirror_address;
  wire [1023:0] direct_data;
  wire [63:0]   direct_address;

  mirror_assembly u_mirror (
    .clk             (unit_clk),
    .rst             (reset_hold),
    .beat_load       (beat_load),
    .beat_data       (ld_out_data),
    .beat_start      (beat_first_copy),
    .frame_block     (frame_block),
    .frame_offset    (frame_offset),
    .frame_remaining (frame_remaining),
    .beat_buffer     (beat_buffer),
    .assembly_ready  (assembly_ready),
    .queue_count     (queue_count),
    .push_mirror     (push_mirror),
    .push_direct     (push_direct),
    .mirror_data     (mirror_data),
    .mirror_address  (mirror_address),
    .direct_data     (direct_data),
    .direct_address  (direct_address),
    .words_pending   (assembly_pending),
    .busy            (assembly_busy)
  );

  // ==========================================================================
  // Write queues
  // ==========================================================================

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : queue
      gram_write_queue u_queue (
    .clk            (unit_clk),
    .rst            (reset_hold),
    .mirror_push    (push_mirror[g]),
    .mirror_data    (mirror_data[128 * (g % 4) +: 128]),
    .mirror_address (mirror_address),
    .direct_push    (push_direct[g]),
    .direct_data    (direct_data[128 * g +: 128]),
    .direct_address (direct_address[8 * g +: 8]),
    .wr_valid       (bank_wr_valid[g]),
    .wr_address     (bank_wr_address[8 * g +: 8]),
    .wr_data        (bank_wr_data[128 * g +: 128]),
    .wr_ready       (bank_wr_ready[g]),
    .count          (queue_count[3 * g +: 3]),
    .words_pending  (queue_pending[g]),
    .busy           (queue_busy[g])
      );
    end
  endgenerate

  assign words_pending = assembly_pending
                       | queue_pending[0] | queue_pending[1]
                       | queue_pending[2] | queue_pending[3]
                       | queue_pending[4] | queue_pending[5]
                       | queue_pending[6] | queue_pending[7];

endmodule
