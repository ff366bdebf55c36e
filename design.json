{
  "top": "dsc_chip",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_best_entry.sv",
    "rtl/dsc_best_merge.sv",
    "rtl/dsc_bist_ctrl.sv",
    "rtl/dsc_bit_packer.sv",
    "rtl/dsc_chip.sv",
    "rtl/dsc_clock_buf.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_clock_mux.sv",
    "rtl/dsc_color_error.sv",
    "rtl/dsc_core.sv",
    "rtl/dsc_element.sv",
    "rtl/dsc_fallback_select.sv",
    "rtl/dsc_gearbox.sv",
    "rtl/dsc_history_select.sv",
    "rtl/dsc_ich.sv",
    "rtl/dsc_mbist.sv",
    "rtl/dsc_midpoint.sv",
    "rtl/dsc_mmap_last.sv",
    "rtl/dsc_mmap_setup.sv",
    "rtl/dsc_mmap_start.sv",
    "rtl/dsc_mmap_step.sv",
    "rtl/dsc_mode_budget.sv",
    "rtl/dsc_mode_decision.sv",
    "rtl/dsc_mode_select.sv",
    "rtl/dsc_pixel_in.sv",
    "rtl/dsc_pixel_read.sv",
    "rtl/dsc_pixel_write.sv",
    "rtl/dsc_predictor.sv",
    "rtl/dsc_predictor_fetch.sv",
    "rtl/dsc_predictor_flatness.sv",
    "rtl/dsc_predictor_queue.sv",
    "rtl/dsc_predictor_sad.sv",
    "rtl/dsc_predictor_window.sv",
    "rtl/dsc_quant.sv",
    "rtl/dsc_quantizer.sv",
    "rtl/dsc_rate.sv",
    "rtl/dsc_rate_control.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_ring.sv",
    "rtl/dsc_round.sv",
    "rtl/dsc_scan_out.sv",
    "rtl/dsc_sram_bist.sv",
    "rtl/dsc_sram_sp1024.sv",
    "rtl/dsc_sram_tp1024.sv",
    "rtl/dsc_sram_tp256.sv",
    "rtl/dsc_substream_mux.sv",
    "rtl/dsc_sync2.sv",
    "rtl/dsc_toggle_sync.sv",
    "rtl/dsc_ycocg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "pix_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dsc_chip_tb",
    "files": [
      "tb/dsc_fault_pkg.sv",
      "tb/dsc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=frames",
      "+test=ich",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_ring",
      "+test=bist",
      "+test=bist_fault",
      "+test=bursts",
      "+test=input_error"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dsc_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
