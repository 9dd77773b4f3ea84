{
  "top": "corr_channel",
  "files": [
    "rtl/common/corr_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_code.sv",
    "rtl/common/sram_coherent.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_channel_tb",
    "files": [
      "tests/corr_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dumps +seed=2",
      "+test=registers +seed=3",
      "+test=lengths +seed=4",
      "+test=codes +seed=5",
      "+test=gaps +seed=6",
      "+test=stops +seed=7",
      "+test=resets +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_channel/config.mk",
    "sdc": [
      "constraints/corr_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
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
