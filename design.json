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
      "+case=dr_missed",
      "+case=dr_worst +verilator+rand+reset+2 +verilator+seed+5",
      "+case=dr_settings +pclk_phase_ns=11.7",
      "+case=apb",
      "+case=dr_reset +pclk_phase_ns=7.9",
      "+case=dr_reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+case=dr_reset_apb +verilator+rand+reset+2 +verilator+seed+12 +pclk_phase_ns=1.7",
      "+case=dr_reset_both +verilator+rand+reset+2 +verilator+seed+13 +pclk_phase_ns=19.1",
      "+case=dr_reset_status +verilator+rand+reset+2 +verilator+seed+14"
    ],
    "timescale": "1ns/1ps"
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
      "constraints/mti_func.sdc"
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
