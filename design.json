{
  "top": "gneiss_ctx",
  "files": [
    "models/fakeregfile_128x64.v",
    "models/fakeregfile_64x64.v",
    "rtl/ctx_sync.v",
    "rtl/ctx_reset_sync.v",
    "rtl/ctx_clock_gate.v",
    "rtl/ctx_rf_macro.v",
    "rtl/ctx_park_macro.v",
    "rtl/ctx_rf_bank.v",
    "rtl/ctx_operand_mux.v",
    "rtl/ctx_return_queue.v",
    "rtl/ctx_pipe_port.v",
    "rtl/ctx_select.v",
    "rtl/ctx_scoreboard.v",
    "rtl/ctx_monitor.v",
    "rtl/ctx_park_store.v",
    "rtl/ctx_ring_node.v",
    "rtl/ctx_config.v",
    "rtl/gneiss_ctx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gneiss_ctx_tb",
    "files": [
      "tb/ctx_ref_model.sv",
      "tb/gneiss_ctx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loads",
      "+test=park",
      "+test=snoop",
      "+test=core_reset",
      "+test=ring",
      "+test=arbiter",
      "+test=backpressure",
      "+test=contention +seed=2",
      "+test=monitor",
      "+test=buffers +fill=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctx_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/gneiss_ctx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_select_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Computation Is Fast, Use THREADLET! Efficient Threading for μs-Scale Computing via OS/Hardware Co-Design"
    ]
  }
}
