{
  "top": "ntd",
  "files": [
    "rtl/ntd_pkg.sv",
    "rtl/ntd_clock_gate.sv",
    "rtl/ntd_sync.sv",
    "rtl/ntd_reset_sync.sv",
    "rtl/ntd_sram_256x32.sv",
    "rtl/ntd_sram_256x64.sv",
    "rtl/ntd_sram_256x128.sv",
    "rtl/ntd_ctrl.sv",
    "rtl/ntd_fill_cdc.sv",
    "rtl/ntd_cfg.sv",
    "rtl/ntd_sched.sv",
    "rtl/ntd_addr.sv",
    "rtl/ntd_index_fetch.sv",
    "rtl/ntd_bank_arb.sv",
    "rtl/ntd_cb_fetch.sv",
    "rtl/ntd_weight_seq.sv",
    "rtl/ntd_booth_encode.sv",
    "rtl/ntd_booth_mul.sv",
    "rtl/ntd_csa.sv",
    "rtl/ntd_csa_tree.sv",
    "rtl/ntd_interp.sv",
    "rtl/ntd_dot.sv",
    "rtl/ntd_activate.sv",
    "rtl/ntd_lane.sv",
    "rtl/ntd_return.sv",
    "rtl/ntd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "clk_fill",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fill_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntd_tb",
    "files": [
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/ntd_tb_pkg.sv",
      "tb/ntd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=mixed",
      "+test=backpressure",
      "+test=config",
      "+test=index_writes",
      "+test=fill_errors",
      "+test=reset_core",
      "+test=reset_fill",
      "+test=reset_both",
      "+test=reset_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ntd_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ntd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_texel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
