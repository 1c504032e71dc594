// RTL of the chip and the four-state testbench, paths from the repository root
rtl/decoder_pkg.sv
rtl/adc_capture.sv
rtl/channel_buffer.sv
rtl/channel_demod.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/crowberry_rx.sv
rtl/decoder.sv
rtl/decoder_lane.sv
rtl/decoder_loader.sv
rtl/decoder_output.sv
rtl/decoder_scheduler.sv
rtl/decoder_sequencer.sv
rtl/decoder_siso.sv
rtl/decoder_steering.sv
rtl/decoder_store.sv
rtl/decoder_transpose.sv
rtl/demod_cordic.sv
rtl/demod_datapath.sv
rtl/demod_energy.sv
rtl/demod_freq_loop.sv
rtl/demod_multiplier.sv
rtl/demod_packer.sv
rtl/demod_sync.sv
rtl/demod_timing.sv
rtl/frame_buffer.sv
rtl/interrupt.sv
rtl/mbist_collar.sv
rtl/mbist_controller.sv
rtl/pad_core_vdd.sv
rtl/pad_core_vss.sv
rtl/pad_input.sv
rtl/pad_io_vdd.sv
rtl/pad_io_vss.sv
rtl/pad_output_strong.sv
rtl/pad_tristate.sv
rtl/registers.sv
rtl/reset_sync.sv
rtl/rx_core.sv
rtl/spi_port.sv
rtl/sram_256x32.sv
rtl/sram_256x48.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/sync_2ff.sv
scripts/four_state_tb.sv
