// Core of crowberry-rx, with the clock muxes, reset synchronizers and every
// unit connected by wiring alone. The ADC capture hands one frame every 31 to
// 33 cycles to the four demodulators, which fill their ping-pong buffers. The
// decoder takes full halves oldest first and writes payloads into the frame
// buffer, which the host reads over SPI.

module rx_core #(
  parameter int DECODER_LANES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic [9:0] adc_data,
  input  logic       adc_frame,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode
);

  // Test-mode clock muxes
  logic adc_clk_int;
  logic spi_sck_int;

  clock_mux u_adc_clk_mux (
    .clk0(adc_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(adc_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk0(spi_sck),
    .clk1(clk),
    .select(test_mode),
    .clk_out(spi_sck_int)
  );

  // Chip and unit resets
  logic       core_rst_n;
  logic       adc_chip_rst_n;
  logic       adc_rst_n;
  logic       decoder_rst_n;
  logic [3:0] channel_rst_n;

  logic [3:0] channel_soft_reset;
  logic       decoder_soft_reset;
  logic       adc_soft_reset;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .soft_reset(1'b0),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_adc_chip_reset_sync (
    .clk(adc_clk_int),
    .arst_n(rst_n),
    .soft_reset(1'b0),
    .test_mode(test_mode),
    .rst_n_out(adc_chip_rst_n)
  );

  // The soft reset bit is a clk-domain register, and the first stage of this
  // synchronizer is its crossing into adc_clk.
  reset_sync u_adc_reset_sync (
    .clk(adc_clk_int),
    .arst_n(rst_n),
    .soft_reset(adc_soft_reset),
    .test_mode(test_mode),
    .rst_n_out(adc_rst_n)
  );

  reset_sync u_decoder_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .soft_reset(decoder_soft_reset),
    .test_mode(test_mode),
    .rst_n_out(decoder_rst_n)
  );

  reset_sync u_channel_reset_sync_0 (
    .clk(clk),
    .arst_n(rst_n),
    .soft_reset(channel_soft_reset[0]),
    .test_mode(test_mode),
    .rst_n_out(channel_rst_n[0])
  );

  reset_sync u_channel_reset_sync_1 (
    .clk(clk),
    .arst_n(rst_n),
    .soft_reset(channel_soft_reset[1]),
    .test_mode(test_mode),
    .rst_n_out(channel_rst_n[1])
  );

  reset_sync u_channel_reset_sync_2 (
    .clk(clk),
    .arst_n(rst_n),
    .soft_reset(channel_soft_reset[2]),
    .test_mode(test_mode),
    .rst_n_out(channel_rst_n[2])
  );

  reset_sync u_channel_reset_sync_3 (
    .clk(clk),
    .arst_n(rst_n),
    .soft_reset(channel_soft_reset[3]),
    .test_mode(test_mode),
    .rst_n_out(channel_rst_n[3])
  );

  // Memory BIST bundles, by macro index
  logic        bist_clk;
  logic        bist_start;
  logic [10:0] bist_inject;
  logic [10:0] bist_done;
  logic [10:0] bist_fail;
  logic        bist_clear;
  logic        bist_hold_resets;

  // Host port
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        bus_rvalid;

  spi_port u_spi (
    .spi_sck(spi_sck_int),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_oe(spi_miso_enable),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .bus_rvalid(bus_rvalid)
  );

  // ADC capture
  logic            sample_valid;
  logic [3:0][9:0] sample_i;
  logic [3:0][9:0] sample_q;
  logic            frame_error;
  logic            adc_in_reset;

  adc_capture u_adc (
    .adc_clk(adc_clk_int),
    .adc_rst_n(adc_rst_n),
    .adc_chip_rst_n(adc_chip_rst_n),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .scan_en(scan_en),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .adc_reset_active(!adc_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .frame_error(frame_error),
    .adc_in_reset(adc_in_reset)
  );

  // Channel settings and status
  logic [3:0]       channel_enable;
  logic [3:0][31:0] sync_word;
  logic [3:0][5:0]  sync_threshold;
  logic [3:0][7:0]  energy_threshold;
  logic [3:0][3:0]  soft_shift;
  logic [3:0][1:0]  half_full;
  logic [3:0]       block_done;
  logic [3:0]       block_half;
  logic [3:0]       channel_overflow;
  logic [3:0]       channel_carrier;
  logic [3:0]       channel_receiving;
  logic [3:0]       channel_in_block;
  logic [3:0][7:0]  channel_blocks;
  logic [3:0][15:0] channel_frequency;

  // Channel buffer ports
  logic [3:0]       buffer_wr_valid;
  logic [3:0][8:0]  buffer_wr_addr;
  logic [3:0][63:0] buffer_wr_data;
  logic [3:0]       buffer_wr_ready;
  logic [3:0]       buffer_rd_req;
  logic [3:0][8:0]  buffer_rd_addr;
  logic [3:0][63:0] buffer_rdata;

  // Channel 0
  channel_demod u_demod_0 (
    .clk(clk),
    .rst_n(channel_rst_n[0]),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_i(sample_i[0]),
    .sample_q(sample_q[0]),
    .enable(channel_enable[0]),
    .sync_word(sync_word[0]),
    .sync_threshold(sync_threshold[0]),
    .energy_threshold(energy_threshold[0]),
    .soft_shift(soft_shift[0]),
    .half_full(half_full[0]),
    .wr_valid(buffer_wr_valid[0]),
    .wr_addr(buffer_wr_addr[0]),
    .wr_data(buffer_wr_data[0]),
    .wr_ready(buffer_wr_ready[0]),
    .block_done(block_done[0]),
    .block_half(block_half[0]),
    .overflow(channel_overflow[0]),
    .carrier(channel_carrier[0]),
    .receiving(channel_receiving[0]),
    .in_block(channel_in_block[0]),
    .blocks_received(channel_blocks[0]),
    .freq_estimate(channel_frequency[0])
  );

  channel_buffer u_buffer_0 (
    .clk(clk),
    .rst_n(channel_rst_n[0]),
    .scan_en(scan_en),
    .rd_req(buffer_rd_req[0]),
    .rd_addr(buffer_rd_addr[0]),
    .rdata(buffer_rdata[0]),
    .wr_valid(buffer_wr_valid[0]),
    .wr_addr(buffer_wr_addr[0]),
    .wr_data(buffer_wr_data[0]),
    .wr_ready(buffer_wr_ready[0]),
    .bist_clk(bist_clk),
    .bist_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0])
  );

  // Channel 1
  channel_demod u_demod_1 (
    .clk(clk),
    .rst_n(channel_rst_n[1]),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_i(sample_i[1]),
    .sample_q(sample_q[1]),
    .enable(channel_enable[1]),
    .sync_word(sync_word[1]),
    .sync_threshold(sync_threshold[1]),
    .energy_threshold(energy_threshold[1]),
    .soft_shift(soft_shift[1]),
    .half_full(half_full[1]),
    .wr_valid(buffer_wr_valid[1]),
    .wr_addr(buffer_wr_addr[1]),
    .wr_data(buffer_wr_data[1]),
    .wr_ready(buffer_wr_ready[1]),
    .block_done(block_done[1]),
    .block_half(block_half[1]),
    .overflow(channel_overflow[1]),
    .carrier(channel_carrier[1]),
    .receiving(channel_receiving[1]),
    .in_block(channel_in_block[1]),
    .blocks_received(channel_blocks[1]),
    .freq_estimate(channel_frequency[1])
  );

  channel_buffer u_buffer_1 (
    .clk(clk),
    .rst_n(channel_rst_n[1]),
    .scan_en(scan_en),
    .rd_req(buffer_rd_req[1]),
    .rd_addr(buffer_rd_addr[1]),
    .rdata(buffer_rdata[1]),
    .wr_valid(buffer_wr_valid[1]),
    .wr_addr(buffer_wr_addr[1]),
    .wr_data(buffer_wr_data[1]),
    .wr_ready(buffer_wr_ready[1]),
    .bist_clk(bist_clk),
    .bist_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1])
  );

  // Channel 2
  channel_demod u_demod_2 (
    .clk(clk),
    .rst_n(channel_rst_n[2]),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_i(sample_i[2]),
    .sample_q(sample_q[2]),
    .enable(channel_enable[2]),
    .sync_word(sync_word[2]),
    .sync_threshold(sync_threshold[2]),
    .energy_threshold(energy_threshold[2]),
    .soft_shift(soft_shift[2]),
    .half_full(half_full[2]),
    .wr_valid(buffer_wr_valid[2]),
    .wr_addr(buffer_wr_addr[2]),
    .wr_data(buffer_wr_data[2]),
    .wr_ready(buffer_wr_ready[2]),
    .block_done(block_done[2]),
    .block_half(block_half[2]),
    .overflow(channel_overflow[2]),
    .carrier(channel_carrier[2]),
    .receiving(channel_receiving[2]),
    .in_block(channel_in_block[2]),
    .blocks_received(channel_blocks[2]),
    .freq_estimate(channel_frequency[2])
  );

  channel_buffer u_buffer_2 (
    .clk(clk),
    .rst_n(channel_rst_n[2]),
    .scan_en(scan_en),
    .rd_req(buffer_rd_req[2]),
    .rd_addr(buffer_rd_addr[2]),
    .rdata(buffer_rdata[2]),
    .wr_valid(buffer_wr_valid[2]),
    .wr_addr(buffer_wr_addr[2]),
    .wr_data(buffer_wr_data[2]),
    .wr_ready(buffer_wr_ready[2]),
    .bist_clk(bist_clk),
    .bist_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2])
  );

  // Channel 3
  channel_demod u_demod_3 (
    .clk(clk),
    .rst_n(channel_rst_n[3]),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_i(sample_i[3]),
    .sample_q(sample_q[3]),
    .enable(channel_enable[3]),
    .sync_word(sync_word[3]),
    .sync_threshold(sync_threshold[3]),
    .energy_threshold(energy_threshold[3]),
    .soft_shift(soft_shift[3]),
    .half_full(half_full[3]),
    .wr_valid(buffer_wr_valid[3]),
    .wr_addr(buffer_wr_addr[3]),
    .wr_data(buffer_wr_data[3]),
    .wr_ready(buffer_wr_ready[3]),
    .block_done(block_done[3]),
    .block_half(block_half[3]),
    .overflow(channel_overflow[3]),
    .carrier(channel_carrier[3]),
    .receiving(channel_receiving[3]),
    .in_block(channel_in_block[3]),
    .blocks_received(channel_blocks[3]),
    .freq_estimate(channel_frequency[3])
  );

  channel_buffer u_buffer_3 (
    .clk(clk),
    .rst_n(channel_rst_n[3]),
    .scan_en(scan_en),
    .rd_req(buffer_rd_req[3]),
    .rd_addr(buffer_rd_addr[3]),
    .rdata(buffer_rdata[3]),
    .wr_valid(buffer_wr_valid[3]),
    .wr_addr(buffer_wr_addr[3]),
    .wr_data(buffer_wr_data[3]),
    .wr_ready(buffer_wr_ready[3]),
    .bist_clk(bist_clk),
    .bist_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3])
  );

  // Decoder
  logic        fb_wr_valid;
  logic [8:0]  fb_wr_addr;
  logic [31:0] fb_wr_data;
  logic        fb_wr_ready;
  logic [3:0]  slot_free;
  logic        slot_start;
  logic        slot_done;
  logic [1:0]  slot_id;
  logic [1:0]  slot_channel;
  logic        fb_overflow;
  logic        decoder_busy;
  logic [3:0]  decoder_queue_depth;
  logic        decoder_stall;
  logic [31:0] decoder_busy_cycles;

  decoder #(
    .DECODER_LANES(DECODER_LANES)
  ) u_decoder (
    .clk(clk),
    .rst_n(decoder_rst_n),
    .scan_en(scan_en),
    .chan_rst_n(channel_rst_n),
    .block_done(block_done),
    .block_half(block_half),
    .half_full(half_full),
    .buf_rd_req(buffer_rd_req),
    .buf_rd_addr(buffer_rd_addr),
    .buf_rdata(buffer_rdata),
    .fb_wr_valid(fb_wr_valid),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .fb_wr_ready(fb_wr_ready),
    .slot_free(slot_free),
    .slot_start(slot_start),
    .slot_done(slot_done),
    .slot_id(slot_id),
    .slot_channel(slot_channel),
    .fb_overflow(fb_overflow),
    .bist_clear(bist_clear),
    .busy(decoder_busy),
    .queue_depth(decoder_queue_depth),
    .stall(decoder_stall),
    .busy_cycles(decoder_busy_cycles),
    .bist_clk(bist_clk),
    .bist_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[9:4]),
    .bist_done(bist_done[9:4]),
    .bist_fail(bist_fail[9:4])
  );

  // Frame buffer
  logic        fb_rd_req;
  logic [8:0]  fb_rd_addr;
  logic        fb_rd_valid;
  logic [31:0] fb_rd_data;

  frame_buffer u_frame_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_req(fb_rd_req),
    .rd_addr(fb_rd_addr),
    .rd_valid(fb_rd_valid),
    .rd_data(fb_rd_data),
    .fb_wr_valid(fb_wr_valid),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .fb_wr_ready(fb_wr_ready),
    .bist_clk(bist_clk),
    .bist_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[10]),
    .bist_done(bist_done[10]),
    .bist_fail(bist_fail[10])
  );

  // Register file and interrupt
  logic        bist_request;
  logic        bist_request_inject;
  logic [3:0]  bist_request_index;
  logic        bist_running;
  logic        bist_finished;
  logic        bist_refused;
  logic [10:0] bist_fail_map;
  logic [8:0]  irq_event;
  logic        irq_clear_write;
  logic [8:0]  irq_clear_data;
  logic        irq_mask_write;
  logic [8:0]  irq_mask_data;
  logic [8:0]  irq_status;
  logic [8:0]  irq_mask;

  registers #(
    .DECODER_LANES(DECODER_LANES)
  ) u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .bus_rvalid(bus_rvalid),
    .channel_enable(channel_enable),
    .channel_soft_reset(channel_soft_reset),
    .decoder_soft_reset(decoder_soft_reset),
    .adc_soft_reset(adc_soft_reset),
    .bist_hold_resets(bist_hold_resets),
    .sync_word(sync_word),
    .sync_threshold(sync_threshold),
    .energy_threshold(energy_threshold),
    .soft_shift(soft_shift),
    .channel_rst_n(channel_rst_n),
    .decoder_rst_n(decoder_rst_n),
    .adc_in_reset(adc_in_reset),
    .channel_carrier(channel_carrier),
    .channel_receiving(channel_receiving),
    .channel_in_block(channel_in_block),
    .channel_blocks(channel_blocks),
    .channel_frequency(channel_frequency),
    .decoder_busy(decoder_busy),
    .decoder_queue_depth(decoder_queue_depth),
    .decoder_busy_cycles(decoder_busy_cycles),
    .slot_free(slot_free),
    .slot_start(slot_start),
    .slot_done(slot_done),
    .slot_id(slot_id),
    .slot_channel(slot_channel),
    .bist_clear(bist_clear),
    .fb_rd_req(fb_rd_req),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_valid(fb_rd_valid),
    .fb_rd_data(fb_rd_data),
    .bist_start(bist_request),
    .bist_inject(bist_request_inject),
    .bist_inject_index(bist_request_index),
    .bist_running(bist_running),
    .bist_done(bist_finished),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail_map),
    .channel_overflow(channel_overflow),
    .fb_overflow(fb_overflow),
    .frame_error(frame_error),
    .decoder_stall(decoder_stall),
    .irq_event(irq_event),
    .irq_clear_write(irq_clear_write),
    .irq_clear_data(irq_clear_data),
    .irq_mask_write(irq_mask_write),
    .irq_mask_data(irq_mask_data),
    .irq_status(irq_status),
    .irq_mask(irq_mask)
  );

  interrupt u_interrupt (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_pulse(irq_event),
    .clear_write(irq_clear_write),
    .clear_data(irq_clear_data),
    .mask_write(irq_mask_write),
    .mask_data(irq_mask_data),
    .status(irq_status),
    .mask(irq_mask),
    .irq(irq)
  );

  // Memory BIST controller
  mbist_controller #(
    .MACROS(11)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(bist_request),
    .inject(bist_request_inject),
    .inject_index(bist_request_index),
    .channel_soft_reset(channel_soft_reset),
    .decoder_soft_reset(decoder_soft_reset),
    .adc_soft_reset(adc_soft_reset),
    .bist_clk(bist_clk),
    .bist_start(bist_start),
    .bist_inject(bist_inject),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_clear(bist_clear),
    .bist_hold_resets(bist_hold_resets),
    .status_running(bist_running),
    .status_done(bist_finished),
    .status_refused(bist_refused),
    .status_fail(),
    .status_fail_map(bist_fail_map)
  );

endmodule
