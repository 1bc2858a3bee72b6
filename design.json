{
  "top": "amf_chip",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/lockup_latch.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x64.v",
    "rtl/adc_capture.v",
    "rtl/burst_capture.v",
    "rtl/cdc_fifo.v",
    "rtl/conv_array.v",
    "rtl/conv_lane.v",
    "rtl/ddc.v",
    "rtl/magnitude.v",
    "rtl/mbist.v",
    "rtl/reciprocal.v",
    "rtl/reg_ring.v",
    "rtl/solver.v",
    "rtl/solver_mac.v",
    "rtl/solver_round.v",
    "rtl/video_out.v",
    "rtl/amf_core.v",
    "rtl/amf_chip.v"
  ],
  "inc": [],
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
      "+test=taps4_7",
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
