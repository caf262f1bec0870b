{
  "top": "neath_vfb",
  "files": [
    "rtl/vfb_sync.sv",
    "rtl/vfb_reset_sync.sv",
    "rtl/vfb_clock_gate.sv",
    "rtl/vfb_clock_mux.sv",
    "rtl/vfb_revision.sv",
    "rtl/vfb_scan_hold.sv",
    "rtl/vfb_sram.sv",
    "rtl/vfb_video_ingest.sv",
    "rtl/vfb_async_fifo.sv",
    "rtl/vfb_bank.sv",
    "rtl/vfb_history.sv",
    "rtl/vfb_grid_table.sv",
    "rtl/vfb_sequencer.sv",
    "rtl/vfb_crossbar.sv",
    "rtl/vfb_range_shift.sv",
    "rtl/vfb_lane.sv",
    "rtl/vfb_reduce.sv",
    "rtl/vfb_engine.sv",
    "rtl/vfb_det_out.sv",
    "rtl/vfb_spi_target.sv",
    "rtl/vfb_regs.sv",
    "rtl/vfb_core.sv",
    "rtl/neath_vfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "vid_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "neath_vfb_tb",
    "files": [
      "model/vfb_model.sv",
      "tb/vfb_bench_pkg.sv",
      "tb/vfb_pins.sv",
      "tb/vfb_runs_pkg.sv",
      "tb/vfb_pin_probe.sv",
      "tb/vfb_det_sink.sv",
      "tb/neath_vfb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=edges",
      "+test=short_lines",
      "+test=stalls",
      "+test=settings",
      "+test=overload",
      "+test=reset_engine",
      "+test=reset_ingest",
      "+test=reset_detect",
      "+test=reset_chip",
      "+test=irq_record"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/vfb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
