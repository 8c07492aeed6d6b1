{
  "top": "mti",
  "files": [
    "rtl/mti_sync.sv",
    "rtl/mti_reset_sync.sv",
    "rtl/mti_clock_gate.sv",
    "rtl/mti_sram_256x64.sv",
    "rtl/mti_sram_1024x64.sv",
    "rtl/mti_echo_in.sv",
    "rtl/mti_phasor.sv",
    "rtl/mti_burst.sv",
    "rtl/mti_farrow.sv",
    "rtl/mti_derotate.sv",
    "rtl/mti_align.sv",
    "rtl/mti_range_smooth.sv",
    "rtl/mti_cordic_vector.sv",
    "rtl/mti_cordic_rotate.sv",
    "rtl/mti_sweep_store.sv",
    "rtl/mti_estimate.sv",
    "rtl/mti_cancel.sv",
    "rtl/mti_sweep_ctrl.sv",
    "rtl/mti_regs.sv",
    "rtl/mti_settings_cdc.sv",
    "rtl/mti.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mti_tb",
    "files": [
      "tb/mti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=dr_align",
      "+case=dr_recursion",
      "+case=dr_settings",
      "+case=dr_missed",
      "+case=dr_worst",
      "+case=apb",
      "+case=dr_reset",
      "+case=dr_reset_core",
      "+case=dr_reset_apb",
      "+case=dr_reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mti_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mti_func.sdc",
      "constraints/mti_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
