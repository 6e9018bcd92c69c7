{
  "top": "ccal48_top",
  "files": [
    "rtl/ccal_tile_pkg.sv",
    "rtl/ccal_top_pkg.sv",
    "rtl/ccal_clock_gate.sv",
    "rtl/ccal_tile_carry_save.sv",
    "rtl/ccal_tile_compressor.sv",
    "rtl/ccal_tile_prefix_adder.sv",
    "rtl/ccal_tile_column.sv",
    "rtl/ccal_tile_command.sv",
    "rtl/ccal_tile_serializer.sv",
    "rtl/ccal_tile_weight_read.sv",
    "rtl/ccal_tile.sv",
    "rtl/ccal_sync.sv",
    "rtl/ccal_reset_sync.sv",
    "rtl/ccal_ring_node.sv",
    "rtl/ccal_registers.sv",
    "rtl/ccal_config_sync.sv",
    "rtl/ccal_status_sync.sv",
    "rtl/ccal_sequencer.sv",
    "rtl/ccal_selftest.sv",
    "rtl/ccal_window.sv",
    "rtl/ccal_fifo.sv",
    "rtl/ccal_merge.sv",
    "rtl/ccal_signature.sv",
    "rtl/ccal_broadcast.sv",
    "rtl/ccal_read_chain.sv",
    "rtl/ccal_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccal_top_tb",
    "files": [
      "tb/ccal_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=correction",
      "+test=calibrate",
      "+test=workload",
      "+test=ring",
      "+test=alignment",
      "+test=alignment_under_stall",
      "+test=refusals",
      "+test=selftest_exits",
      "+test=mode_change",
      "+test=resets",
      "+test=backpressure",
      "+test=readback"
    ]
  },
  "spec": "doc/top.rst",
  "model": "model/ccal_model.py",
  "macros": [
    "ccal48_tile"
  ],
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
