{
  "top": "vgc_top",
  "files": [
    "rtl/vgc_pkg.sv",
    "rtl/vgc_axil.sv",
    "rtl/vgc_clock_gate.sv",
    "rtl/vgc_coefbuf.sv",
    "rtl/vgc_control.sv",
    "rtl/vgc_correct.sv",
    "rtl/vgc_divider.sv",
    "rtl/vgc_egress.sv",
    "rtl/vgc_estimator.sv",
    "rtl/vgc_front.sv",
    "rtl/vgc_ingress.sv",
    "rtl/vgc_lane.sv",
    "rtl/vgc_loader.sv",
    "rtl/vgc_memory_clock_gate.sv",
    "rtl/vgc_pyramid.sv",
    "rtl/vgc_recombine.sv",
    "rtl/vgc_regfile.sv",
    "rtl/vgc_reset_sync.sv",
    "rtl/vgc_rowcache.sv",
    "rtl/vgc_sequencer.sv",
    "rtl/vgc_sram_128x64.sv",
    "rtl/vgc_sram_2048x39.sv",
    "rtl/vgc_sram_256x128.sv",
    "rtl/vgc_top.sv",
    "rtl/vgc_window.sv",
    "rtl/vgc_zone.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vgc_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "cells/ICGx5_ASAP7_75t_L.v",
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_128x64.v",
      "model/vgc_model_pkg.sv",
      "tb/vgc_tb_pkg.sv",
      "tb/vgc_tb_if.sv",
      "tb/vgc_env_pkg.sv",
      "tb/vgc_unused_taps_pkg.sv",
      "tb/vgc_tests_pkg.sv",
      "tb/vgc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_axil +seed=3",
      "+test=reset_both +seed=4",
      "+test=size_change",
      "+test=start_command",
      "+test=frame_cut",
      "+test=edges",
      "+test=windows",
      "+test=blend",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vgc_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
