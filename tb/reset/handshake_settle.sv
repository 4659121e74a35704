// ============================================================================
// handshake_settle.sv - reset handshake settles under both resets
// ============================================================================

module handshake_settle (
  input clk,
  input hclk,
  input read_request
);

  // ---- Registers of the handshake -------------------------------------------
  wire core_reset;
  wire read_side_reset;
  wire fabric_event;
  wire fabric_reset;
  wire fabric_pin_reset;
  wire core_blocked;
  wire write_side_reset;
  wire core_ready;
  wire core_run;
  wire core_again;
  wire core_acknowledge;
  wire fabric_seen;
  wire fabric_cleared;
  wire fabric_request;
  wire fabric_release;
  wire fabric_again;
  wire fabric_reset_held;
  wire write_cleared;
  wire flush_seen;
  wire flush_done;
  wire fabric_acknowledge;
  wire \u_rst_n_sync.first_stage ;
  wire \u_rst_n_sync.sync_out ;
  wire \u_hresetn_sync.first_stage ;
  wire \u_hresetn_sync.sync_out ;
  wire \u_core_ready_sync.first_stage ;
  wire \u_core_ready_sync.sync_out ;
  wire \u_core_acknowledge_sync.first_stage ;
  wire \u_core_acknowledge_sync.sync_out ;
  wire \u_fabric_request_sync.first_stage ;
  wire \u_fabric_request_sync.sync_out ;
  wire \u_fabric_acknowledge_sync.first_stage ;
  wire \u_fabric_acknowledge_sync.sync_out ;

  // The register outputs are ports of a flattened copy of reset_control, so
  // every register starts at any value.
  reset_control_exposed u_reset_control (
    .clk                                   (clk),
    .hclk                                  (hclk),
    .rst_n                                 (1'b0),
    .hresetn                               (1'b0),
    .read_request                          (read_request),
    .core_reset                            (core_reset),
    .read_side_reset                       (read_side_reset),
    .fabric_event                          (fabric_event),
    .fabric_reset                          (fabric_reset),
    .fabric_pin_reset                      (fabric_pin_reset),
    .core_blocked                          (core_blocked),
    .write_side_reset                      (write_side_reset),
    .core_ready                            (core_ready),
    .core_run                              (core_run),
    .core_again                            (core_again),
    .core_acknowledge                      (core_acknowledge),
    .fabric_seen                           (fabric_seen),
    .fabric_cleared                        (fabric_cleared),
    .fabric_request                        (fabric_request),
    .fabric_release                        (fabric_release),
    .fabric_again                          (fabric_again),
    .fabric_reset_held                     (fabric_reset_held),
    .write_cleared                         (write_cleared),
    .flush_seen                            (flush_seen),
    .flush_done                            (flush_done),
    .fabric_acknowledge                    (fabric_acknowledge),
    .\u_rst_n_sync.first_stage             (\u_rst_n_sync.first_stage ),
    .\u_rst_n_sync.sync_out                (\u_rst_n_sync.sync_out ),
    .\u_hresetn_sync.first_stage           (\u_hresetn_sync.first_stage ),
    .\u_hresetn_sync.sync_out              (\u_hresetn_sync.sync_out ),
    .\u_core_ready_sync.first_stage        (\u_core_ready_sync.first_stage ),
    .\u_core_ready_sync.sync_out           (\u_core_ready_sync.sync_out ),
    .\u_core_acknowledge_sync.first_stage  (\u_core_acknowledge_sync.first_stage ),
    .\u_core_acknowledge_sync.sync_out     (\u_core_acknowledge_sync.sync_out ),
    .\u_fabric_request_sync.first_stage    (\u_fabric_request_sync.first_stage ),
    .\u_fabric_request_sync.sync_out       (\u_fabric_request_sync.sync_out ),
    .\u_fabric_acknowledge_sync.first_stage (\u_fabric_acknowledge_sync.first_stage ),
    .\u_fabric_acknowledge_sync.sync_out   (\u_fabric_acknowledge_sync.sync_out )
  );

  // ---- Clocks ---------------------------------------------------------------
  // clk toggles at every step and hclk after two or three steps, so the
  // period ratio lies anywhere from 2 to 3 (2.75 in the specification), at
  // any phase.
  reg [7:0] step = 8'd0;
  reg [7:0] hclk_rises = 8'd0;
  reg [1:0] hclk_steady = 2'd0;
  reg       clk_last;
  reg       hclk_last;

  always @($global_clock) begin
    if (step != 8'hff)
      step <= step + 8'd1;
    if (hclk && !hclk_last && hclk_rises != 8'hff)
      hclk_rises <= hclk_rises + 8'd1;
    hclk_steady <= hclk != hclk_last ? 2'd0 : hclk_steady + 2'd1;
    clk_last    <= clk;
    hclk_last   <= hclk;
  end

  always @* begin
    if (step != 8'd0) begin
      assume (clk != clk_last);
      assume (hclk == hclk_last || hclk_steady >= 2'd1);
      assume (hclk != hclk_last || hclk_steady < 2'd2);
    end
  end

  // ---- Settled values --------------------------------------------------------
  // scripts/reset_netlist_setup.py reads these lines for the netlist's
  // handshake models.
  always @* begin
    if (hclk_rises >= `SETTLE_HCLKS) begin
      assert (core_reset == 1'b1);
      assert (read_side_reset == 1'b1);
      assert (fabric_event == 1'b0);
      assert (core_blocked == 1'b1);
      assert (write_side_reset == 1'b1);
      assert (core_ready == 1'b0);
      assert (core_run == 1'b0);
      assert (core_again == 1'b0);
      assert (core_acknowledge == 1'b1);
      assert (fabric_seen == 1'b1);
      assert (fabric_cleared == 1'b1);
      assert (fabric_request == 1'b1);
      assert (fabric_release == 1'b0);
      assert (fabric_again == 1'b0);
      assert (fabric_reset_held == 1'b1);
      assert (write_cleared == 1'b1);
      assert (flush_seen == 1'b1);
      assert (flush_done == 1'b1);
      assert (fabric_acknowledge == 1'b1);
      assert (\u_rst_n_sync.first_stage == 1'b0);
      assert (\u_rst_n_sync.sync_out == 1'b0);
      assert (\u_hresetn_sync.first_stage == 1'b0);
      assert (\u_hresetn_sync.sync_out == 1'b0);
      assert (\u_core_ready_sync.first_stage == 1'b0);
      assert (\u_core_ready_sync.sync_out == 1'b0);
      assert (\u_core_acknowledge_sync.first_stage == 1'b1);
      assert (\u_core_acknowledge_sync.sync_out == 1'b1);
      assert (\u_fabric_request_sync.first_stage == 1'b1);
      assert (\u_fabric_request_sync.sync_out == 1'b1);
      assert (\u_fabric_acknowledge_sync.first_stage == 1'b1);
      assert (\u_fabric_acknowledge_sync.sync_out == 1'b1);
    end
  end

  // A run as long as the proof, so that the clock assumptions leave room
  always @* cover (step == 8'd139);

endmodule
