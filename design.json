{
  "top": "crossbeam_stab",
  "files": [
    "rtl/cbs_pkg.sv",
    "rtl/cbs_clock_gate.sv",
    "rtl/cbs_reset_sync.sv",
    "rtl/cbs_tile_bank.sv",
    "rtl/cbs_phase_bank.sv",
    "rtl/cbs_line_bank.sv",
    "rtl/cbs_capture_window_table.sv",
    "rtl/cbs_capture_multiplier.sv",
    "rtl/cbs_capture_region.sv",
    "rtl/cbs_capture.sv",
    "rtl/cbs_twiddle.sv",
    "rtl/cbs_butterfly.sv",
    "rtl/cbs_transform_hazard.sv",
    "rtl/cbs_transform.sv",
    "rtl/cbs_cordic.sv",
    "rtl/cbs_cross_power_multiply.sv",
    "rtl/cbs_cross_power.sv",
    "rtl/cbs_divider.sv",
    "rtl/cbs_peak.sv",
    "rtl/cbs_smoother.sv",
    "rtl/cbs_warp_filter.sv",
    "rtl/cbs_warp.sv",
    "rtl/cbs_axil.sv",
    "rtl/cbs_status.sv",
    "rtl/cbs_sequencer.sv",
    "rtl/crossbeam_stab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "axil_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crossbeam_stab_tb",
    "files": [
      "tb/crossbeam_stab_tb.vlt",
      "tb/crossbeam_stab_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axil",
      "+test=frames",
      "+test=frames +case=full_scale",
      "+test=frames +case=boxes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crossbeam_stab.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}