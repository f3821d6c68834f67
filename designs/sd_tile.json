{
  "top": "sd_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_32x46.sv",
    "rtl/tile/channel_multiples.sv",
    "rtl/tile/channel_store.sv",
    "rtl/tile/child_difference.sv",
    "rtl/tile/first_magnitude.sv",
    "rtl/tile/leaf_list.sv",
    "rtl/tile/level_stack.sv",
    "rtl/tile/llr_unit.sv",
    "rtl/tile/metric_unit.sv",
    "rtl/tile/min_finder.sv",
    "rtl/tile/min_select4.sv",
    "rtl/tile/nearest_point.sv",
    "rtl/tile/node_proc.sv",
    "rtl/tile/region_compare.sv",
    "rtl/tile/region_offset.sv",
    "rtl/tile/root_row.sv",
    "rtl/tile/rounded_magnitude.sv",
    "rtl/tile/sd_tile.sv",
    "rtl/tile/square7.sv",
    "rtl/tile/term_select.sv",
    "rtl/tile/tile_input.sv",
    "rtl/tile/tile_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sd_tile_tb",
    "files": [
      "tb/sd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=config +seed=2",
      "+test=weak",
      "+test=matrix",
      "+test=matrix +seed=2",
      "+test=reset",
      "+test=first_after_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/sd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sd_tile/setup.tcl",
    "sdc": [
      "constraints/sd_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Staggered Sphere Decoding for MIMO detection"
    ]
  }
}