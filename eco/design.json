{
 "top": "crowberry_rx",
 "files": [
  "build/eco/src/rtl/decoder_pkg.sv",
  "build/eco/src/rtl/adc_capture.sv",
  "build/eco/src/rtl/channel_buffer.sv",
  "build/eco/src/rtl/channel_demod.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/clock_mux.sv",
  "build/eco/src/rtl/crowberry_rx.sv",
  "build/eco/src/rtl/decoder.sv",
  "build/eco/src/rtl/decoder_lane.sv",
  "build/eco/src/rtl/decoder_loader.sv",
  "build/eco/src/rtl/decoder_output.sv",
  "build/eco/src/rtl/decoder_scheduler.sv",
  "build/eco/src/rtl/decoder_sequencer.sv",
  "build/eco/src/rtl/decoder_siso.sv",
  "build/eco/src/rtl/decoder_steering.sv",
  "build/eco/src/rtl/decoder_store.sv",
  "build/eco/src/rtl/decoder_transpose.sv",
  "build/eco/src/rtl/demod_cordic.sv",
  "build/eco/src/rtl/demod_datapath.sv",
  "build/eco/src/rtl/demod_energy.sv",
  "build/eco/src/rtl/demod_freq_loop.sv",
  "build/eco/src/rtl/demod_multiplier.sv",
  "build/eco/src/rtl/demod_packer.sv",
  "build/eco/src/rtl/demod_sync.sv",
  "build/eco/src/rtl/demod_timing.sv",
  "build/eco/src/rtl/frame_buffer.sv",
  "build/eco/src/rtl/interrupt.sv",
  "build/eco/src/rtl/mbist_collar.sv",
  "build/eco/src/rtl/mbist_controller.sv",
  "build/eco/src/rtl/pad_core_vdd.sv",
  "build/eco/src/rtl/pad_core_vss.sv",
  "build/eco/src/rtl/pad_input.sv",
  "build/eco/src/rtl/pad_io_vdd.sv",
  "build/eco/src/rtl/pad_io_vss.sv",
  "build/eco/src/rtl/pad_output_strong.sv",
  "build/eco/src/rtl/pad_tristate.sv",
  "build/eco/src/rtl/registers.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/rx_core.sv",
  "build/eco/src/rtl/spi_port.sv",
  "build/eco/src/rtl/sram_256x32.sv",
  "build/eco/src/rtl/sram_256x48.sv",
  "build/eco/src/rtl/sram_512x32.sv",
  "build/eco/src/rtl/sram_512x64.sv",
  "build/eco/src/rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.68,
   "target_ns": 8.68
  },
  {
   "port": "adc_clk",
   "period_ns": 34.72,
   "target_ns": 34.72
  },
  {
   "port": "spi_sck",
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
  "top": "crowberry_rx_tb",
  "files": [
   "build/eco/src/tb/crowberry_rx_tb_pkg.sv",
   "build/eco/src/tb/adc_bus_driver.sv",
   "build/eco/src/tb/spi_master.sv",
   "build/eco/src/tb/irq_monitor.sv",
   "build/eco/src/tb/crowberry_rx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 90,
  "plusargs": [
   "+test=workload",
   "+test=virus",
   "+test=idle",
   "+test=mbist",
   "+test=resets",
   "+test=reset_timing +verilator+rand+reset+2",
   "+test=errors",
   "+test=matched",
   "+test=scan_guard +verilator+rand+reset+2",
   "+test=carrier_loss",
   "+test=queue_depth",
   "+test=threshold_writes"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/generate.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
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
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "decode_latency_lane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}