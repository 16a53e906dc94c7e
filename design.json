{
  "top": "usakos_llr",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_sync.sv",
    "rtl/llr_reset_sync.sv",
    "rtl/llr_icg.sv",
    "rtl/llr_div_gate.sv",
    "rtl/llr_clock_mux.sv",
    "rtl/llr_clock_reset.sv",
    "rtl/llr_sram_256x128.sv",
    "rtl/llr_eg_port.sv",
    "rtl/llr_flit_builder.sv",
    "rtl/llr_tx_issue.sv",
    "rtl/llr_replay_ctrl.sv",
    "rtl/llr_replay_buffer.sv",
    "rtl/llr_tx_link.sv",
    "rtl/llr_rx_link.sv",
    "rtl/llr_rx_buffer.sv",
    "rtl/llr_ack_ctrl.sv",
    "rtl/llr_apb_regs.sv",
    "rtl/usakos_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usakos_llr_tb",
    "files": [
      "tb/llr_bench_pkg.sv",
      "tb/llr_ref_model.sv",
      "tb/llr_apb_master.sv",
      "tb/llr_crossbar_model.sv",
      "tb/llr_far_end.sv",
      "tb/llr_link_channel.sv",
      "tb/usakos_llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=goback",
      "+test=selective",
      "+test=errors",
      "+test=credits",
      "+test=ingress",
      "+test=window",
      "+test=modes",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=restart",
      "+test=apb",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llr_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/usakos_llr_func.sdc"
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
