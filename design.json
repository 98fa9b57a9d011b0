{
  "top": "zcr",
  "files": [
    "rtl/zcr_pkg.sv",
    "rtl/filter_coefficients_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/blender.sv",
    "rtl/chroma_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/coordinate_generator.sv",
    "rtl/frame_sequencer.sv",
    "rtl/lane.sv",
    "rtl/luma_filter.sv",
    "rtl/output_stream.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/shading_gain.sv",
    "rtl/sram_256x128.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_writer.sv",
    "rtl/window_reader.sv",
    "rtl/zcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.870,
      "target_ns": 0.870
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
      "tb/apb_master.sv",
      "tb/port_checker.sv",
      "tb/stream_sink.sv",
      "tb/stream_source.sv",
      "tb/zcr_tb.sv"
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
