{
  "top": "eboli_seam",
  "files": [
    "rtl/eboli_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/select_first.sv",
    "rtl/select_min.sv",
    "rtl/sram_256x64.sv",
    "rtl/agg_tile.sv",
    "rtl/agg_array.sv",
    "rtl/census_word.sv",
    "rtl/sram_256x32.sv",
    "rtl/census.sv",
    "rtl/disp_select.sv",
    "rtl/frame_buffer.sv",
    "rtl/sync_cell.sv",
    "rtl/frame_ctrl.sv",
    "rtl/reg_port.sv",
    "rtl/seam_cost.sv",
    "rtl/seam_search.sv",
    "rtl/seam_trace.sv",
    "rtl/seam_dp.sv",
    "rtl/warp_mix.sv",
    "rtl/warp_offset.sv",
    "rtl/warp_blend.sv",
    "rtl/eboli_seam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eboli_seam_tb",
    "files": [
      "tb/eboli_seam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=band_alone",
      "+test=frame_alone",
      "+test=core_reset_even",
      "+test=core_reset_odd +stalls +seed=3",
      "+test=reg_reset",
      "+test=commits",
      "+test=left_negative",
      "+test=heights",
      "+test=errors +stalls +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eboli_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
