{
  "top": "lipari_demod",
  "files": [
    "rtl/lipari_pkg.sv",
    "rtl/bank_collar.sv",
    "rtl/bank_ctrl.sv",
    "rtl/bank_writer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/cordic.sv",
    "rtl/demapper.sv",
    "rtl/detector.sv",
    "rtl/estimator.sv",
    "rtl/fifo_sync.sv",
    "rtl/front_end.sv",
    "rtl/input_capture.sv",
    "rtl/input_unit.sv",
    "rtl/lane.sv",
    "rtl/lane_complex_multiplier.sv",
    "rtl/lane_dot_product.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_fir.sv",
    "rtl/lane_loop.sv",
    "rtl/lane_pilot.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_reciprocal.sv",
    "rtl/lipari_core.sv",
    "rtl/lipari_demod.sv",
    "rtl/lockup_latch.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/output_unit.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/phasor_rom.sv",
    "rtl/pilot_collar.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/scheduler.sv",
    "rtl/slot_control.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_pilot.sv",
    "rtl/sync_cell.sv",
    "rtl/tap_controller.sv",
    "rtl/tap_registers.sv",
    "rtl/test_ctrl.sv",
    "rtl/word_decoder.sv",
    "rtl/word_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "sample_clk",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "jtag_tck",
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
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lipari_tb",
    "files": [
      "tb/sample_driver.sv",
      "tb/jtag_driver.sv",
      "tb/soft_monitor.sv",
      "tb/soft_scoreboard.sv",
      "tb/lipari_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=plans",
      "+test=wide",
      "+test=mixed",
      "+test=early_strobe",
      "+test=outrun",
      "+test=wrap",
      "+test=lead",
      "+test=resets",
      "+test=notap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lipari.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}