{
  "top": "vtmp",
  "files": [
    "build/eco1/rtl/vtmp_sync.sv",
    "build/eco1/rtl/vtmp_reset_sync.sv",
    "build/eco1/rtl/vtmp_clock_gate.sv",
    "build/eco1/rtl/vtmp_sram_256x128.sv",
    "build/eco1/rtl/vtmp_sram_128x64.sv",
    "build/eco1/rtl/vtmp_data_store.sv",
    "build/eco1/rtl/vtmp_rx_steer.sv",
    "build/eco1/rtl/vtmp_rspq.sv",
    "build/eco1/rtl/vtmp_release.sv",
    "build/eco1/rtl/vtmp_readahead.sv",
    "build/eco1/rtl/vtmp_ingress.sv",
    "build/eco1/rtl/vtmp_tx_framer.sv",
    "build/eco1/rtl/vtmp_regs.sv",
    "build/eco1/rtl/vtmp.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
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
    }
  ],
  "bench": {
    "top": "vtmp_tb",
    "files": [
      "build/eco1/tb/vtmp_model.sv",
      "build/eco1/tb/vtmp_tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=late +then=fill_stream",
      "+test=ring +then=write_head_order",
      "+test=readahead +seeds=1,14,15,19 +then=readahead_lead",
      "+test=readahead_full",
      "+test=core_reset +seeds=1,12 +then=pending_hits",
      "+test=fabric_reset +then=crossing_resets",
      "+test=ahb +then=release_burst",
      "+test=random +seeds=1,12,15,16",
      "+test=random +seed=2 +rsp_credits=2",
      "+test=random +seed=3 +rsp_credits=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/tb/vtmp_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vtmp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}