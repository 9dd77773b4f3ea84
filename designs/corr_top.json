{
  "top": "corr_top",
  "files": [
    "rtl/common/corr_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/sram_code.sv",
    "rtl/common/sram_coherent.sv",
    "rtl/common/sram_incoherent.sv",
    "rtl/channel/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corr_tb",
    "files": [
      "tb/corr_tb_stimulus.sv",
      "tb/corr_tb_model.sv",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=intervals",
      "+test=codes",
      "+test=retrack,last_lag",
      "+test=sidelobe",
      "+test=resets,core_reset",
      "+test=resets +fab_period_ns=50",
      "+test=backpressure,packet_order",
      "+test=packets",
      "+test=contention,loop_loads",
      "+test=stops",
      "+test=shortest"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "corr_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_top/config.mk",
    "sdc": [
      "constraints/corr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Binary-Offset-Carrier modulation techniques with applications in satellite navigation systems",
      "Advanced Global Navigation Satellite System Receiver Design"
    ]
  }
}
