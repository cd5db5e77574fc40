{
  "top": "bethel_dfe",
  "files": [
    "rtl/bethel_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_core_port.sv",
    "rtl/apb_slave.sv",
    "rtl/bethel_dfe.sv",
    "rtl/bist_compare.sv",
    "rtl/clock_gate.sv",
    "rtl/dfe_lane.sv",
    "rtl/error_signs.sv",
    "rtl/feedback_sum.sv",
    "rtl/feedforward_filter.sv",
    "rtl/gradient_share.sv",
    "rtl/history_fifo.sv",
    "rtl/history_ram.sv",
    "rtl/jtag_core_link.sv",
    "rtl/jtag_port.sv",
    "rtl/jtag_tap.sv",
    "rtl/jtag_tap_controller.sv",
    "rtl/jtag_tap_link.sv",
    "rtl/jtag_tap_registers.sv",
    "rtl/label_register.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/output_stage.sv",
    "rtl/product_table.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_ingress.sv",
    "rtl/symbol_slicer.sv",
    "rtl/sync_cell.sv",
    "rtl/tap_registers.sv",
    "rtl/tap_update.sv",
    "rtl/window_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bethel_dfe_tb",
    "files": [
      "tb/bethel_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apsk16",
      "+test=bubbles",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_jtag",
      "+test=reset_all",
      "+test=registers",
      "+test=jtag",
      "+test=bist_traffic +sram_fault=lane0.odd.a.3.1@2,lane2.even.b.12.0@3",
      "+test=config_change",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bethel_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "dfe_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/bethel_dfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_rate_mbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
