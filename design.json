{
  "top": "daruma_ris",
  "files": [
    "rtl/ris_pkg.sv",
    "rtl/ris_ahb_slave.sv",
    "rtl/ris_buffer.sv",
    "rtl/ris_canceller.sv",
    "rtl/ris_cdc.sv",
    "rtl/ris_clock_gate.sv",
    "rtl/ris_code_bank.sv",
    "rtl/ris_corr_group.sv",
    "rtl/ris_corr_lane.sv",
    "rtl/ris_correlator.sv",
    "rtl/ris_csa_tree.sv",
    "rtl/ris_detector.sv",
    "rtl/ris_egress.sv",
    "rtl/ris_ingress.sv",
    "rtl/ris_notch.sv",
    "rtl/ris_notch_adapt.sv",
    "rtl/ris_regs.sv",
    "rtl/ris_reset_buffer.sv",
    "rtl/ris_reset_sync.sv",
    "rtl/ris_sram_1024x8.sv",
    "rtl/ris_sram_512x32.sv",
    "rtl/ris_sync.sv",
    "rtl/daruma_ris.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "chip_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "chip_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daruma_ris_tb",
    "files": [
      "tb/daruma_ris_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=track_drift,reset_settings_clean,near_tracks,reset_settings_sidelobe,sidelobe_pair,sidelobe_track,aborts",
      "+test=mask_modes,whole_segment,muted_floor,full_scale,muted_restart,settle_tracks,settle_requests",
      "+test=group7_block,set_change +hclk_ns=30",
      "+test=bus,second_change,settle_mask +watchdog_us=4000",
      "+test=reset_chip",
      "+test=reset_bus,missed_interrupt",
      "+test=reset_min,reset_code,reset_report,reset_settle +seed=1 +watchdog_us=8000",
      "+test=reports",
      "+test=commit_timing,settle_commits +hclk_ns=12.5",
      "+test=abort_count",
      "+test=dropped_reports +hclk_ns=4000"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/ris_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/daruma_ris_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
