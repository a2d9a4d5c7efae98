{
  "top": "perham_repl",
  "files": [
    "build/base18/src/rtl/sync_2ff.sv",
    "build/base18/src/rtl/reset_sync.sv",
    "build/base18/src/rtl/clock_gate.sv",
    "build/base18/src/rtl/sram_256x64.sv",
    "build/base18/src/rtl/sram_256x128.sv",
    "build/base18/src/rtl/class_queues.sv",
    "build/base18/src/rtl/entry_walker.sv",
    "build/base18/src/rtl/copy_walker.sv",
    "build/base18/src/rtl/copy_emitter.sv",
    "build/base18/src/rtl/credit_ledger.sv",
    "build/base18/src/rtl/count_bank.sv",
    "build/base18/src/rtl/refcount.sv",
    "build/base18/src/rtl/apb_bridge.sv",
    "build/base18/src/rtl/apb_regs.sv",
    "build/base18/src/rtl/perham_repl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1198, "target_ns": 1.1198},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "perham_repl_tb",
    "files": ["build/base18/src/models/fakeram_256x64.sv", "build/base18/src/models/fakeram_256x128.sv", "build/base18/src/tb/repl_model_pkg.sv", "build/base18/src/tb/perham_repl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=line_rate",
      "+test=latency",
      "+test=credit",
      "+test=lists",
      "+test=backpressure",
      "+test=preempt",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=both_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/base18/src/tb/repl_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_copy_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
