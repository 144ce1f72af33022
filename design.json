{
  "top": "vtmp",
  "files": [
    "rtl/vtmp_sync.sv",
    "rtl/vtmp_reset_sync.sv",
    "rtl/vtmp_clock_gate.sv",
    "rtl/vtmp_sram_256x128.sv",
    "rtl/vtmp_sram_128x64.sv",
    "rtl/vtmp_data_store.sv",
    "rtl/vtmp_rx_steer.sv",
    "rtl/vtmp_rspq.sv",
    "rtl/vtmp_release.sv",
    "rtl/vtmp_readahead.sv",
    "rtl/vtmp_ingress.sv",
    "rtl/vtmp_tx_framer.sv",
    "rtl/vtmp_regs.sv",
    "rtl/vtmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vtmp_tb",
    "files": ["tb/vtmp_model.sv", "tb/vtmp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=late",
      "+test=ring",
      "+test=readahead +seeds=1,14,15,19",
      "+test=readahead_full",
      "+test=core_reset +seeds=1,12",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=random +seeds=1,12,15,16",
      "+test=random +seed=2 +rsp_credits=2",
      "+test=random +seed=3 +rsp_credits=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vtmp_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vtmp_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
