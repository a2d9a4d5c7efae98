{
  "top": "perham_repl_b8",
  "files": [
    "build/b8/src/rtl/sync_2ff.sv",
    "build/b8/src/rtl/reset_sync.sv",
    "build/b8/src/rtl/clock_gate.sv",
    "build/b8/src/rtl/sram_256x64.sv",
    "build/b8/src/rtl/sram_256x128.sv",
    "build/b8/src/rtl/sram_256x32.sv",
    "build/b8/src/rtl/class_queues.sv",
    "build/b8/src/rtl/entry_walker.sv",
    "build/b8/src/rtl/copy_walker.sv",
    "build/b8/src/rtl/copy_emitter.sv",
    "build/b8/src/rtl/credit_ledger.sv",
    "build/b8/src/rtl/count_bank.sv",
    "build/b8/src/rtl/refcount.sv",
    "build/b8/src/rtl/apb_bridge.sv",
    "build/b8/src/rtl/apb_regs.sv",
    "build/b8/src/rtl/perham_repl_b8.sv"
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
    "files": ["build/b8/src/models/fakeram_256x64.sv", "build/b8/src/models/fakeram_256x128.sv", "build/b8/src/models/fakeram7_256x32.sv", "build/b8/src/tb/repl_model_pkg.sv", "build/b8/src/tb/perham_repl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {"REPL_TOP": "perham_repl_b8", "REPL_COUNT_BANKS": "8", "REPL_BANK_QUEUE": "12", "REPL_WALK_SLOTS": "3"},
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
  "model": "build/b8/src/tb/repl_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config_b8.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_copy_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
