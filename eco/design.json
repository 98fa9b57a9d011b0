{
  "top": "zcr",
  "files": [
    "build/eco/src/rtl/zcr_pkg.sv",
    "build/eco/src/rtl/filter_coefficients_pkg.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/blender.sv",
    "build/eco/src/rtl/chroma_filter.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/coordinate_generator.sv",
    "build/eco/src/rtl/frame_sequencer.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/luma_filter.sv",
    "build/eco/src/rtl/output_stream.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/shading_gain.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/tile_writer.sv",
    "build/eco/src/rtl/window_reader.sv",
    "build/eco/src/rtl/zcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "zcr_tb",
    "files": [
      "build/eco/src/tb/apb_master.sv",
      "build/eco/src/tb/port_checker.sv",
      "build/eco/src/tb/stream_sink.sv",
      "build/eco/src/tb/stream_source.sv",
      "build/eco/src/tb/zcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/release_1_1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady_tele +seed=2",
      "+test=backpressure +seed=3",
      "+test=source_stalls +seed=4",
      "+test=max_transform +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=handback +seed=10",
      "+test=idle_lane +seed=11",
      "+test=commit_race +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/zcr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zcr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
