// ============================================================================
// ahb_slave.v - AHB-Lite slave and fabric clock registers
// ============================================================================

module ahb_slave (
  input             hclk,
  input             reset,
  input             pin_reset,
  input             core_available,
  input             hsel,
  input      [11:0] haddr,
  input      [1:0]  htrans,
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output reg        hreadyout,
  output reg        hresp,
  output     [31:0] hrdata,
  output            push,
  output     [45:0] push_word,
  input             fifo_full,
  input             fifo_empty,
  output reg        read_request,
  output reg [9:0]  read_address,
  input             read_acknowledge,
  input      [31:0] read_data,
  output reg        enable,
  output reg [1:0]  carrier
);

  localparam IDLE         = 3'd0;
  localparam READ_WAIT    = 3'd1;
  localparam READ_DONE    = 3'd2;
  localparam ERROR_FIRST  = 3'd3;
  localparam ERROR_SECOND = 3'd4;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // No reset here, so that an address phase taken while the slave is still
  // in reset is kept and performed when the reset ends.

  reg        capture_valid;
  reg        capture_write;
  reg [11:0] capture_address;
  reg [2:0]  capture_size;
  reg        capture_waiting;

  always @(posedge hclk) begin
    if (hready) begin
      capture_valid   <= hsel & htrans[1];
      capture_write   <= hwrite;
      capture_address <= haddr;
      capture_size    <= hsize;
    end
  end

  always @(posedge hclk) begin
    capture_waiting <= !hready;
  end

  // The synchronized pin shows the pin as it was one edge earlier, so a
  // capture is judged one cycle after it was taken. If the pin was still
  // low then, the master was in reset and the capture is let go. Otherwise
  // it is held until the slave's reset ends, and then performed.

  wire capture_live = capture_valid && !(pin_reset && capture_waiting);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  wire [9:0] word = capture_address[11:2];

  wire is_control     = word == 10'd0;
  wire is_carrier     = word == 10'd1;
  wire is_host_status = word == 10'd2;
  wire is_status      = word == 10'd3;
  wire is_ready       = word == 10'd4;
  wire is_errors      = word == 10'd5;
  wire is_job_count   = word == 10'd6;
  wire is_weights     = capture_address[11:10] == 2'b10;

  wire is_fabric    = is_control | is_carrier | is_host_status;
  wire is_core      = is_status | is_ready | is_errors | is_job_count | is_weights;
  wire is_read_only = is_host_status | is_status | is_job_count;

  wire size_byte = capture_size == 3'd0;
  wire size_half = capture_size == 3'd1;
  wire size_word = capture_size == 3'd2;
  wire aligned   = size_byte | (size_half & !capture_address[0]) | (size_word & capture_address[1:0] == 2'b00);

  wire error = !aligned
             | !(is_fabric | is_core)
             | (capture_write & is_read_only)
             | (capture_write & is_carrier & enable)
             | (is_core & !core_available);

  wire posted    = capture_write & is_core;
  wire core_read = !capture_write & is_core;

  reg [3:0] byte_strobes;

  always @* begin
    if (size_byte) begin
      byte_strobes = 4'b0001 << capture_address[1:0];
    end else if (size_half) begin
      byte_strobes = capture_address[1] ? 4'b1100 : 4'b0011;
    end else begin
      byte_strobes = 4'b1111;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  reg [2:0] state;

  wire complete = !reset && state == IDLE && capture_valid && !error && !core_read && !(posted && fifo_full);

  always @* begin
    if (reset) begin
      hreadyout = !capture_live;
    end else begin
      case (state)
        IDLE:         hreadyout = !capture_valid || (!error && !core_read && !(posted && fifo_full));
        READ_DONE:    hreadyout = 1'b1;
        ERROR_SECOND: hreadyout = 1'b1;
        default:      hreadyout = 1'b0;
      endcase
    end
  end

  always @* begin
    if (reset) begin
      hresp = 1'b0;
    end else begin
      case (state)
        IDLE:         hresp = capture_valid && error;
        ERROR_FIRST:  hresp = 1'b1;
        ERROR_SECOND: hresp = 1'b1;
        default:      hresp = 1'b0;
      endcase
    end
  end

  // Transfer state and read request

  reg [31:0] read_hold;

  always @(posedge hclk) begin
    if (reset) begin
      state        <= IDLE;
      read_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture_valid && error) begin
            state <= ERROR_SECOND;
          end else if (capture_valid && core_read) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_request && read_acknowledge) begin
            read_request <= 1'b0;
            state        <= READ_DONE;
          end else if (!core_available) begin
            read_request <= 1'b0;
            state        <= ERROR_FIRST;
          end else if (!read_request && fifo_empty && !read_acknowledge) begin
            read_request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read address and data, held across the handshake

  always @(posedge hclk) begin
    if (state == READ_WAIT && !read_request) begin
      read_address <= word;
    end
  end

  always @(posedge hclk) begin
    if (state == READ_WAIT && read_request && read_acknowledge) begin
      read_hold <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric clock registers
  // --------------------------------------------------------------------------

  always @(posedge hclk) begin
    if (reset) begin
      enable  <= 1'b0;
      carrier <= 2'd0;
    end else if (complete && capture_write && byte_strobes[0]) begin
      if (is_control) begin
        enable <= hwdata[0];
      end
      if (is_carrier) begin
        carrier <= hwdata[1:0];
      end
    end
  end

  reg [31:0] fabric_read;

  always @* begin
    fabric_read = 32'd0;
    if (is_control) begin
      fabric_read[0] = enable;
    end
    if (is_carrier) begin
      fabric_read[1:0] = carrier;
    end
    if (is_host_status) begin
      fabric_read[1:0] = {fifo_empty, core_available};
    end
  end

  assign hrdata = state == READ_DONE ? read_hold : fabric_read;

  // --------------------------------------------------------------------------
  // Posted writes
  // --------------------------------------------------------------------------

  assign push      = complete && posted;
  assign push_word = {word, byte_strobes, hwdata};

endmodule
