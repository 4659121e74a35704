// ============================================================================
// skid_buffer.v - Two-entry input register of the load stream
// ============================================================================

module skid_buffer (
  input              clk,
  input              rst,
  input              ready_clear,
  input              config_valid,
  input              enable,
  input              in_valid,
  output reg         in_ready,
  input      [255:0] in_data,
  input      [1:0]   in_carrier,
  input              in_first,
  input              in_forward,
  output             taken_valid,
  output reg         out_valid,
  input              out_ready,
  output     [255:0] out_data,
  output     [1:0]   out_carrier,
  output             out_first,
  output             inner_valid,
  input              inner_ready,
  output             beat_enable,
  output reg         beat_first_copy,
  output             busy
);

  reg          main_valid;
  reg  [255:0] main_data;
  reg  [1:0]   main_carrier;
  reg          main_first;
  reg          main_enable;
  reg          skid_valid;
  reg  [255:0] skid_data;
  reg  [1:0]   skid_carrier;
  reg          skid_first;
  reg          skid_forward;
  reg          skid_enable;

  wire         in_fire;
  wire         main_free;
  wire         skid_valid_next;

  assign in_fire     = in_valid && in_ready;
  assign taken_valid = in_fire;

  assign main_free = !main_valid
                  || (out_valid && out_ready)
                  || (inner_valid && inner_ready);

  assign skid_valid_next = skid_valid ? !main_free : (in_fire && !main_free);

  // Valid and ready
  // The forward decision is the only logic on the west pins beyond the
  // register's own multiplexer, because the east valid must come from this
  // register one cycle after the beat is taken.
  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free && skid_valid) begin
        main_valid <= 1'b1;
        out_valid  <= skid_forward;
      end else if (main_free) begin
        main_valid <= in_fire;
        out_valid  <= in_fire && in_forward;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always @(posedge clk) begin
    if (rst || ready_clear)
      in_ready <= 1'b0;
    else
      in_ready <= config_valid && !skid_valid_next;
  end

  // Main register
  // The register loads whenever it is free, valid beat or not, so that
  // ld_in_valid reaches only the valid flags; the source select is the skid
  // flag alone.
  wire main_load;

  assign main_load = main_free;

  always @(posedge clk) begin
    if (main_load) begin
      main_data    <= skid_valid ? skid_data : in_data;
      main_carrier <= skid_valid ? skid_carrier : in_carrier;
      main_first   <= skid_valid ? skid_first : in_first;
      main_enable  <= skid_valid ? skid_enable : enable;
    end
  end

  // A second copy of the first flag drives the decode selects of the
  // mirror assembly, so that the frame control keeps a light load.
  always @(posedge clk) begin
    if (main_load)
      beat_first_copy <= skid_valid ? skid_first : in_first;
  end

  // Skid register
  // It follows the west pins while empty and holds once a stalled beat is
  // in it.
  always @(posedge clk) begin
    if (!skid_valid) begin
      skid_data    <= in_data;
      skid_carrier <= in_carrier;
      skid_first   <= in_first;
      skid_forward <= in_forward;
      skid_enable  <= enable;
    end
  end

  assign out_data    = main_data;
  assign out_carrier = main_carrier;
  assign out_first   = main_first;
  assign inner_valid = main_valid && !out_valid;
  assign beat_enable = main_enable;
  assign busy        = main_valid || skid_valid;

endmodule
