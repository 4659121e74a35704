// ============================================================================
// activity_dump.sv - Switching activity of the design for power
// ============================================================================

`timescale 1ns/1ps

// A second top beside hornpipe_mus_tb. It dumps the nets of the design's own
// level (the flat netlist's wires, not the cell models' insides) to the file
// given by +vcd. The workload run is dumped only over its steady state, the
// result headers of jobs 2 to 9 that the throughput figure also measures, to
// keep the file small. Other runs are dumped whole.
module activity_dump;

  localparam int FIRST_HEADER = 2;
  localparam int LAST_HEADER  = 9;

  string file_name;
  string test_name = "workload";

  initial begin
    if (!$value$plusargs("vcd=%s", file_name))
      $fatal(1, "no dump file given (+vcd=FILE)");
    void'($value$plusargs("test=%s", test_name));
    $dumpfile(file_name);
    $dumpvars(1, hornpipe_mus_tb.dut);

    if (test_name == "workload") begin
      $dumpoff;
      while (hornpipe_mus_tb.u_result.header_cycle.size() <= FIRST_HEADER)
        @(posedge hornpipe_mus_tb.clk);
      $dumpon;
      $display("WINDOW steady_start_ns %0d", int'($ceil($realtime)));

      while (hornpipe_mus_tb.u_result.header_cycle.size() <= LAST_HEADER)
        @(posedge hornpipe_mus_tb.clk);
      $display("WINDOW steady_end_ns %0d", int'($floor($realtime)));
      $dumpoff;
    end
  end

endmodule
