{
  "top": "perham_repl",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/class_queues.sv",
    "rtl/entry_walker.sv",
    "rtl/copy_walker.sv",
    "rtl/copy_emitter.sv",
    "rtl/credit_ledger.sv",
    "rtl/count_bank.sv",
    "rtl/refcount.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/perham_repl.sv"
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
    "files": ["models/fakeram_256x64.sv", "models/fakeram_256x128.sv", "tb/repl_model_pkg.sv", "tb/perham_repl_tb.sv"],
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
  "model": "tb/repl_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_copy_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
