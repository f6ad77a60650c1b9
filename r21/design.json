{
  "top": "hopeite_chip",
  "files": [
    "build/r21/src/rtl/sync_2ff.sv",
    "build/r21/src/rtl/reset_sync.sv",
    "build/r21/src/rtl/clock_mux.sv",
    "build/r21/src/rtl/clock_gate.sv",
    "build/r21/src/rtl/hopeite_clocks.sv",
    "build/r21/src/rtl/reset_ctrl.sv",
    "build/r21/src/rtl/sram_tbuf.sv",
    "build/r21/src/rtl/sram_spec.sv",
    "build/r21/src/rtl/sram_twid.sv",
    "build/r21/src/rtl/sram_ref.sv",
    "build/r21/src/rtl/sram_trk.sv",
    "build/r21/src/rtl/adc_fifo.sv",
    "build/r21/src/rtl/capture_divider.sv",
    "build/r21/src/rtl/capture_interp.sv",
    "build/r21/src/rtl/capture.sv",
    "build/r21/src/rtl/fft_multiplier.sv",
    "build/r21/src/rtl/fft_butterfly.sv",
    "build/r21/src/rtl/fft_twiddle.sv",
    "build/r21/src/rtl/fft_address.sv",
    "build/r21/src/rtl/fft_segment_order.sv",
    "build/r21/src/rtl/fft_magnitude.sv",
    "build/r21/src/rtl/fft_spectra.sv",
    "build/r21/src/rtl/fft_engine.sv",
    "build/r21/src/rtl/correlator_lane.sv",
    "build/r21/src/rtl/correlator_sum.sv",
    "build/r21/src/rtl/correlator_load.sv",
    "build/r21/src/rtl/correlator.sv",
    "build/r21/src/rtl/tracker_divider.sv",
    "build/r21/src/rtl/tracker.sv",
    "build/r21/src/rtl/scheduler.sv",
    "build/r21/src/rtl/result_port.sv",
    "build/r21/src/rtl/spi_slave.sv",
    "build/r21/src/rtl/regfile.sv",
    "build/r21/src/rtl/mbist.sv",
    "build/r21/src/rtl/hopeite_core.sv",
    "build/r21/src/rtl/hopeite_chip.sv"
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
      "build/r21/src/tb/hopeite_tb.sv"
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
      "+test=fraction",
      "+test=fibers8",
      "+test=collisions",
      "+test=commands",
      "+test=capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/r21/src/model/hopeite_model.py",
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
