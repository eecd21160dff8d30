{
  "top": "tl1_bank",
  "files": [
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_sram_256x128.sv",
    "rtl/tl1_sram_128x64.sv",
    "rtl/tl1_sram_64x28.sv",
    "rtl/tl1_bank_index.sv",
    "rtl/tl1_bank_tags.sv",
    "rtl/tl1_bank_data.sv",
    "rtl/tl1_bank_victim.sv",
    "rtl/tl1_bank_conflict.sv",
    "rtl/tl1_bank_miss.sv",
    "rtl/tl1_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tl1_tb",
    "files": [
      "rtl/tl1_port_in.sv",
      "rtl/tl1_cfg.sv",
      "rtl/tl1_req_xbar.sv",
      "rtl/tl1_ret_xbar.sv",
      "rtl/tl1_l2_arb.sv",
      "rtl/tl1_alarm.sv",
      "rtl/tl1_passthru.sv",
      "rtl/tl1_top.sv",
      "tb/tl1_sim_pkg.sv",
      "tb/models/tl1_sensor_model.sv",
      "model/tl1_ref_pkg.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=victim",
      "+test=config",
      "+test=parity",
      "+test=alarm",
      "+test=reset",
      "+test=passthru",
      "+test=hit_behind_miss"
    ],
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tl1_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/tl1_bank.sdc"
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
