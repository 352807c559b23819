{
  "top": "dpa_top",
  "files": [
    "rtl/dpa_clock_gate.v",
    "rtl/dpa_sync.v",
    "rtl/dpa_reset_sync.v",
    "rtl/dpa_xorshift.v",
    "rtl/dpa_lane_decode.v",
    "rtl/dpa_lane_product.v",
    "rtl/dpa_lane_maximum.v",
    "rtl/dpa_lane_align.v",
    "rtl/dpa_lane_sum.v",
    "rtl/dpa_lane_accum.v",
    "rtl/dpa_lane.v",
    "rtl/dpa_tile.v",
    "rtl/dpa_sram_256x128.v",
    "rtl/dpa_sram_256x64.v",
    "rtl/dpa_sram_128x64.v",
    "rtl/dpa_bnet_stage.v",
    "rtl/dpa_bnet.v",
    "rtl/dpa_fill.v",
    "rtl/dpa_seq.v",
    "rtl/dpa_result.v",
    "rtl/dpa_apb.v",
    "rtl/dpa_top.v"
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
      "tb/dpa_tb_pkg.sv",
      "tb/dpa_scoreboard_pkg.sv",
      "tb/dpa_tb.sv"
    ],
    "inc": [
      "tests/cases"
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
    "config": "flow/dpa_top/config.mk",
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
