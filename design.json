{
  "top": "ivtc",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/vin_port.sv",
    "rtl/field_writer.sv",
    "rtl/luma_store.sv",
    "rtl/stats_engine.sv",
    "rtl/zone_tracker.sv",
    "rtl/cadence_vote.sv",
    "rtl/slip_sync.sv",
    "rtl/pairing_unit.sv",
    "rtl/ivtc_channel.sv",
    "rtl/fs_manager.sv",
    "rtl/csr_shadow.sv",
    "rtl/csr_regs.sv",
    "rtl/ivtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.936,
      "target_ns": 7.936
    },
    {
      "port": "clk_ctrl",
      "period_ns": 15.872,
      "target_ns": 15.872
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivtc_tb",
    "files": [
      "model/ivtc_model_pkg.sv",
      "tb/ivtc_tb_pkg.sv",
      "tb/fs_memory.sv",
      "tb/csr_manager.sv",
      "tb/video_source.sv",
      "tb/video_sink.sv",
      "tb/ivtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=zone_drop",
      "+test=still_cut",
      "+test=slip",
      "+test=pause",
      "+test=luma",
      "+test=faults",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=unlocked"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ivtc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/ivtc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst",
      "doc/units.rst"
    ]
  }
}
