{
  "top": "ccal48_tile",
  "files": [
    "rtl/ccal_tile_pkg.sv",
    "rtl/ccal_clock_gate.sv",
    "rtl/ccal_tile_carry_save.sv",
    "rtl/ccal_tile_compressor.sv",
    "rtl/ccal_tile_prefix_adder.sv",
    "rtl/ccal_tile_column.sv",
    "rtl/ccal_tile_command.sv",
    "rtl/ccal_tile_serializer.sv",
    "rtl/ccal_tile_weight_read.sv",
    "rtl/ccal_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ccal_tile_tb",
    "files": [
      "tb/ccal_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=correction",
      "+test=calibrate",
      "+test=extremes",
      "+test=drops",
      "+test=weights",
      "+test=workload",
      "+test=reset",
      "+test=block_end",
      "+test=random"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "model/ccal_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CCAL48",
    "CCAL_COLUMNS=48",
    "CCAL_TILE=ccal48_tile",
    "CCAL_TOP=ccal48_top"
  ]
}
