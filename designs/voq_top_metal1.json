{
  "top": "voq_top",
  "files": [
    "build/metal1/source/rtl/common/*.v",
    "build/metal1/source/rtl/partition/*.v",
    "build/metal1/source/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_top_tb",
    "files": [
      "build/metal1/source/tb/models/fakeregfile_128x64.v",
      "build/metal1/source/model/voq_partition_model.sv",
      "build/metal1/source/model/voq_model.sv",
      "build/metal1/source/tb/voq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lag",
      "+test=threshold",
      "+test=hot_voq",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=same_voq",
      "+test=coalesce",
      "+test=age_counter,registers,metal1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ecn_threshold,ecn_slope,lfsr,ecn_congestion,ecn_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal1/source/model/voq_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "voq_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/voq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
