{
  "top": "signal_wait_engine",
  "files": [
    "rtl/swe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/signal_wait_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "signal_wait_engine_tb",
    "files": ["tb/signal_wait_engine_tb.sv"],
    "inc": ["tb"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency"]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_acks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
