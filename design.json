{
  "top": "icache",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/icache_bank_rotate.sv",
    "rtl/icache_bank_lru.sv",
    "rtl/icache_bank.sv",
    "rtl/icache_reset.sv",
    "rtl/icache_fetch.sv",
    "rtl/icache_snoop.sv",
    "rtl/icache_retry.sv",
    "rtl/icache_fill.sv",
    "rtl/icache_ctrl.sv",
    "rtl/icache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "icache_tb",
    "files": [
      "tb/icache_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/icache_l2.sv",
      "tb/icache_ref.sv",
      "tb/icache_tb.sv"
    ],
    "inc": [],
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
  "spec": "doc/interface.rst",
  "model": "tb/icache_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "icache_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/icache.sdc"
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
