// ============================================================================
// ahb_master.sv - Pipelined AHB-Lite master with response checks
// ============================================================================

`timescale 1ns/1ps

module ahb_master
  import hornpipe_mus_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  int          errors = 0;
  bit          checking = 0;
  longint      cycle = 0;

  // Command queue and the two bus phases
  ahb_command  commands[$];
  ahb_command  address_phase;
  ahb_command  data_phase;
  bit          address_valid = 0;
  bit          data_valid = 0;
  int          address_ticket = 0;
  int          popped = 0;
  int          data_ticket = 0;
  bit          error_started = 0;
  int          wait_states = 0;

  // Completion records, in issue order
  int          issued = 0;
  int          completed = 0;
  logic [31:0] read_data[int];
  logic [1:0]  outcome[int];
  int          waits[int];
  int          data_waits = 0;
  bit          cancel_on_error = 0;
  int          cancelled = 0;

  // Posted writes since the FIFO was last known to be empty
  localparam int FIFO_ENTRIES = 8;
  int          fifo_bound = 0;
  int          posted_zero_wait = 0;
  int          cycles_out_of_reset = 0;
  bit          quiet = 0;

  // Wait-state limits of a core read that finds the FIFO empty
  int          read_wait_limit = 0;
  int          copy_read_wait_limit = 0;
  bit          copy_possible = 1;
  int          data_fifo_bound = 0;
  int          bounded_reads = 0;
  int          bounded_waits_most = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd0;
    hburst = 3'd0;
    hprot  = 4'h3;
    hwdata = 32'h0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t hclk cycle %0d ahb: %s", $realtime, cycle, message);
  endfunction

  // Queue access
  function automatic int push(input ahb_command command);
    commands.push_back(command);
    push = issued;
    issued++;
  endfunction

  function automatic ahb_command transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                                          input logic [31:0] data, input logic [31:0] mask,
                                          input logic [1:0] expected);
    ahb_command command;
    command.select   = 1'b1;
    command.trans    = TRANS_NONSEQ;
    command.burst    = 3'd0;
    command.write    = write;
    command.address  = address;
    command.size     = size;
    command.data     = data;
    command.mask     = mask;
    command.expected = expected;
    transfer = command;
  endfunction

  function automatic int write(input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size = 3'd2, input logic [1:0] expected = EXPECT_OKAY);
    write = push(transfer(1'b1, address, size, data, 32'h0, expected));
  endfunction

  function automatic int read_check(input logic [11:0] address, input logic [31:0] data,
                                    input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2,
                                    input logic [1:0] expected = EXPECT_OKAY);
    read_check = push(transfer(1'b0, address, size, data, mask, expected));
  endfunction

  task automatic wait_done(input int ticket);
    wait (completed > ticket);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] result,
                      input logic [2:0] size = 3'd2, input logic [1:0] expected = EXPECT_OKAY);
    int ticket;
    ticket = push(transfer(1'b0, address, size, 32'h0, 32'h0, expected));
    wait_done(ticket);
    data = read_data[ticket];
    result = outcome[ticket];
  endtask

  // Drive one address phase or an idle bus
  function automatic void drive_address(input ahb_command command);
    hsel   <= command.select;
    haddr  <= command.address;
    htrans <= command.trans;
    hwrite <= command.write;
    hsize  <= command.size;
    hburst <= command.burst;
    hprot  <= 4'($urandom);
  endfunction

  function automatic void drive_idle();
    hsel   <= 1'b0;
    haddr  <= quiet ? 12'h0 : 12'($urandom);
    htrans <= TRANS_IDLE;
    hwrite <= quiet ? 1'b0 : 1'($urandom);
    hsize  <= 3'd2;
    hburst <= 3'd0;
  endfunction

  function automatic bit is_transfer(input ahb_command command);
    is_transfer = command.select && command.trans[1];
  endfunction

  function automatic bit is_posted(input ahb_command command);
    is_posted = is_transfer(command) && command.write && command.expected != EXPECT_ERROR &&
                aligned(command.address, command.size) && posted_address(command.address);
  endfunction

  // Transfers that must complete without a wait state
  function automatic bit no_wait_expected(input ahb_command command);
    logic [11:0] word;
    word = {command.address[11:2], 2'b00};
    if (!is_transfer(command))
      no_wait_expected = 1'b1;
    else if (command.expected == EXPECT_ERROR || cycles_out_of_reset <= 12)
      no_wait_expected = 1'b0;
    else if (command.write && (word == CTRL_OFFSET || word == CARRIER_OFFSET) && command.expected == EXPECT_OKAY)
      no_wait_expected = 1'b1;
    else if (is_posted(command) && command.expected == EXPECT_OKAY)
      no_wait_expected = (fifo_bound <= FIFO_ENTRIES);
    else
      no_wait_expected = 1'b0;
  endfunction

  function automatic void finish(input int ticket, input logic [1:0] result, input logic [31:0] data);
    outcome[ticket] = result;
    read_data[ticket] = data;
    waits[ticket] = data_waits;
    completed++;
  endfunction

  // A job start's weight copy can hold a read, so the tighter limit applies only where the run
  // has ruled out a job start.
  function automatic void check_read_waits(input ahb_command command);
    int    limit;
    string case_text;
    if (!checking || data_fifo_bound != 0)
      return;
    limit = copy_possible ? copy_read_wait_limit : read_wait_limit;
    case_text = copy_possible ? "" : " with no job start";
    bounded_reads++;
    if (data_waits > bounded_waits_most)
      bounded_waits_most = data_waits;
    if (data_waits > limit)
      fail($sformatf("read %h: %0d wait states with the write FIFO empty, limit %0d%s", command.address,
                     data_waits, limit, case_text));
  endfunction

  // End of a data phase
  function automatic void complete(input bit error_response);
    ahb_command  command;
    logic [31:0] compare_mask;
    command = data_phase;
    if (checking) begin
      if (!is_transfer(command) && error_response)
        fail($sformatf("ERROR response to an IDLE, BUSY or unselected transfer at %h", command.address));
      if (command.expected == EXPECT_OKAY && error_response)
        fail($sformatf("%s %h size %0d: ERROR, expected OKAY", command.write ? "write" : "read",
                       command.address, command.size));
      if (command.expected == EXPECT_ERROR && !error_response)
        fail($sformatf("%s %h size %0d: OKAY, expected ERROR", command.write ? "write" : "read",
                       command.address, command.size));
    end
    if (is_transfer(command) && !command.write && !error_response) begin
      compare_mask = command.mask & lane_mask(command.address, command.size);
      if (checking && ((hrdata ^ command.data) & compare_mask) != 32'h0)
        fail($sformatf("read %h size %0d: %h, expected %h under mask %h", command.address, command.size,
                       hrdata & compare_mask, command.data & compare_mask, compare_mask));
      if (checking && $isunknown(hrdata & compare_mask))
        fail($sformatf("read %h: unknown data %h", command.address, hrdata));
      if (core_address(command.address)) begin
        check_read_waits(command);
        fifo_bound = 0;
      end
      if ({command.address[11:2], 2'b00} == HOST_STATUS_OFFSET && hrdata[1] === 1'b1)
        fifo_bound = 0;
    end
    finish(data_ticket, error_response ? OUTCOME_ERROR : OUTCOME_OKAY, hrdata);
  endfunction

  // Bus process
  always @(posedge hclk) begin
    cycle++;
    if (hresetn !== 1'b1) begin
      if (data_valid)
        finish(data_ticket, OUTCOME_ABORTED, 32'h0);
      if (address_valid)
        finish(address_ticket, OUTCOME_ABORTED, 32'h0);
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_started = 1'b0;
      fifo_bound = 0;
      cycles_out_of_reset = 0;
      drive_idle();
    end else begin
      cycles_out_of_reset++;

      // Data phase response; another slave's data phase ends when the bus is ready
      if (data_valid && !data_phase.select) begin
        if (hready === 1'b1) begin
          complete(1'b0);
          data_valid = 1'b0;
        end
      end else if (data_valid) begin
        if ($isunknown({hreadyout, hresp, hready})) begin
          if (checking)
            fail($sformatf("unknown hreadyout %b or hresp %b", hreadyout, hresp));
        end else if (hready) begin
          if (hresp && !error_started && checking)
            fail("one-cycle ERROR response");
          if (!hresp && error_started && checking)
            fail("ERROR response ended with OKAY");
          complete(hresp);
          data_valid = 1'b0;
          error_started = 1'b0;
        end else if (hresp) begin
          if (error_started && checking)
            fail("ERROR first cycle repeated");
          error_started = 1'b1;
          data_waits++;

          // The master may cancel the next transfer in the first ERROR cycle
          if (cancel_on_error && address_valid && address_phase.trans[1]) begin
            commands.push_front(address_phase);
            popped--;
            address_valid = 1'b0;
            cancelled++;
            drive_idle();
          end
        end else begin
          wait_states++;
          data_waits++;
          if (error_started && checking)
            fail("wait state inside an ERROR response");
          zero_wait_assertion: assert (!(checking && no_wait_expected(data_phase))) else
            fail($sformatf("wait state on %s %h (posted writes since the FIFO was empty: %0d)",
                           data_phase.write ? "write" : "read", data_phase.address, fifo_bound));
        end
      end else if (checking && cycles_out_of_reset > 12 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      end

      // Address phase moves on when the bus is ready
      if (hready === 1'b1) begin
        if (address_valid) begin
          data_phase = address_phase;
          data_ticket = address_ticket;
          data_valid = 1'b1;
          data_waits = 0;
          data_fifo_bound = fifo_bound;
          if (is_posted(data_phase)) begin
            fifo_bound++;
            if (no_wait_expected(data_phase))
              posted_zero_wait++;
          end
          if (data_phase.write)
            hwdata <= data_phase.data;
          else if (!quiet)
            hwdata <= $urandom;
        end
        address_valid = 1'b0;
        if (commands.size() > 0) begin
          address_phase = commands.pop_front();
          address_ticket = popped;
          popped++;
          address_valid = 1'b1;
          drive_address(address_phase);
        end else begin
          drive_idle();
        end
      end
    end
  end

endmodule
