// Unit testbench: ADC bus into adc_capture and four channel_demod instances

`timescale 1ns/1ps

module demod_tb;
  import gfsk_source_pkg::*;

  localparam real CLK_PERIOD = 8.68;
  localparam real ADC_PERIOD = 34.72;
  localparam int  CHANNELS = 4;
  localparam int  LEAD_SAMPLES = 600;
  localparam int  TAIL_SAMPLES = 800;
  localparam bit [31:0] SYNC_WORD = 32'h1ACFFC1D;

  // Run settings
  real adc_ppm;
  int  seed;
  int  soft_shift;
  int  energy_threshold;
  int  corrupt_channel;
  int  frame_glitch;
  int  adc_reset_at;
  int  capture_corrupt;
  int  disable_channel;
  int  offset_hz [CHANNELS];
  int  noise_sigma [CHANNELS];
  int  error_limit [CHANNELS];

  initial begin
    adc_ppm = 0.0;
    seed = 1;
    soft_shift = 6;
    energy_threshold = 64;
    corrupt_channel = -1;
    frame_glitch = -1;
    adc_reset_at = -1;
    capture_corrupt = -1;
    disable_channel = -1;
    void'($value$plusargs("adc_ppm=%f", adc_ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("soft_shift=%d", soft_shift));
    void'($value$plusargs("energy_threshold=%d", energy_threshold));
    void'($value$plusargs("corrupt=%d", corrupt_channel));
    void'($value$plusargs("frame_glitch=%d", frame_glitch));
    void'($value$plusargs("adc_reset_at=%d", adc_reset_at));
    void'($value$plusargs("capture_corrupt=%d", capture_corrupt));
    void'($value$plusargs("disable_channel=%d", disable_channel));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      offset_hz[channel] = channel % 2 == 0 ? 40000 : -40000;
      noise_sigma[channel] = channel < 2 ? 40 : 100;
      error_limit[channel] = channel < 2 ? 4 : 41;
    end
    void'($value$plusargs("offset0=%d", offset_hz[0]));
    void'($value$plusargs("offset1=%d", offset_hz[1]));
    void'($value$plusargs("offset2=%d", offset_hz[2]));
    void'($value$plusargs("offset3=%d", offset_hz[3]));
    void'($value$plusargs("sigma0=%d", noise_sigma[0]));
    void'($value$plusargs("sigma1=%d", noise_sigma[1]));
    void'($value$plusargs("sigma2=%d", noise_sigma[2]));
    void'($value$plusargs("sigma3=%d", noise_sigma[3]));
    void'($value$plusargs("limit0=%d", error_limit[0]));
    void'($value$plusargs("limit1=%d", error_limit[1]));
    void'($value$plusargs("limit2=%d", error_limit[2]));
    void'($value$plusargs("limit3=%d", error_limit[3]));
  end

  // Clocks and resets
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_chip_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic adc_soft_reset = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(3.1 + 7.0 * real'(seed % 5));
    forever #(ADC_PERIOD / (2.0 * (1.0 + adc_ppm * 1.0e-6))) adc_clk = !adc_clk;
  end

  initial begin
    #200;
    rst_n = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_rst_n <= 1'b0;
    else core_rst_n <= 1'b1;
  end

  always @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) adc_chip_rst_n <= 1'b0;
    else adc_chip_rst_n <= 1'b1;
  end

  // Unit reset of the capture: chip reset or a soft reset held for 6 ADC
  // cycles, released on an adc_clk edge like the reset synchronizer's output
  always @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) adc_rst_n <= 1'b0;
    else adc_rst_n <= adc_chip_rst_n && !adc_soft_reset;
  end

  // Sources and ADC bus
  gfsk_source source [CHANNELS];
  logic [9:0]  adc_data = '0;
  logic        adc_frame = 1'b0;
  logic [79:0] next_frame;
  logic [79:0] expected_frames [$];
  int          word = 0;
  int          frames_sent = 0;
  bit          sources_ready = 1'b0;

  initial begin
    #1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source[channel] = new(LEAD_SAMPLES, 400, noise_sigma[channel], real'(offset_hz[channel]),
                            0.25 * channel, SYNC_WORD, seed * 16 + channel);
    end
    sources_ready = 1'b1;
  end

  // Data changes 2 to 14 ns after the forwarded clock edge.
  always @(posedge adc_clk) begin
    real delay;
    logic [9:0] value_i;
    logic [9:0] value_q;
    if (sources_ready) begin
      if (word == 0) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          source[channel].next(value_i, value_q);
          next_frame[20*channel +: 10] = value_i;
          next_frame[20*channel + 10 +: 10] = value_q;
        end
        if (frames_sent != frame_glitch) begin
          expected_frames.push_back(frames_sent == capture_corrupt ? next_frame ^ 80'd1 : next_frame);
        end
        frames_sent++;
        adc_soft_reset <= frames_sent > adc_reset_at && frames_sent <= adc_reset_at + 1 && adc_reset_at >= 0;
      end
      delay = 2.0 + 12.0 * real'($urandom_range(1000)) / 1000.0;
      adc_data <= #(delay) next_frame[10*word +: 10];
      adc_frame <= #(delay) (frames_sent - 1 == frame_glitch) ? (word == 1) : (word == 0);
      word = (word + 1) % 8;
    end
  end

  // Devices under test
  logic            sample_valid;
  logic [3:0][9:0] sample_i;
  logic [3:0][9:0] sample_q;
  logic            frame_error;
  logic            adc_in_reset;

  adc_capture u_capture (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_chip_rst_n(adc_chip_rst_n),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .scan_en(1'b0),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .adc_reset_active(!adc_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .frame_error(frame_error),
    .adc_in_reset(adc_in_reset)
  );

  logic [CHANNELS-1:0]       wr_valid;
  logic [CHANNELS-1:0][8:0]  wr_addr;
  logic [CHANNELS-1:0][63:0] wr_data;
  logic [CHANNELS-1:0]       wr_ready;
  logic [CHANNELS-1:0]       block_done;
  logic [CHANNELS-1:0]       block_half;
  logic [CHANNELS-1:0]       overflow;
  logic [CHANNELS-1:0]       carrier;
  logic [CHANNELS-1:0]       receiving;
  logic [CHANNELS-1:0]       in_block;
  logic [CHANNELS-1:0][7:0]  blocks_received;
  logic [CHANNELS-1:0][15:0] freq_estimate;
  logic [CHANNELS-1:0][1:0]  half_full;
  logic [CHANNELS-1:0]       channel_enable = '1;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    channel_demod u_demod (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(1'b0),
      .sample_valid(sample_valid),
      .sample_i(sample_i[channel]),
      .sample_q(sample_q[channel]),
      .enable(channel_enable[channel]),
      .sync_word(SYNC_WORD),
      .sync_threshold(6'd3),
      .energy_threshold(8'(energy_threshold)),
      .soft_shift(4'(soft_shift)),
      .half_full(half_full[channel]),
      .wr_valid(wr_valid[channel]),
      .wr_addr(wr_addr[channel]),
      .wr_data(wr_data[channel]),
      .wr_ready(wr_ready[channel]),
      .block_done(block_done[channel]),
      .block_half(block_half[channel]),
      .overflow(overflow[channel]),
      .carrier(carrier[channel]),
      .receiving(receiving[channel]),
      .in_block(in_block[channel]),
      .blocks_received(blocks_received[channel]),
      .freq_estimate(freq_estimate[channel])
    );
  end

  // Capture scoreboard
  bit       capture_locked = 1'b0;
  int       frames_checked = 0;
  int       capture_errors = 0;
  int       frame_errors_seen = 0;
  int       frames_lost = 0;
  int       reset_cycles = 0;
  longint   cycle = 0;
  longint   last_strobe = -1;
  int       shortest_gap = 1000;
  int       longest_gap = 0;

  always @(posedge clk) begin
    cycle++;
    if (frame_error) begin
      frame_errors_seen++;
    end
    if (adc_in_reset && capture_locked) begin
      reset_cycles++;
    end
    if (sample_valid) begin
      logic [79:0] received;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        received[20*channel +: 10] = sample_i[channel];
        received[20*channel + 10 +: 10] = sample_q[channel];
      end
      // The first frames after reset may be lost, so lock on the first
      // nonzero frame. Silent frames before it cannot be placed.
      while (!capture_locked && received != '0 && expected_frames.size() > 0 && expected_frames[0] != received) begin
        void'(expected_frames.pop_front());
      end
      if (!capture_locked && received == '0) begin
        frames_checked--;
      end else if (expected_frames.size() == 0 || expected_frames[0] != received) begin
        int skip = 1;
        while (skip < 8 && skip < expected_frames.size() && expected_frames[skip] != received) begin
          skip++;
        end
        if (skip < 8 && skip < expected_frames.size()) begin
          frames_lost += skip;
          for (int index = 0; index <= skip; index++) begin
            void'(expected_frames.pop_front());
          end
        end else begin
          capture_errors++;
        if (capture_errors < 5) begin
          $display("ERROR capture: frame %0d differs (got %h)", frames_checked, received);
        end
        end
      end else begin
        void'(expected_frames.pop_front());
      end
      capture_locked = capture_locked || received != '0;
      frames_checked++;
      if (last_strobe >= 0) begin
        shortest_gap = int'(cycle - last_strobe) < shortest_gap ? int'(cycle - last_strobe) : shortest_gap;
        longest_gap = int'(cycle - last_strobe) > longest_gap ? int'(cycle - last_strobe) : longest_gap;
      end
      last_strobe = cycle;
    end
  end

  // Channel buffers and scheduler flags
  // After block_done the loader takes the port for 260 cycles, then frees the half.
  logic [63:0] buffer [CHANNELS][512];
  int          loader_wait [CHANNELS];
  int          loader_busy [CHANNELS];
  logic        loader_half [CHANNELS];
  int          blocks_checked [CHANNELS];
  int          bit_errors [CHANNELS];
  real         soft_magnitude [CHANNELS];
  int          soft_minus_eight = 0;
  logic [2:0]  pending_checks [$];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      loader_wait[channel] = 0;
      loader_busy[channel] = 0;
      blocks_checked[channel] = 0;
      bit_errors[channel] = 0;
      half_full[channel] = 2'b00;
    end
  end

  logic [CHANNELS-1:0] hold_ready = '0;
  bit                  channel_stopped = 1'b0;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_buffer
    assign wr_ready[channel] = !hold_ready[channel] && loader_busy[channel] == 0
                               && (cycle % 5 != 2 || channel == disable_channel);
  end

  always @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (wr_valid[channel] && wr_ready[channel] && channel_stopped && channel == disable_channel) begin
        $display("ERROR channel %0d: write to word %0d taken after the enable was cleared", channel, wr_addr[channel]);
        capture_errors++;
      end
      if (wr_valid[channel] && wr_ready[channel]) begin
        buffer[channel][wr_addr[channel]] <= wr_data[channel];
      end
      if (loader_wait[channel] > 0) begin
        loader_wait[channel]--;
        if (loader_wait[channel] == 0) begin
          loader_busy[channel] = 260;
        end
      end else if (loader_busy[channel] > 0) begin
        loader_busy[channel]--;
        if (loader_busy[channel] == 0) begin
          half_full[channel][loader_half[channel]] <= 1'b0;
        end
      end
      if (block_done[channel]) begin
        half_full[channel][block_half[channel]] <= 1'b1;
        loader_half[channel] = block_half[channel];
        loader_wait[channel] = 1000 + 3000 * channel;
        pending_checks.push_back({channel[1:0], block_half[channel]});
      end
      if (overflow[channel]) begin
        $display("ERROR channel %0d: overflow with no block waiting", channel);
        capture_errors++;
      end
    end
  end

  // Block check, on the falling edge after block_done so the last write has landed
  always @(negedge clk) begin
    while (pending_checks.size() > 0) begin
      logic [2:0] entry;
      entry = pending_checks.pop_front();
      check_block(int'(entry[2:1]), entry[0]);
    end
  end

  task automatic check_block(int channel, logic half);
    begin
      int  errors = 0;
      real magnitude_sum = 0.0;
      for (int position = 0; position < BODY_BITS; position++) begin
        logic [3:0] soft_bit;
        bit         expected;
        soft_bit = buffer[channel][256 * half + position / 16][4 * (position % 16) +: 4];
        expected = source[channel].body[position] ^ (channel == corrupt_channel);
        if (soft_bit[3] != expected) begin
          errors++;
        end
        if (soft_bit == 4'b1000) begin
          soft_minus_eight++;
        end
        magnitude_sum += soft_bit[3] ? real'(16 - soft_bit) : real'(soft_bit);
      end
      blocks_checked[channel]++;
      bit_errors[channel] = errors;
      soft_magnitude[channel] = magnitude_sum / BODY_BITS;
      $display("block channel %0d half %0d: %0d bit errors, mean soft magnitude %0.2f, frequency estimate %0d (%0.1f kHz)",
               channel, half, errors, soft_magnitude[channel], $signed(freq_estimate[channel]),
               real'($signed(freq_estimate[channel])) * 3600.0 / 65536.0);
    end
  endtask

  // End of run
  initial begin
    longint run_frames;
    bit     failed;
    run_frames = LEAD_SAMPLES + (BODY_START + BODY_BITS) * SAMPLES_PER_SYMBOL + TAIL_SAMPLES;
    wait (frames_sent >= run_frames);
    failed = 1'b0;
    $display("capture: %0d frames checked, %0d mismatches, %0d lost, %0d frame errors, strobe gap %0d to %0d cycles",
             frames_checked, capture_errors, frames_lost, frame_errors_seen, shortest_gap, longest_gap);
    if ((reset_cycles > 0) != (adc_reset_at >= 0)) begin
      $display("ERROR capture: adc_in_reset high for %0d cycles", reset_cycles);
      failed = 1'b1;
    end
    if (frames_lost > (adc_reset_at >= 0 ? 4 : 0)) begin
      $display("ERROR capture: %0d frames lost", frames_lost);
      failed = 1'b1;
    end
    if (capture_errors != 0 || frames_checked < run_frames - LEAD_SAMPLES - 16) begin
      failed = 1'b1;
    end
    if (frame_errors_seen != (frame_glitch >= 0 ? 1 : 0)) begin
      $display("ERROR capture: %0d frame errors seen", frame_errors_seen);
      failed = 1'b1;
    end
    if (shortest_gap < 31) begin
      $display("ERROR capture: strobes %0d cycles apart", shortest_gap);
      failed = 1'b1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("FIGURE ber_ch%0d %0.3e offset_hz %0d sigma %0d errors %0d/%0d adc_ppm %0.0f",
               channel, real'(bit_errors[channel]) / BODY_BITS, offset_hz[channel], noise_sigma[channel],
               bit_errors[channel], BODY_BITS, adc_ppm);
      if (blocks_checked[channel] != 1) begin
        $display("ERROR channel %0d: %0d blocks", channel, blocks_checked[channel]);
        failed = 1'b1;
      end else if (bit_errors[channel] > error_limit[channel]) begin
        $display("ERROR channel %0d: %0d bit errors over the limit of %0d", channel, bit_errors[channel], error_limit[channel]);
        failed = 1'b1;
      end
    end
    if (soft_minus_eight != 0) begin
      $display("ERROR %0d soft bits of -8", soft_minus_eight);
      failed = 1'b1;
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Disable in mid-block
  // The buffer holds the channel's first write pending, the enable falls,
  // and the buffer turns ready in the cycle after. A disabled channel stops
  // at once, so the write must never be taken and the block is abandoned.
  initial begin
    if (disable_channel >= 0) begin
      wait (in_block[disable_channel]);
      @(negedge clk) hold_ready[disable_channel] = 1'b1;
      wait (wr_valid[disable_channel]);
      @(negedge clk) channel_enable[disable_channel] = 1'b0;
      @(negedge clk) begin
        hold_ready[disable_channel] = 1'b0;
        channel_stopped = 1'b1;
      end
      repeat (600) @(negedge clk);
      if (receiving[disable_channel] || in_block[disable_channel]) begin
        $display("ERROR channel %0d: still receiving after the enable was cleared", disable_channel);
        capture_errors++;
      end
      $display("disable: channel %0d stopped at cycle %0d, %0d capture errors", disable_channel, cycle, capture_errors);
      if (capture_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  // Watchdog
  initial begin
    #20_000_000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
