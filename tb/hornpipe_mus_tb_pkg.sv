// ============================================================================
// hornpipe_mus_tb_pkg.sv - Testbench constants and transfer records
// ============================================================================

`timescale 1ns/1ps

package hornpipe_mus_tb_pkg;

  // Register map
  localparam logic [11:0] CTRL_OFFSET         = 12'h000;
  localparam logic [11:0] CARRIER_OFFSET      = 12'h004;
  localparam logic [11:0] HOST_STATUS_OFFSET  = 12'h008;
  localparam logic [11:0] STATUS_OFFSET       = 12'h00C;
  localparam logic [11:0] READY_OFFSET        = 12'h010;
  localparam logic [11:0] FRAME_ERRORS_OFFSET = 12'h014;
  localparam logic [11:0] JOB_COUNT_OFFSET    = 12'h018;
  localparam logic [11:0] WEIGHTS_OFFSET      = 12'h800;

  // AHB transfer types
  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_BUSY   = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;

  // Expected responses
  localparam logic [1:0] EXPECT_OKAY   = 2'd0;
  localparam logic [1:0] EXPECT_ERROR  = 2'd1;
  localparam logic [1:0] EXPECT_EITHER = 2'd2;

  // Outcomes of a transfer
  localparam logic [1:0] OUTCOME_OKAY    = 2'd0;
  localparam logic [1:0] OUTCOME_ERROR   = 2'd1;
  localparam logic [1:0] OUTCOME_ABORTED = 2'd2;

  // Stop reasons
  localparam int STOP_MAX_USERS   = 0;
  localparam int STOP_NO_ELIGIBLE = 1;
  localparam int STOP_THRESHOLD   = 2;
  localparam int STOP_FRAME_ERROR = 3;

  // Shortest core reset, in clk cycles, for which the port rules after it hold
  localparam int PORT_RULE_CYCLES = 5;

  // Case files
  localparam int FRAME_BEATS  = 260;
  localparam int WEIGHT_WORDS = 17;
  localparam int RECORD_WORDS = 72;
  localparam int MAX_CASES    = 64;
  localparam int TIMING_WORDS = 3;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0]  expected;
  } ahb_command;

  typedef struct packed {
    logic         first;
    logic [1:0]   carrier;
    logic         forward;
    logic [255:0] data;
  } load_beat;

  typedef struct packed {
    logic         last;
    logic [63:0]  data;
  } result_beat;

  // Byte lanes that a transfer drives
  function automatic logic [31:0] lane_mask(input logic [11:0] address, input logic [2:0] size);
    case (size)
      3'd0:    lane_mask = 32'h0000_00FF << (8 * address[1:0]);
      3'd1:    lane_mask = 32'h0000_FFFF << (8 * address[1:0]);
      default: lane_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit aligned(input logic [11:0] address, input logic [2:0] size);
    case (size)
      3'd0:    aligned = 1'b1;
      3'd1:    aligned = (address[0] == 1'b0);
      3'd2:    aligned = (address[1:0] == 2'b00);
      default: aligned = 1'b0;
    endcase
  endfunction

  // Writes that go through the posted-write FIFO
  function automatic bit posted_address(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    posted_address = (word == READY_OFFSET) || (word == FRAME_ERRORS_OFFSET) || (address[11:10] == 2'b10);
  endfunction

  // Reads that cross into the core
  function automatic bit core_address(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    core_address = (word == STATUS_OFFSET) || (word == READY_OFFSET) || (word == FRAME_ERRORS_OFFSET) ||
                   (word == JOB_COUNT_OFFSET) || (address[11:10] == 2'b10);
  endfunction

endpackage
