{
  "top": "fbc_part",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_clock_mux.sv",
    "rtl/fbc_sram_512x32.sv",
    "rtl/fbc_cmul.sv",
    "rtl/fbc_delay_line.sv",
    "rtl/fbc_fir_bank.sv",
    "rtl/fbc_est_store.sv",
    "rtl/fbc_canceller.sv",
    "rtl/fbc_lms.sv",
    "rtl/fbc_coef_banks.sv",
    "rtl/fbc_swap_ctrl.sv",
    "rtl/fbc_part_regs.sv",
    "rtl/fbc_bist_collar.sv",
    "rtl/fbc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "rtl/fbc_sram_256x32.sv",
      "rtl/fbc_rx_port.sv",
      "rtl/fbc_gain.sv",
      "rtl/fbc_timer.sv",
      "rtl/fbc_reg_port.sv",
      "rtl/fbc_cfg_master.sv",
      "rtl/fbc_mbist_ctrl.sv",
      "rtl/fbc_sched_ram.sv",
      "rtl/fbc_test_clock.sv",
      "rtl/fbc_top.sv",
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=tdd",
      "+test=cadence",
      "+test=beam",
      "+test=regs",
      "+test=resets",
      "+test=mbist",
      "+test=first_swap",
      "+test=guard_fill",
      "+test=delay_change",
      "+test=mirror",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fbc_part.cfg.tcl",
    "sdc": [
      "constraints/fbc_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
