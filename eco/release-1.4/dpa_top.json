{
  "top": "dpa_top",
  "files": [
    "build/dpa_top-fix/source/rtl/dpa_clock_gate.v",
    "build/dpa_top-fix/source/rtl/dpa_sync.v",
    "build/dpa_top-fix/source/rtl/dpa_reset_sync.v",
    "build/dpa_top-fix/source/rtl/dpa_xorshift.v",
    "build/dpa_top-fix/source/rtl/dpa_lane_decode.v",
    "build/dpa_top-fix/source/rtl/dpa_lane_product.v",
    "build/dpa_top-fix/source/rtl/dpa_lane_maximum.v",
    "build/dpa_top-fix/source/rtl/dpa_lane_align.v",
    "build/dpa_top-fix/source/rtl/dpa_lane_sum.v",
    "build/dpa_top-fix/source/rtl/dpa_lane_accum.v",
    "build/dpa_top-fix/source/rtl/dpa_lane.v",
    "build/dpa_top-fix/source/rtl/dpa_tile.v",
    "build/dpa_top-fix/source/rtl/dpa_sram_256x128.v",
    "build/dpa_top-fix/source/rtl/dpa_sram_256x64.v",
    "build/dpa_top-fix/source/rtl/dpa_sram_128x64.v",
    "build/dpa_top-fix/source/rtl/dpa_bnet_stage.v",
    "build/dpa_top-fix/source/rtl/dpa_bnet.v",
    "build/dpa_top-fix/source/rtl/dpa_fill.v",
    "build/dpa_top-fix/source/rtl/dpa_seq.v",
    "build/dpa_top-fix/source/rtl/dpa_result.v",
    "build/dpa_top-fix/source/rtl/dpa_apb.v",
    "build/dpa_top-fix/source/rtl/dpa_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dpa_tb",
    "files": [
      "model/dpa_model_pkg.sv",
      "build/dpa_top-fix/source/tb/dpa_tb_pkg.sv",
      "build/dpa_top-fix/source/tb/dpa_scoreboard_pkg.sv",
      "build/dpa_top-fix/source/tb/dpa_tb.sv"
    ],
    "inc": [
      "build/dpa_top-fix/source/tests/cases"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fp8_e4m3 +seed=1",
      "+test=fp8_e5m2_sr +seed=2",
      "+test=bf16 +seed=3",
      "+test=patterns +seed=4",
      "+test=seeds +seed=5",
      "+test=columns +seed=6",
      "+test=buffers +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset_clk +seed=9",
      "+test=reset_apb +seed=10",
      "+test=workload +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpa_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "dpa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpa_top-fix/config.mk",
    "sdc": [
      "constraints/dpa_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
