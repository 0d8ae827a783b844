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
    "build/eco/src/rtl/results_unit.sv",
    "rtl/ring_side.sv",
    "build/eco/src/rtl/ring_core.sv",
    "build/eco/src/rtl/ring_master.sv",
    "build/eco/src/rtl/sst_top.sv"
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
      "build/eco/src/tb/sst_tb_pkg.sv",
      "build/eco/src/tb/sst_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=hazards +cases=build/eco/src/tests/cases",
      "+test=interval +cases=build/eco/src/tests/cases",
      "+test=estimator +cases=build/eco/src/tests/cases",
      "+test=loops +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=ring_reset +cases=build/eco/src/tests/cases",
      "+test=saturation +sram_preload=tests/cases/saturation_sram.hex +cases=build/eco/src/tests/cases",
      "+test=kernel +sram_preload=tests/cases/kernel_sram.hex +cases=build/eco/src/tests/cases",
      "+test=mask +cases=build/eco/src/tests/cases",
      "+test=sweep +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/sst_model.py",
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
