{
  "top": "icache_bank",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/icache_bank_rotate.sv",
    "rtl/icache_bank_lru.sv",
    "rtl/icache_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "icache_tb",
    "files": ["rtl/icache_reset.sv", "rtl/icache_fetch.sv", "rtl/icache_snoop.sv", "rtl/icache_fill.sv",
              "rtl/icache_ctrl.sv", "rtl/icache.sv", "tb/icache_tb.sv"],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 30,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/icache_bank.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
