{
  "top": "bhaktapur_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_256x48.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_sram_64x64.sv",
    "rtl/eq_sram_512x32.sv",
    "rtl/eq_capture.sv",
    "rtl/eq_sample_bank.sv",
    "rtl/eq_param_bank.sv",
    "rtl/eq_chest_training.sv",
    "rtl/eq_whiten_rotate.sv",
    "rtl/eq_whiten_rsqrt.sv",
    "rtl/eq_whiten.sv",
    "rtl/eq_chest.sv",
    "rtl/eq_trellis_lane.sv",
    "rtl/eq_trellis_forward.sv",
    "rtl/eq_trellis_backward.sv",
    "rtl/eq_trellis.sv",
    "rtl/eq_extrinsic.sv",
    "rtl/eq_control_apb.sv",
    "rtl/eq_control_regs.sv",
    "rtl/eq_control_block.sv",
    "rtl/eq_control.sv",
    "rtl/eq_mbist.sv",
    "rtl/bhaktapur_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fe",
      "period_ns": 38.461,
      "target_ns": 38.461
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bhaktapur_eq_tb",
    "files": [
      "tb/tb_checks.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_fe_driver.sv",
      "tb/tb_decoder.sv",
      "tb/tb_bit_check.sv",
      "tb/tb_reset_checker.sv",
      "tb/bhaktapur_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gmsk",
      "+test=two_slots",
      "+test=stalls +seed=7",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_apb",
      "+test=overrun",
      "+test=bist",
      "+test=bist_return +bist_fault",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bhaktapur_eq.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}