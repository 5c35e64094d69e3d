{
  "top": "gusty_tof",
  "files": [
    "rtl/accum.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fft.sv",
    "rtl/link_if.sv",
    "rtl/mbist.sv",
    "rtl/mixer.sv",
    "rtl/peak.sv",
    "rtl/pkt_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/seq.sv",
    "rtl/sincos.sv",
    "rtl/smp_port.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/gusty_core.sv",
    "rtl/gusty_tof.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "smp_clk",
      "period_ns": 76.92,
      "target_ns": 76.92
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
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gusty_tof_tb",
    "files": [
      "tb/gusty_tof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/races"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_sample",
      "+test=bist",
      "+test=clipped",
      "+test=trigger",
      "+test=overrun",
      "+test=refused",
      "+test=offset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gusty_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
