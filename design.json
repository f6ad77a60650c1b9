{
  "top": "hopeite_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/hopeite_clocks.sv",
    "rtl/reset_ctrl.sv",
    "rtl/sram_tbuf.sv",
    "rtl/sram_spec.sv",
    "rtl/sram_twid.sv",
    "rtl/sram_ref.sv",
    "rtl/sram_trk.sv",
    "rtl/adc_fifo.sv",
    "rtl/capture_divider.sv",
    "rtl/capture_interp.sv",
    "rtl/capture.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_address.sv",
    "rtl/fft_segment_order.sv",
    "rtl/fft_magnitude.sv",
    "rtl/fft_spectra.sv",
    "rtl/fft_engine.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator_sum.sv",
    "rtl/correlator_load.sv",
    "rtl/correlator.sv",
    "rtl/tracker_fit_table.sv",
    "rtl/tracker_divider.sv",
    "rtl/tracker.sv",
    "rtl/scheduler.sv",
    "rtl/result_port.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/mbist.sv",
    "rtl/hopeite_core.sv",
    "rtl/hopeite_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hopeite_tb",
    "files": [
      "tb/hopeite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refload_spi",
      "+test=bist",
      "+test=resets",
      "+test=errors",
      "+test=bigshift",
      "+test=drift",
      "+test=clipped",
      "+test=fraction",
      "+test=fibers8",
      "+test=collisions", "+test=capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hopeite_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fiber_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
