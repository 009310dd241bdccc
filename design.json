{
  "top": "belfry_cpd",
  "files": [
    "rtl/ahb_control.sv",
    "rtl/bank_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/hybrid_decoder.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_pager.sv",
    "rtl/lane_ram.sv",
    "rtl/null_expander.sv",
    "rtl/ordered_merge.sv",
    "rtl/page_ingress.sv",
    "rtl/reset_sync.sv",
    "rtl/row_bank.sv",
    "rtl/row_crossbar.sv",
    "rtl/row_output.sv",
    "rtl/sync_bit.sv",
    "rtl/unpack_lane.sv",
    "rtl/belfry_cpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belfry_cpd_tb",
    "files": [
      "tb/belfry_cpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=widths",
      "+test=interleave +then=groups",
      "+test=errors",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=apply",
      "+test=workload",
      "+test=ahb",
      "+test=interleave +seed=2",
      "+test=reset_core +seed=3 +case=groups +then=page_turns,long_count",
      "+test=boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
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
