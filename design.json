{
  "top": "lauderdale_chip",
  "files": [
    "rtl/bin_store.sv",
    "rtl/bin_store_manager.sv",
    "rtl/bist_sequencer.sv",
    "rtl/block_decoder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/complex_multiplier.sv",
    "rtl/decode_control.sv",
    "rtl/demapper.sv",
    "rtl/fft_engine.sv",
    "rtl/lauderdale_chip.sv",
    "rtl/lauderdale_core.sv",
    "rtl/log_magnitude.sv",
    "rtl/oscillator.sv",
    "rtl/packet_checker.sv",
    "rtl/packet_decoder.sv",
    "rtl/packet_finder.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/sine_table.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_frontend.sv",
    "rtl/smp_writer.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_tracker.sv",
    "rtl/window_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lauderdale_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_host_pkg.sv",
      "tb/bench_runs_pkg.sv",
      "tb/bench_if.sv",
      "tb/lauderdale_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sf7",
      "+test=sf8",
      "+test=sf9_multi",
      "+test=iterate",
      "+test=workload",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=smp_stop",
      "+test=spi",
      "+test=bist",
      "+test=meet",
      "+test=irq"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadTriOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "demap_pass_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
