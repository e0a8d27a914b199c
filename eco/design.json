{
  "top": "gfc",
  "files": [
    "build/gfc-eco/rtl/gfc_sync.sv",
    "build/gfc-eco/rtl/gfc_reset_sync.sv",
    "build/gfc-eco/rtl/gfc_clock_gate.sv",
    "build/gfc-eco/rtl/gfc_sram_256x32.sv",
    "build/gfc-eco/rtl/gfc_sram_1024x8.sv",
    "build/gfc-eco/rtl/gfc_slot_ctrl.sv",
    "build/gfc-eco/rtl/gfc_canceller.sv",
    "build/gfc-eco/rtl/gfc_mac_lane.sv",
    "build/gfc-eco/rtl/gfc_tap_bank.sv",
    "build/gfc-eco/rtl/gfc_tx_line.sv",
    "build/gfc-eco/rtl/gfc_tx_history.sv",
    "build/gfc-eco/rtl/gfc_output_stage.sv",
    "build/gfc-eco/rtl/gfc_monitor.sv",
    "build/gfc-eco/rtl/gfc_pn_gen.sv",
    "build/gfc-eco/rtl/gfc_correlator.sv",
    "build/gfc-eco/rtl/gfc_capture.sv",
    "build/gfc-eco/rtl/gfc_estimator.sv",
    "build/gfc-eco/rtl/gfc_regfile.sv",
    "build/gfc-eco/rtl/gfc_reg_bridge.sv",
    "build/gfc-eco/rtl/gfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 11.022,
      "target_ns": 11.022
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gfc_tb",
    "files": [
      "build/gfc-eco/tb/gfc_model.sv",
      "build/gfc-eco/tb/gfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pn_phase",
      "+test=reset_smp,res_mute_reset_smp",
      "+test=reset_reg,res_alarm,res_mute_reset_reg",
      "+test=taps",
      "+test=long_delay,res_mute_edges",
      "+test=single_tap,res_mute_off",
      "+test=registers,res_mute_regs,res_mute_recover",
      "+test=spacing,res_mute_alarm",
      "+test=clip_mute,mute_pulse,res_mute_collide",
      "+test=fade",
      "+test=bandlimited"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/gfc-eco/tb/gfc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}