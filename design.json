{
  "top": "dsfb",
  "files": [
    "rtl/dsfb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/rf_128x64.sv",
    "rtl/rast_ingress.sv",
    "rtl/write_ingress.sv",
    "rtl/version_table.sv",
    "rtl/tag_store.sv",
    "rtl/fill_evict.sv",
    "rtl/write_path.sv",
    "rtl/cache_bank.sv",
    "rtl/quad_xbar.sv",
    "rtl/read_path.sv",
    "rtl/order_queue.sv",
    "rtl/wake_scoreboard.sv",
    "rtl/csr.sv",
    "rtl/reg_port.sv",
    "rtl/dsfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsfb_tb",
    "files": [
      "tb/dsfb_ref.sv",
      "tb/dsfb_l2.sv",
      "tb/dsfb_protocol.sv",
      "tb/dsfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=overflow",
      "+test=fill_evict",
      "+test=bank",
      "+test=errors",
      "+test=regport",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dsfb_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
