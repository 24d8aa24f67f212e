{
  "top": "longbill_tf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/link_rx.sv",
    "rtl/frame_timer.sv",
    "rtl/outer_binner.sv",
    "rtl/inner_binner.sv",
    "rtl/seed_issuer.sv",
    "rtl/divide_by_three.sv",
    "rtl/window_select.sv",
    "rtl/hit_choice.sv",
    "rtl/search_lane.sv",
    "rtl/fit_unit.sv",
    "rtl/track_arbiter.sv",
    "rtl/track_output.sv",
    "rtl/ring_chain.sv",
    "rtl/ring_core.sv",
    "rtl/register_ring.sv",
    "rtl/longbill_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "longbill_tf_tb",
    "files": [
      "tb/longbill_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=link_rules",
      "+test=overflow",
      "+test=ring_update",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=sram_stress",
      "+test=seed_matrix",
      "+test=ring_timing"
    ],
    "defines": []
  },
  "spec": "doc/plan.rst",
  "model": "model/longbill_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}