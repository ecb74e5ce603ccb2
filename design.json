{
  "top": "zic_top",
  "files": [
    "rtl/zic_sync.sv",
    "rtl/zic_reset_sync.sv",
    "rtl/zic_clock_gate.sv",
    "rtl/zic_bist_collar.sv",
    "rtl/zic_sram.sv",
    "rtl/zic_mbist.sv",
    "rtl/zic_ring_node.sv",
    "rtl/zic_lane.sv",
    "rtl/zic_nlms.sv",
    "rtl/zic_zone.sv",
    "rtl/zic_ingress.sv",
    "rtl/zic_beamformer.sv",
    "rtl/zic_history.sv",
    "rtl/zic_energy.sv",
    "rtl/zic_broadcast.sv",
    "rtl/zic_egress.sv",
    "rtl/zic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "zic_tb",
    "files": [
      "tb/zic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=weights",
      "+test=paced",
      "+test=adapt_all",
      "+test=core_reset",
      "+test=ring_reset +ring_phase_ns=3.1",
      "+test=cuts",
      "+test=resets +seed=7 +ring_phase_ns=29.5",
      "+test=backpressure +seed=3",
      "+test=registers +ring_phase_ns=17.9",
      "+test=bounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "zic_zone"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zic_top/config.mk",
    "sdc": [
      "constraints/zic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_finish_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
