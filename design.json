{
  "top": "efg",
  "files": [
    "rtl/efg_pkg.sv",
    "rtl/efg_sync.sv",
    "rtl/efg_reset_sync.sv",
    "rtl/efg_clock_gate.sv",
    "rtl/efg_sram_512x64.sv",
    "rtl/efg_tile_store.sv",
    "rtl/efg_cdc_handshake.sv",
    "rtl/efg_apb.sv",
    "rtl/efg_control.sv",
    "rtl/efg_bitmap_writer.sv",
    "rtl/efg_line_buffer.sv",
    "rtl/efg_displacement.sv",
    "rtl/efg_issue_stop.sv",
    "rtl/efg_issue.sv",
    "rtl/efg_lane_select.sv",
    "rtl/efg_lane.sv",
    "rtl/efg_packer.sv",
    "rtl/efg_out_fifo.sv",
    "rtl/efg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efg_tb",
    "files": [
      "tb/efg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=latency",
      "+test=backpressure",
      "+test=clamp",
      "+test=base_rows",
      "+test=restart",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=1",
      "+test=backpressure +case=backpressure_toggle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/efg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_overhead_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}