{
  "top": "mspa_engine",
  "files": [
    "rtl/mspa_pkg.sv",
    "rtl/mspa_tables_pkg.sv",
    "rtl/mspa_clock_gate.sv",
    "rtl/mspa_sram_256x32.sv",
    "rtl/mspa_model_table.sv",
    "rtl/mspa_segment_ctrl.sv",
    "rtl/mspa_poly_eval.sv",
    "rtl/mspa_buffer_reader.sv",
    "rtl/mspa_fd_filter.sv",
    "rtl/mspa_fringe_rotator.sv",
    "rtl/mspa_combiner.sv",
    "rtl/mspa_phase_estimator.sv",
    "rtl/mspa_beam_fifo.sv",
    "rtl/mspa_engine_regs.sv",
    "rtl/mspa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mspa_tb",
    "files": [
      "rtl/mspa_beam_out.sv",
      "rtl/mspa_clock_mux.sv",
      "rtl/mspa_delay_buffer.sv",
      "rtl/mspa_epoch.sv",
      "rtl/mspa_lane_fifo.sv",
      "rtl/mspa_lane_rx.sv",
      "rtl/mspa_packer.sv",
      "rtl/mspa_regport.sv",
      "rtl/mspa_reset_sync.sv",
      "rtl/mspa_sram_512x64.sv",
      "rtl/mspa_sync.sv",
      "rtl/mspa_top.sv",
      "rtl/mspa_xbar.sv",
      "tb/mspa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_ready +seed=7",
      "+test=overrun",
      "+test=lane_stop",
      "+test=lane_reset",
      "+test=segments",
      "+test=epochs",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=wrap",
      "+test=lane_overflow +period_ns=40"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/spec.rst",
  "model": "model/mspa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/mspa_engine.func.sdc"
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
