{
  "top": "desna_fex",
  "files": [
    "rtl/fex_sram_256x64.sv",
    "rtl/fex_sram_256x32.sv",
    "rtl/fex_clock_gate.sv",
    "rtl/fex_sync.sv",
    "rtl/fex_reset_sync.sv",
    "rtl/fex_frame_ctrl.sv",
    "rtl/fex_apb_regs.sv",
    "rtl/fex_motion_loader.sv",
    "rtl/fex_fixup.sv",
    "rtl/fex_strip_loader.sv",
    "rtl/fex_gather.sv",
    "rtl/fex_lane_bank_input.sv",
    "rtl/fex_lane.sv",
    "rtl/fex_output.sv",
    "rtl/fex_xbus.sv",
    "rtl/desna_fex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "disp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "desna_fex_tb",
    "files": [
      "tb/desna_fex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=tile_edge",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_cdc",
      "+test=both_resets",
      "+test=apb",
      "+test=xbus",
      "+test=test_mode",
      "+test=alternating"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fex_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/desna_fex.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 1.6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
