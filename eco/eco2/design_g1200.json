{
  "top": "loach_ptm",
  "files": [
    "build/eco2/src/rtl/ptm_pkg.sv",
    "build/eco2/src/rtl/ptm_sync.sv",
    "build/eco2/src/rtl/ptm_reset_sync.sv",
    "build/eco2/src/rtl/ptm_clock_gate.sv",
    "build/eco2/src/rtl/ptm_sram.sv",
    "build/eco2/src/rtl/ptm_table_bank.sv",
    "build/eco2/src/rtl/ptm_cordic_rank.sv",
    "build/eco2/src/rtl/ptm_cordic.sv",
    "build/eco2/src/rtl/ptm_predistort.sv",
    "build/eco2/src/rtl/ptm_lane.sv",
    "build/eco2/src/rtl/ptm_align.sv",
    "build/eco2/src/rtl/ptm_shaper.sv",
    "build/eco2/src/rtl/ptm_encoder.sv",
    "build/eco2/src/rtl/ptm_chain_back.sv",
    "build/eco2/src/rtl/ptm_chain_ctrl.sv",
    "build/eco2/src/rtl/ptm_core_regs.sv",
    "build/eco2/src/rtl/ptm_reg_bridge.sv",
    "build/eco2/src/rtl/loach_ptm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "loach_ptm_tb",
    "files": [
      "build/eco2/src/tb/ptm_reference_pkg.sv",
      "build/eco2/src/tb/ptm_model_pkg.sv",
      "build/eco2/src/tb/loach_ptm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=align",
      "+test=drain",
      "+test=core_reset",
      "+test=core_reset_short",
      "+test=reg_reset",
      "+test=reg_reset_held",
      "+test=registers",
      "+test=gaps",
      "+test=saturation",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/ptm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_g1200.mk",
    "sdc": [
      "constraints/g1200/loach_ptm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ch0_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Obvious and non-obvious aspects of digital Self-Excited-Loops for SRF cavity control"
    ]
  }
}
