// ============================================================================
// reset_control.v - reset synchronizers and write FIFO reset handshake
// ============================================================================

module reset_control (
  input      clk,
  input      hclk,
  input      rst_n,
  input      hresetn,
  input      read_request,
  output reg core_reset,
  output reg read_side_reset,
  output reg fabric_event,
  output     fabric_reset,
  output     fabric_pin_reset,
  output reg core_blocked,
  output reg write_side_reset
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  wire hresetn_sync;
  wire rst_n_sync;
  wire core_ready_sync;
  wire core_acknowledge_sync;
  wire fabric_request_sync;
  wire fabric_acknowledge_sync;

  reg  core_ready;
  reg  fabric_request;
  reg  fabric_acknowledge;
  reg  core_acknowledge;

  sync_bit u_hresetn_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (hresetn_sync)
  );

  sync_bit u_core_ready_sync (
    .clk      (hclk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  sync_bit u_core_acknowledge_sync (
    .clk      (hclk),
    .async_in (core_acknowledge),
    .sync_out (core_acknowledge_sync)
  );

  sync_bit u_rst_n_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  sync_bit u_fabric_request_sync (
    .clk      (clk),
    .async_in (fabric_request),
    .sync_out (fabric_request_sync)
  );

  sync_bit u_fabric_acknowledge_sync (
    .clk      (clk),
    .async_in (fabric_acknowledge),
    .sync_out (fabric_acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Fabric reset request (hclk)
  // --------------------------------------------------------------------------

  // The write pointer is cleared only once the core has acknowledged, when
  // its read side is held, and the request falls a cycle after the clear,
  // so the core never sees the pointer move while it reads. A reset that
  // arrives in release is remembered, and its request waits until the
  // acknowledge has fallen, so that it never meets a stale acknowledge.

  wire fabric_pin = !hresetn_sync;
  reg  fabric_release;
  reg  fabric_again;
  reg  write_cleared;

  always @(posedge hclk) begin
    if (fabric_release) begin
      fabric_request <= (fabric_pin || fabric_again) && !core_acknowledge_sync;
      fabric_release <= core_acknowledge_sync;
      fabric_again   <= (fabric_pin || fabric_again) && core_acknowledge_sync;
    end else if (fabric_request) begin
      fabric_request <= fabric_pin || !core_acknowledge_sync || !write_cleared;
      fabric_release <= !fabric_pin && core_acknowledge_sync && write_cleared;
      fabric_again   <= 1'b0;
    end else begin
      fabric_request <= fabric_pin;
      fabric_release <= 1'b0;
      fabric_again   <= 1'b0;
    end
  end

  // The slave sees the synchronized pin without a register stage, so that
  // after a one-cycle hresetn pulse it already holds the first access.

  reg fabric_reset_held;

  always @(posedge hclk) begin
    fabric_reset_held <= fabric_pin || fabric_request || fabric_again;
    core_blocked      <= fabric_pin || fabric_request || fabric_again || !core_ready_sync;
    write_side_reset  <= (fabric_request && core_acknowledge_sync) || !core_ready_sync;
    write_cleared     <= write_side_reset;
  end

  assign fabric_reset     = fabric_pin || fabric_reset_held;
  assign fabric_pin_reset = fabric_pin;

  // Flush acknowledge (hclk)

  // The acknowledge rises two cycles after the write pointer has been
  // cleared, so the core sees the cleared pointer before the acknowledge.

  reg flush_seen;
  reg flush_done;

  always @(posedge hclk) begin
    flush_seen         <= !core_ready_sync;
    flush_done         <= flush_seen;
    fabric_acknowledge <= flush_done;
  end

  // --------------------------------------------------------------------------
  // Core reset and ready flag (clk)
  // --------------------------------------------------------------------------

  // States: request (ready 0), release (ready 1, acknowledge not yet low)
  // and run. A core reset that arrives in release is remembered, and the
  // ready flag falls again only once the acknowledge is low.

  wire core_pin = !rst_n_sync;
  reg  core_run;
  reg  core_again;

  always @(posedge clk) begin
    if (core_ready && core_run) begin
      core_ready <= !core_pin;
      core_run   <= !core_pin;
      core_again <= 1'b0;
    end else if (core_ready) begin
      if (!fabric_acknowledge_sync) begin
        core_ready <= !(core_pin || core_again);
        core_run   <= !(core_pin || core_again);
        core_again <= 1'b0;
      end else begin
        core_again <= core_again || core_pin;
      end
    end else begin
      core_ready <= fabric_acknowledge_sync && !core_pin && !read_request;
      core_run   <= 1'b0;
      core_again <= 1'b0;
    end
  end

  always @(posedge clk) begin
    core_reset      <= core_pin || !core_ready || core_again;
    read_side_reset <= core_pin || !core_ready || core_again || fabric_request_sync;
  end

  // Fabric request seen by the core (clk)

  reg fabric_seen;
  reg fabric_cleared;

  // The acknowledge rises two cycles after the read pointer has been
  // cleared, and falls as soon as the request has.

  always @(posedge clk) begin
    fabric_seen      <= fabric_request_sync;
    fabric_cleared   <= fabric_seen;
    core_acknowledge <= fabric_cleared && fabric_request_sync;
    fabric_event     <= fabric_seen && !fabric_cleared;
  end

endmodule
