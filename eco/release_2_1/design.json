{
  "top": "neenah_idwt",
  "files": [
    "build/r21/src/rtl/sync_2ff.sv",
    "build/r21/src/rtl/reset_sync.sv",
    "build/r21/src/rtl/ihp/clock_gate.sv",
    "build/r21/src/rtl/ihp/data_gate.sv",
    "build/r21/src/rtl/ihp/sram_1024x64.sv",
    "build/r21/src/rtl/regs_snapshot.sv",
    "build/r21/src/rtl/config_holder.sv",
    "build/r21/src/rtl/event_sender.sv",
    "build/r21/src/rtl/regs.sv",
    "build/r21/src/rtl/hsynth_lane.sv",
    "build/r21/src/rtl/hsynth_lanes.sv",
    "build/r21/src/rtl/hsynth_buffer.sv",
    "build/r21/src/rtl/hsynth_align.sv",
    "build/r21/src/rtl/hsynth_order.sv",
    "build/r21/src/rtl/hsynth_gearbox.sv",
    "build/r21/src/rtl/hsynth.sv",
    "build/r21/src/rtl/linemem.sv",
    "build/r21/src/rtl/vlift.sv",
    "build/r21/src/rtl/strip_queue.sv",
    "build/r21/src/rtl/strip_write.sv",
    "build/r21/src/rtl/strip_read.sv",
    "build/r21/src/rtl/strip.sv",
    "build/r21/src/rtl/chroma.sv",
    "build/r21/src/rtl/raster.sv",
    "build/r21/src/rtl/neenah_idwt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "build/r21/src/tb/neenah_idwt_tb.sv"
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
      "+test=registers",
      "+test=frame_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/transform.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_4k_135.sdc"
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
