{
  "top": "abomey_iqp",
  "files": [
    "rtl/iqp_sync.sv",
    "rtl/iqp_reset_sync.sv",
    "rtl/iqp_clock_gate.sv",
    "rtl/iqp_prefilter_lane.sv",
    "rtl/iqp_prefilter.sv",
    "rtl/iqp_passthrough.sv",
    "rtl/iqp_sram_256x128.sv",
    "rtl/iqp_capture.sv",
    "rtl/iqp_channelizer.sv",
    "rtl/iqp_adapt_cmul.sv",
    "rtl/iqp_adapt_mac.sv",
    "rtl/iqp_adapt_norm.sv",
    "rtl/iqp_adapt_div.sv",
    "rtl/iqp_adapt_sums.sv",
    "rtl/iqp_adapt_update.sv",
    "rtl/iqp_adapt.sv",
    "rtl/iqp_taps.sv",
    "rtl/iqp_cdc_handshake.sv",
    "rtl/iqp_ahb_regs.sv",
    "rtl/abomey_iqp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "abomey_iqp_tb",
    "files": [
      "tb/abomey_iqp_tb_pkg.sv",
      "tb/abomey_iqp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=prefilter",
      "+test=adapt",
      "+test=offset",
      "+test=tone",
      "+test=lowsignal",
      "+test=abort",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake",
      "+test=ahb_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_converge_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}