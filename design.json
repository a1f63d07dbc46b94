{
  "top": "neenah_idwt",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/sram_512x64.sv",
    "rtl/regs_snapshot.sv",
    "rtl/config_holder.sv",
    "rtl/event_sender.sv",
    "rtl/regs.sv",
    "rtl/hsynth_lane.sv",
    "rtl/hsynth_lanes.sv",
    "rtl/hsynth_buffer.sv",
    "rtl/hsynth_align.sv",
    "rtl/hsynth_order.sv",
    "rtl/hsynth_gearbox.sv",
    "rtl/hsynth.sv",
    "rtl/linemem.sv",
    "rtl/vlift.sv",
    "rtl/strip_queue.sv",
    "rtl/strip_write.sv",
    "rtl/strip_read.sv",
    "rtl/strip.sv",
    "rtl/chroma.sv",
    "rtl/raster.sv",
    "rtl/neenah_idwt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neenah_idwt_tb",
    "files": [
      "tb/neenah_idwt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate1280",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=sizes",
      "+test=formats",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/transform.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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