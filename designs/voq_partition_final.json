{
  "top": "voq_partition",
  "files": [
    "build/final/source/rtl/common/voq_clock_gate.v",
    "build/final/source/rtl/common/voq_sram_128x64.v",
    "build/final/source/rtl/partition/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "voq_top_tb",
    "files": [
      "build/final/source/rtl/common/voq_sync.v",
      "build/final/source/rtl/common/voq_reset_sync.v",
      "build/final/source/rtl/top/*.v",
      "build/final/source/tb/models/fakeregfile_128x64.v",
      "build/final/source/model/voq_partition_model.sv",
      "build/final/source/model/voq_model.sv",
      "build/final/source/tb/voq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_pipe0",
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
      "+test=age_counter,registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ecn_threshold,ecn_slope,lfsr,ecn_congestion,ecn_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/final/source/model/voq_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/voq_partition_func.sdc"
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
