{
  "top": "umbrine_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_aon.sv",
    "rtl/rce_bank_port.sv",
    "rtl/rce_butterfly.sv",
    "rtl/rce_clamp.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_core.sv",
    "rtl/rce_crossbar.sv",
    "rtl/rce_ingress.sv",
    "rtl/rce_output.sv",
    "rtl/rce_smoother.sv",
    "rtl/rce_sram_256x128.sv",
    "rtl/rce_twiddle_multiplier.sv",
    "rtl/rce_twiddle_rom.sv",
    "rtl/umbrine_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "umbrine_rce_tb",
    "files": [
      "tb/rce_stream_checker.sv",
      "tb/umbrine_rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=extremes",
      "+test=stream",
      "+test=registers",
      "+test=power",
      "+test=aon_reset",
      "+test=resets",
      "+test=min_resets",
      "+test=frame_errors",
      "+test=abort",
      "+test=frame_tlast"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/umbrine_rce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
