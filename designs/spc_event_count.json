{
  "top": "spc_event_count",
  "files": [
    "rtl/spc_clock_gate.sv",
    "rtl/spc_event_count.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spc_event_count_tb",
    "files": [
      "tb/spc_event_count_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fourth_byte",
      "+test=upper_bits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
