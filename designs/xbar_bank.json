{
  "top": "xbar_bank",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/cellbuf.sv",
    "rtl/bank_wr.sv",
    "rtl/qmgr.sv",
    "rtl/transit.sv",
    "rtl/out_arb.sv",
    "rtl/xbar_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9638,
      "target_ns": 0.9638
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tile_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/rst_dist.sv",
      "rtl/sram_64x64.sv",
      "rtl/in_port.sv",
      "rtl/alloc.sv",
      "rtl/xbar_plane.sv",
      "rtl/xbar.sv",
      "rtl/wbus.sv",
      "rtl/apb_regs.sv",
      "rtl/xbar_tile.sv",
      "model/xbar_ref_pkg.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=pushout",
      "+test=transit",
      "+test=backlog",
      "+test=transit_prio",
      "+test=errors",
      "+test=resets",
      "+test=apb",
      "+test=stamps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xbar_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbar_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
