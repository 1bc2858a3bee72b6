{
  "top": "amf_chip",
  "files": [
    "build/eco/rtl/sync_2ff.v",
    "build/eco/rtl/reset_sync.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/lockup_latch.v",
    "build/eco/rtl/sram_512x32.v",
    "build/eco/rtl/sram_256x64.v",
    "build/eco/rtl/sram_64x64.v",
    "build/eco/rtl/adc_capture.v",
    "build/eco/rtl/burst_capture.v",
    "build/eco/rtl/cdc_fifo.v",
    "build/eco/rtl/conv_array.v",
    "build/eco/rtl/conv_lane.v",
    "build/eco/rtl/ddc.v",
    "build/eco/rtl/magnitude.v",
    "build/eco/rtl/mbist.v",
    "build/eco/rtl/reciprocal.v",
    "build/eco/rtl/reg_ring.v",
    "build/eco/rtl/solver.v",
    "build/eco/rtl/solver_mac.v",
    "build/eco/rtl/solver_round.v",
    "build/eco/rtl/video_out.v",
    "build/eco/rtl/amf_core.v",
    "build/eco/rtl/amf_chip.v"
  ],
  "inc": [],
  "defines": [
    "AMF_STICKY_OVERFLOW",
    "AMF_LANES=4"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "amf_tb",
    "files": [
      "tb/amf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=taps4_7 +verilator+error+limit+100000",
      "+test=testmode",
      "+test=tapchange",
      "+test=mbist",
      "+test=mbist_fail +fault=taps1",
      "+test=mbist_fail +fault=taps0",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2",
      "+test=resets +seed=7 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/amf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
