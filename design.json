{
  "top": "gfc",
  "files": [
    "rtl/gfc_sync.sv",
    "rtl/gfc_reset_sync.sv",
    "rtl/gfc_clock_gate.sv",
    "rtl/gfc_sram_256x32.sv",
    "rtl/gfc_sram_1024x8.sv",
    "rtl/gfc_slot_ctrl.sv",
    "rtl/gfc_canceller.sv",
    "rtl/gfc_mac_lane.sv",
    "rtl/gfc_tap_bank.sv",
    "rtl/gfc_tx_line.sv",
    "rtl/gfc_tx_history.sv",
    "rtl/gfc_output_stage.sv",
    "rtl/gfc_monitor.sv",
    "rtl/gfc_pn_gen.sv",
    "rtl/gfc_correlator.sv",
    "rtl/gfc_capture.sv",
    "rtl/gfc_estimator.sv",
    "rtl/gfc_regfile.sv",
    "rtl/gfc_reg_bridge.sv",
    "rtl/gfc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 11.022, "target_ns": 11.022},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gfc_tb",
    "files": ["tb/gfc_model.sv", "tb/gfc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pn_phase",
      "+test=reset_smp",
      "+test=reset_reg,res_alarm",
      "+test=taps",
      "+test=long_delay",
      "+test=single_tap",
      "+test=registers",
      "+test=spacing",
      "+test=clip_mute,mute_pulse",
      "+test=fade",
      "+test=bandlimited"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gfc_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
