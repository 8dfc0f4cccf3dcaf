{
  "top": "jd_top",
  "files": [
    "rtl/jd_sync.v",
    "rtl/jd_reset_sync.v",
    "rtl/jd_clock_gate.v",
    "rtl/jd_sram_1p.v",
    "rtl/jd_sram_2p.v",
    "rtl/jd_mac_lane.v",
    "rtl/jd_mac_array.v",
    "rtl/jd_rsqrt.v",
    "rtl/jd_sequencer.v",
    "rtl/jd_loader.v",
    "rtl/jd_bias_sinr.v",
    "rtl/jd_demapper.v",
    "rtl/jd_llr_out.v",
    "rtl/jd_ring.v",
    "rtl/jd_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_jd",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_jd_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_tb",
    "files": [
      "tb/jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=slot_length +seed=1",
      "+test=reset_mid_load +seed=1",
      "+test=reset_handshake +seed=1",
      "+test=reset_handshake +seed=2",
      "+test=reset_handshake +seed=3",
      "+test=ring_write_mid_slot +seed=1",
      "+test=reset_ring_alone +seed=1",
      "+test=registers +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/jd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
