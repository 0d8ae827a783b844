{
  "top": "sst_top",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/win_encoder.sv",
    "rtl/bang_bang_filter.sv",
    "rtl/hist_bank.sv",
    "rtl/strobe_loop.sv",
    "rtl/smoothing_kernel.sv",
    "rtl/eye_estimator.sv",
    "rtl/ring_node.sv",
    "rtl/lane_control.sv",
    "rtl/code_output.sv",
    "rtl/sst_lane.sv",
    "rtl/top_control.sv",
    "rtl/clkpin_loop.sv",
    "rtl/results_unit.sv",
    "rtl/ring_side.sv",
    "rtl/ring_core.sv",
    "rtl/ring_master.sv",
    "rtl/sst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "sst_tb",
    "files": [
      "tb/sst_tb_pkg.sv",
      "tb/sst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=interval",
      "+test=estimator",
      "+test=loops",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=saturation +sram_preload=tests/cases/saturation_sram.hex",
      "+test=kernel +sram_preload=tests/cases/kernel_sram.hex",
      "+test=mask",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sst_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sst_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.tcl",
    "sdc": [
      "constraints/sst_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pin_edge_rate_meps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}