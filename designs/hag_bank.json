{
  "top": "hag_bank",
  "files": [
    "rtl/hag_pkg.sv",
    "rtl/hag_clock_gate.sv",
    "rtl/hag_sync.sv",
    "rtl/hag_reset_sync.sv",
    "rtl/hag_sram_2p.sv",
    "rtl/hag_adder.sv",
    "rtl/hag_bank_lookup.sv",
    "rtl/hag_bank_fifo.sv",
    "rtl/hag_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "huqin_hag_tb",
    "files": [
      "rtl/hag_apb_regs.sv",
      "rtl/hag_cdc.sv",
      "rtl/hag_ingress.sv",
      "rtl/hag_hash.sv",
      "rtl/hag_row_fifo.sv",
      "rtl/hag_distributor.sv",
      "rtl/hag_bloom.sv",
      "rtl/hag_egress.sv",
      "rtl/hag_ctrl.sv",
      "rtl/huqin_hag.sv",
      "tb/hag_tb_pkg.sv",
      "tb/huqin_hag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=same_key",
      "+test=uniform",
      "+test=spill",
      "+test=flush_backpressure",
      "+test=passes",
      "+test=restream",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hag_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hag_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
