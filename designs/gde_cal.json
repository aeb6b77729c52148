{
  "top": "gde_cal",
  "files": [
    "rtl/common/gde_farrow_pkg.sv",
    "rtl/common/gde_clock_gate.sv",
    "rtl/common/gde_sram_256x32.sv",
    "rtl/common/gde_sram_32x46.sv",
    "rtl/common/gde_mul_signed.sv",
    "rtl/cal/gde_mul_pipe.sv",
    "rtl/cal/gde_cal_fifo.sv",
    "rtl/cal/gde_cal_input.sv",
    "rtl/cal/gde_cal_corr.sv",
    "rtl/cal/gde_cordic.sv",
    "rtl/cal/gde_cal_fit.sv",
    "rtl/cal/gde_cal_loop.sv",
    "rtl/cal/gde_cal_split.sv",
    "rtl/cal/gde_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfe_clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    }
  ],
  "reset": {
    "port": "dfe_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gde_tb",
    "files": [
      "rtl/common/gde_rf_128x64.sv",
      "rtl/slice/gde_saturate.sv",
      "rtl/slice/gde_horner_step.sv",
      "rtl/slice/gde_farrow.sv",
      "rtl/slice/gde_slice_coef.sv",
      "rtl/slice/gde_slice_fd.sv",
      "rtl/slice/gde_slice_td.sv",
      "rtl/slice/gde_slice.sv",
      "rtl/common/gde_sync2.sv",
      "rtl/common/gde_reset_sync.sv",
      "rtl/top/gde_reset_ctrl.sv",
      "rtl/top/gde_apb_bridge.sv",
      "rtl/top/gde_regfile.sv",
      "rtl/top/gde_coef_store.sv",
      "rtl/top/gde_broadcast.sv",
      "rtl/top/gde_sequencer.sv",
      "rtl/top/gde_top.sv",
      "tb/gde_tb_pkg.sv",
      "tb/gde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=calibration",
      "+test=commits",
      "+test=registers",
      "+test=resets",
      "+test=traffic",
      "+test=partitions",
      "+test=abort",
      "+test=random +seed=2",
      "+test=resets +seed=2",
      "+test=random +seed=3 +verilator+rand+reset+2"
    ],
    "instance": "dut.u_cal"
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gde_cal/config.mk",
    "sdc": [
      "constraints/gde_cal_func.sdc"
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
