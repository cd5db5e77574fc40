{
  "top": "dfe_lane",
  "files": [
    "rtl/bethel_pkg.sv",
    "rtl/dfe_lane.sv",
    "rtl/window_register.sv",
    "rtl/tap_registers.sv",
    "rtl/feedforward_filter.sv",
    "rtl/history_fifo.sv",
    "rtl/history_ram.sv",
    "rtl/gradient_share.sv",
    "rtl/bist_compare.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bethel_dfe_tb",
    "files": [
      "rtl/apb_bridge.sv",
      "rtl/apb_core_port.sv",
      "rtl/apb_slave.sv",
      "rtl/bethel_dfe.sv",
      "rtl/error_signs.sv",
      "rtl/feedback_sum.sv",
      "rtl/jtag_core_link.sv",
      "rtl/jtag_port.sv",
      "rtl/jtag_tap.sv",
      "rtl/jtag_tap_controller.sv",
      "rtl/jtag_tap_link.sv",
      "rtl/jtag_tap_registers.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/output_stage.sv",
      "rtl/product_table.sv",
      "rtl/reg_file.sv",
      "rtl/reset_sync.sv",
      "rtl/sample_ingress.sv",
      "rtl/symbol_slicer.sv",
      "rtl/sync_cell.sv",
      "rtl/tap_update.sv",
      "tb/bethel_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/dfe_lane_func.sdc"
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
