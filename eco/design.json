{
  "top": "waxwing",
  "files": [
    "build/eco1/sources/rtl/waxwing_pkg.sv",
    "build/eco1/sources/rtl/angle_divider.sv",
    "build/eco1/sources/rtl/angle_history.sv",
    "build/eco1/sources/rtl/angle_merge.sv",
    "build/eco1/sources/rtl/clock_gate.sv",
    "build/eco1/sources/rtl/clock_mux.sv",
    "build/eco1/sources/rtl/echo_detect.sv",
    "build/eco1/sources/rtl/fit_collect.sv",
    "build/eco1/sources/rtl/fit_correlator.sv",
    "build/eco1/sources/rtl/fit_divider.sv",
    "build/eco1/sources/rtl/fit_engine.sv",
    "build/eco1/sources/rtl/fit_template_store.sv",
    "build/eco1/sources/rtl/fit_window_store.sv",
    "build/eco1/sources/rtl/lane_deskew.sv",
    "build/eco1/sources/rtl/lane_ebuf.sv",
    "build/eco1/sources/rtl/lane_rx.sv",
    "build/eco1/sources/rtl/motion_comp.sv",
    "build/eco1/sources/rtl/motion_line_flags.sv",
    "build/eco1/sources/rtl/point_out.sv",
    "build/eco1/sources/rtl/reg_bank.sv",
    "build/eco1/sources/rtl/reset_stage.sv",
    "build/eco1/sources/rtl/reset_sync.sv",
    "build/eco1/sources/rtl/sram_256x32.sv",
    "build/eco1/sources/rtl/sram_512x32.sv",
    "build/eco1/sources/rtl/sync_2ff.sv",
    "build/eco1/sources/rtl/time_counter.sv",
    "build/eco1/sources/rtl/waxwing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk1",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk2",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk3",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waxwing_tb",
    "files": [
      "build/eco1/sources/tb/waxwing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=ebuf",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=registers",
      "+test=encoder_limits",
      "+test=scan_lines",
      "+test=merge",
      "+test=backpressure",
      "+test=limits +case=sustained"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/sources/model/waxwing_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/waxwing_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
