{
 "top": "crowberry_rx",
 "files": [
  "rtl/decoder_pkg.sv",
  "rtl/adc_capture.sv",
  "rtl/channel_buffer.sv",
  "rtl/channel_demod.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/crowberry_rx.sv",
  "rtl/decoder.sv",
  "rtl/decoder_lane.sv",
  "rtl/decoder_loader.sv",
  "rtl/decoder_output.sv",
  "rtl/decoder_scheduler.sv",
  "rtl/decoder_sequencer.sv",
  "rtl/decoder_siso.sv",
  "rtl/decoder_steering.sv",
  "rtl/decoder_store.sv",
  "rtl/decoder_transpose.sv",
  "rtl/demod_cordic.sv",
  "rtl/demod_datapath.sv",
  "rtl/demod_energy.sv",
  "rtl/demod_freq_loop.sv",
  "rtl/demod_multiplier.sv",
  "rtl/demod_packer.sv",
  "rtl/demod_sync.sv",
  "rtl/demod_timing.sv",
  "rtl/frame_buffer.sv",
  "rtl/interrupt.sv",
  "rtl/mbist_collar.sv",
  "rtl/mbist_controller.sv",
  "rtl/pad_core_vdd.sv",
  "rtl/pad_core_vss.sv",
  "rtl/pad_input.sv",
  "rtl/pad_io_vdd.sv",
  "rtl/pad_io_vss.sv",
  "rtl/pad_output_strong.sv",
  "rtl/pad_tristate.sv",
  "rtl/registers.sv",
  "rtl/reset_sync.sv",
  "rtl/rx_core.sv",
  "rtl/spi_port.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x48.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_512x64.sv",
  "rtl/sync_2ff.sv"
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
   "tb/crowberry_rx_tb_pkg.sv",
   "tb/adc_bus_driver.sv",
   "tb/spi_master.sv",
   "tb/irq_monitor.sv",
   "tb/crowberry_rx_tb.sv"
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
   "+test=matched"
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