{
  "top": "hopeite_chip",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/hopeite_clocks.sv",
    "build/eco/src/rtl/reset_ctrl.sv",
    "build/eco/src/rtl/sram_tbuf.sv",
    "build/eco/src/rtl/sram_spec.sv",
    "build/eco/src/rtl/sram_twid.sv",
    "build/eco/src/rtl/sram_ref.sv",
    "build/eco/src/rtl/sram_trk.sv",
    "build/eco/src/rtl/adc_fifo.sv",
    "build/eco/src/rtl/capture_divider.sv",
    "build/eco/src/rtl/capture_interp.sv",
    "build/eco/src/rtl/capture.sv",
    "build/eco/src/rtl/fft_multiplier.sv",
    "build/eco/src/rtl/fft_butterfly.sv",
    "build/eco/src/rtl/fft_twiddle.sv",
    "build/eco/src/rtl/fft_address.sv",
    "build/eco/src/rtl/fft_segment_order.sv",
    "build/eco/src/rtl/fft_magnitude.sv",
    "build/eco/src/rtl/fft_spectra.sv",
    "build/eco/src/rtl/fft_engine.sv",
    "build/eco/src/rtl/correlator_lane.sv",
    "build/eco/src/rtl/correlator_sum.sv",
    "build/eco/src/rtl/correlator_load.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/tracker_fit_table.sv",
    "build/eco/src/rtl/tracker_divider.sv",
    "build/eco/src/rtl/tracker.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/result_port.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/regfile.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/hopeite_core.sv",
    "build/eco/src/rtl/hopeite_chip.sv"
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
      "build/eco/src/tb/hopeite_tb.sv"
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
      "+test=collisions",
      "+test=capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/hopeite_model.py",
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
