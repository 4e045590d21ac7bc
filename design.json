{
  "top": "currant_msu",
  "files": [
    "rtl/msu_clock_gate.sv",
    "rtl/msu_sram_128x64.sv",
    "rtl/msu_sram_256x128.sv",
    "rtl/msu_sram_256x256.sv",
    "rtl/msu_skid.sv",
    "rtl/msu_decoder.sv",
    "rtl/msu_sequencer.sv",
    "rtl/msu_pixel_buffer.sv",
    "rtl/msu_neighbor.sv",
    "rtl/msu_predictor.sv",
    "rtl/msu_masks.sv",
    "rtl/msu_lane.sv",
    "rtl/msu_rank.sv",
    "rtl/currant_msu.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "currant_msu_tb",
    "files": [
      "tb/currant_msu_tb_pkg.sv",
      "tb/msu_stream_driver.sv",
      "tb/msu_result_monitor.sv",
      "tb/msu_port_checker.sv",
      "tb/currant_msu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=coding_order",
      "+test=wb_sweep",
      "+test=reconfig",
      "+test=extremes",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_pulse",
      "+test=record",
      "+test=idle",
      "+test=reset_gates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_32x32",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
