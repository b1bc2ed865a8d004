{
  "top": "fbc_top",
  "files": [
    "build/eco3/src/rtl/fbc_pkg.sv",
    "build/eco3/src/rtl/fbc_sync.sv",
    "build/eco3/src/rtl/fbc_reset_sync.sv",
    "build/eco3/src/rtl/fbc_clock_gate.sv",
    "build/eco3/src/rtl/fbc_clock_mux.sv",
    "build/eco3/src/rtl/fbc_sram_512x32.sv",
    "build/eco3/src/rtl/fbc_sram_256x32.sv",
    "build/eco3/src/rtl/fbc_cmul.sv",
    "build/eco3/src/rtl/fbc_delay_line.sv",
    "build/eco3/src/rtl/fbc_fir_bank.sv",
    "build/eco3/src/rtl/fbc_est_store.sv",
    "build/eco3/src/rtl/fbc_canceller.sv",
    "build/eco3/src/rtl/fbc_lms.sv",
    "build/eco3/src/rtl/fbc_coef_banks.sv",
    "build/eco3/src/rtl/fbc_swap_ctrl.sv",
    "build/eco3/src/rtl/fbc_part_regs.sv",
    "build/eco3/src/rtl/fbc_bist_collar.sv",
    "build/eco3/src/rtl/fbc_part.sv",
    "build/eco3/src/rtl/fbc_rx_port.sv",
    "build/eco3/src/rtl/fbc_gain.sv",
    "build/eco3/src/rtl/fbc_timer.sv",
    "build/eco3/src/rtl/fbc_reg_port.sv",
    "build/eco3/src/rtl/fbc_cfg_master.sv",
    "build/eco3/src/rtl/fbc_mbist_ctrl.sv",
    "build/eco3/src/rtl/fbc_sched_ram.sv",
    "build/eco3/src/rtl/fbc_test_clock.sv",
    "build/eco3/src/rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/eco3/src/tb/fbc_tb_pkg.sv",
      "build/eco3/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases",
      "+test=tdd +cases=build/eco3/src/tests/cases",
      "+test=cadence +cases=build/eco3/src/tests/cases",
      "+test=beam +cases=build/eco3/src/tests/cases",
      "+test=regs +cases=build/eco3/src/tests/cases",
      "+test=resets +cases=build/eco3/src/tests/cases",
      "+test=mbist +cases=build/eco3/src/tests/cases",
      "+test=first_swap +then=delay_change +cases=build/eco3/src/tests/cases",
      "+test=err_sat +then=guard_fill +cases=build/eco3/src/tests/cases",
      "+test=mirror +cases=build/eco3/src/tests/cases",
      "+test=capture +cases=build/eco3/src/tests/cases",
      "+test=saturation +cases=build/eco3/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fbc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fbc_top.cfg.tcl",
    "sdc": [
      "constraints/fbc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
