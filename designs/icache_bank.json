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
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "icache_tb",
    "files": [
      "rtl/icache_reset.sv",
      "rtl/icache_fetch.sv",
      "rtl/icache_snoop.sv",
      "rtl/icache_retry.sv",
      "rtl/icache_fill.sv",
      "rtl/icache_ctrl.sv",
      "rtl/icache.sv",
      "tb/icache_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/icache_l2.sv",
      "tb/icache_ref.sv",
      "tb/icache_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fills",
      "+test=flush",
      "+test=resets",
      "+test=review_loop",
      "+test=review_fill",
      "+test=retry",
      "+test=sweep",
      "+test=victims"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/icache_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
