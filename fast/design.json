{
  "top": "kde_engine",
  "files": [
    "build/fast/src/rtl/kde_icg.sv",
    "build/fast/src/rtl/kde_sram_icg.sv",
    "build/fast/src/rtl/kde_sync.sv",
    "build/fast/src/rtl/kde_reset_sync.sv",
    "build/fast/src/rtl/kde_norm.sv",
    "build/fast/src/rtl/kde_quant.sv",
    "build/fast/src/rtl/kde_accum_unit.sv",
    "build/fast/src/rtl/kde_accum.sv",
    "build/fast/src/rtl/kde_count_bank.sv",
    "build/fast/src/rtl/kde_smooth.sv",
    "build/fast/src/rtl/kde_pctl.sv",
    "build/fast/src/rtl/kde_lookup.sv",
    "build/fast/src/rtl/kde_lookup_bank.sv",
    "build/fast/src/rtl/kde_frame_ctrl.sv",
    "build/fast/src/rtl/kde_frames.sv",
    "build/fast/src/rtl/kde_regs.sv",
    "build/fast/src/rtl/kde_handshake.sv",
    "build/fast/src/rtl/kde_ahb.sv",
    "build/fast/src/rtl/kde_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/src/tb/kde_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=hot",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=replays",
      "+test=markers",
      "+test=errors",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/kde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/fast.mk",
    "sdc": [
      "constraints/kde_engine_fast.func.sdc"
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
