{
  "top": "kde_engine",
  "files": [
    "build/reconfig/src/rtl/kde_icg.sv",
    "build/reconfig/src/rtl/kde_sram_icg.sv",
    "build/reconfig/src/rtl/kde_sync.sv",
    "build/reconfig/src/rtl/kde_reset_sync.sv",
    "build/reconfig/src/rtl/kde_norm.sv",
    "build/reconfig/src/rtl/kde_quant.sv",
    "build/reconfig/src/rtl/kde_accum_unit.sv",
    "build/reconfig/src/rtl/kde_accum.sv",
    "build/reconfig/src/rtl/kde_count_bank.sv",
    "build/reconfig/src/rtl/kde_smooth.sv",
    "build/reconfig/src/rtl/kde_pctl.sv",
    "build/reconfig/src/rtl/kde_lookup.sv",
    "build/reconfig/src/rtl/kde_lookup_bank.sv",
    "build/reconfig/src/rtl/kde_frame_ctrl.sv",
    "build/reconfig/src/rtl/kde_frames.sv",
    "build/reconfig/src/rtl/kde_regs.sv",
    "build/reconfig/src/rtl/kde_handshake.sv",
    "build/reconfig/src/rtl/kde_ahb.sv",
    "build/reconfig/src/rtl/kde_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kde_engine_tb",
    "files": [
      "build/reconfig/src/tb/kde_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/reconfig/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/reconfig/src/tests/cases",
      "+test=uniform +case_dir=build/reconfig/src/tests/cases",
      "+test=hot +case_dir=build/reconfig/src/tests/cases",
      "+test=stalls +seed=1 +case_dir=build/reconfig/src/tests/cases",
      "+test=stalls +seed=2 +case_dir=build/reconfig/src/tests/cases",
      "+test=replays +case_dir=build/reconfig/src/tests/cases",
      "+test=markers +case_dir=build/reconfig/src/tests/cases",
      "+test=errors +case_dir=build/reconfig/src/tests/cases",
      "+test=enable +case_dir=build/reconfig/src/tests/cases",
      "+test=reset_core +case_dir=build/reconfig/src/tests/cases",
      "+test=reset_fab +case_dir=build/reconfig/src/tests/cases",
      "+test=reset_both +seed=1 +case_dir=build/reconfig/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/reconfig/src/model/kde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/compact.mk",
    "sdc": [
      "constraints/kde_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
