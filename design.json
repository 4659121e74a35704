{
  "top": "hornpipe_mus",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/argmax_tree.v",
    "rtl/carrier_filter.v",
    "rtl/clock_gate.v",
    "rtl/compute_core.v",
    "rtl/core_registers.v",
    "rtl/entry_alignment.v",
    "rtl/factor_ram.v",
    "rtl/factor_unit.v",
    "rtl/frame_control.v",
    "rtl/gain_pipe.v",
    "rtl/gram_bank.v",
    "rtl/gram_ram.v",
    "rtl/gram_write_queue.v",
    "rtl/hornpipe_mus.v",
    "rtl/job_control.v",
    "rtl/lane.v",
    "rtl/lane_post.v",
    "rtl/leading_one.v",
    "rtl/load_port.v",
    "rtl/log_table.v",
    "rtl/mirror_assembly.v",
    "rtl/read_handshake.v",
    "rtl/reset_control.v",
    "rtl/result_buffers.v",
    "rtl/result_streamer.v",
    "rtl/rsqrt_table.v",
    "rtl/sequencer.v",
    "rtl/skid_buffer.v",
    "rtl/step_control.v",
    "rtl/sync_bit.v",
    "rtl/vector_ram.v",
    "rtl/weight_ram.v",
    "rtl/write_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hornpipe_mus_tb",
    "files": [
      "tb/hornpipe_mus_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/load_driver.sv",
      "tb/east_monitor.sv",
      "tb/result_monitor.sv",
      "tb/hornpipe_mus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=4",
      "+test=turnaround +lanes=4",
      "+test=idle",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stream_errors",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=review",
      "+test=limits",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hornpipe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_selection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
