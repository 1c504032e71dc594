// Forwarded ADC clock, interleaved I/Q bus and one GFSK transmitter per channel
module adc_bus_driver
  import crowberry_rx_tb_pkg::*;
(
  output logic                  adc_clk,
  output logic [9:0]            adc_data,
  output logic                  adc_frame,
  input  longint unsigned       clk_cycle
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real TWO_PI = 6.283185307179586;

  // Bus settings
  real period_ns = 34.72;
  // 8.68 ns puts the launch on an edge of clk when both run at their real
  // periods, which saves the simulator a time step per word
  real launch_ns = 8.68;
  bit  random_launch = 1'b0;
  bit  running = 1'b0;

  // Transmitter settings per channel
  real amplitude [4] = '{0.0, 0.0, 0.0, 0.0};
  real noise_sigma [4] = '{0.0, 0.0, 0.0, 0.0};
  real offset_hz [4] = '{0.0, 0.0, 0.0, 0.0};
  real offset_step_hz [4] = '{0.0, 0.0, 0.0, 0.0};
  real offset_low_hz [4] = '{-40.0e3, -40.0e3, -40.0e3, -40.0e3};
  real offset_high_hz [4] = '{40.0e3, 40.0e3, 40.0e3, 40.0e3};

  // Symbol clock of each transmitter against the ADC's sample clock, in ppm.
  // At 0 a symbol is exactly 8 samples; otherwise the symbol boundaries drift
  // through the samples and the receiver's timing has to follow them.
  real symbol_rate_ppm [4] = '{0.0, 0.0, 0.0, 0.0};

  // With mirror set, every channel gets channel 0's samples
  bit  mirror = 1'b0;

  // Symbol queues hold {off, mark, bit}. A marked symbol records the cycle at
  // which its last sample leaves the bus, which is where latency is measured.
  bit [2:0] channel_0_symbols [$];
  bit [2:0] channel_1_symbols [$];
  bit [2:0] channel_2_symbols [$];
  bit [2:0] channel_3_symbols [$];

  localparam int MARKS = 64;
  longint unsigned mark_cycle [4][MARKS];
  realtime mark_time [4][MARKS];
  int mark_count [4] = '{0, 0, 0, 0};
  int symbols_sent [4] = '{0, 0, 0, 0};
  int symbols_queued [4] = '{0, 0, 0, 0};

  // Frame marker fault for the next frame
  frame_fault_t pending_fault = FAULT_NONE;

  xorshift noise_source [4];
  xorshift launch_source;

  // Gaussian frequency pulse, 3 symbols long, per sample offset
  real pulse [3][SAMPLES_PER_SYMBOL];

  real phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real window_value [4][3];
  bit  window_on [4][3];
  bit  window_mark [4][3];
  int  sample_in_symbol = 0;
  real symbol_position [4] = '{0.0, 0.0, 0.0, 0.0};
  bit  last_sample [4] = '{0, 0, 0, 0};
  logic [9:0] frame_words [8];
  int  word_index = 0;

  function automatic real erf_approx(real x);
    real t;
    real y;
    real sign;
    sign = (x < 0.0) ? -1.0 : 1.0;
    x = (x < 0.0) ? -x : x;
    t = 1.0 / (1.0 + 0.3275911 * x);
    y = 1.0 - (((((1.061405429 * t - 1.453152027) * t) + 1.421413741) * t - 0.284496736) * t + 0.254829592) * t * $exp(-x * x);
    return sign * y;
  endfunction

  // Rectangle of one symbol through the Gaussian filter of BT = 0.5
  function automatic real frequency_pulse(real offset_symbols);
    real sigma;
    real scale;
    sigma = $sqrt($ln(2.0)) / (TWO_PI * GAUSSIAN_BT);
    scale = 1.0 / (sigma * $sqrt(2.0));
    return 0.5 * (erf_approx((offset_symbols + 0.5) * scale) - erf_approx((offset_symbols - 0.5) * scale));
  endfunction

  initial begin
    real total;
    for (int j = 0; j < SAMPLES_PER_SYMBOL; j++) begin
      real centre;
      centre = (real'(j) + 0.5) / SAMPLES_PER_SYMBOL;
      pulse[0][j] = frequency_pulse(centre + 0.5);
      pulse[1][j] = frequency_pulse(centre - 0.5);
      pulse[2][j] = frequency_pulse(centre - 1.5);
      total = pulse[0][j] + pulse[1][j] + pulse[2][j];
      for (int d = 0; d < 3; d++)
        pulse[d][j] = pulse[d][j] / total;
    end
    for (int ch = 0; ch < 4; ch++) begin
      noise_source[ch] = new(32'h9E37_79B9 * (ch + 1));
      for (int d = 0; d < 3; d++) begin
        window_value[ch][d] = 0.0;
        window_on[ch][d] = 1'b0;
        window_mark[ch][d] = 1'b0;
      end
    end
    launch_source = new(32'h5A5A_1234);
    for (int ch = 0; ch < 4; ch++) begin
      for (int m = 0; m < MARKS; m++) begin
        mark_cycle[ch][m] = 0;
        mark_time[ch][m] = 0.0;
      end
    end
    for (int w = 0; w < 8; w++)
      frame_words[w] = '0;
  end

  // Queue access
  function automatic int queued(int ch);
    case (ch)
      0: return channel_0_symbols.size();
      1: return channel_1_symbols.size();
      2: return channel_2_symbols.size();
      default: return channel_3_symbols.size();
    endcase
  endfunction

  function automatic void push_symbol(int ch, bit [2:0] symbol);
    symbols_queued[ch]++;
    case (ch)
      0: channel_0_symbols.push_back(symbol);
      1: channel_1_symbols.push_back(symbol);
      2: channel_2_symbols.push_back(symbol);
      default: channel_3_symbols.push_back(symbol);
    endcase
  endfunction

  function automatic bit [2:0] pop_symbol(int ch);
    if (queued(ch) == 0)
      return 3'b100;
    symbols_sent[ch]++;
    case (ch)
      0: return channel_0_symbols.pop_front();
      1: return channel_1_symbols.pop_front();
      2: return channel_2_symbols.pop_front();
      default: return channel_3_symbols.pop_front();
    endcase
  endfunction

  // Transmit sequences
  function automatic void send_silence(int ch, int symbols);
    for (int i = 0; i < symbols; i++)
      push_symbol(ch, 3'b100);
  endfunction

  function automatic void send_bits(int ch, logic [31:0] bits, int count);
    for (int i = count - 1; i >= 0; i--)
      push_symbol(ch, {2'b00, bits[i]});
  endfunction

  function automatic bit random_bit(int ch);
    logic [31:0] value;
    value = noise_source[ch].next();
    return value[31];
  endfunction

  function automatic void send_random(int ch, int symbols);
    for (int i = 0; i < symbols; i++)
      push_symbol(ch, {2'b00, random_bit(ch)});
  endfunction

  // Preamble, sync word and the 4096 code bits, the last one marked, then a
  // short tail so the receive filters see a settled last symbol.
  function automatic void send_block(int ch, block_case code, logic [31:0] sync_word, int tail_symbols);
    for (int i = 0; i < PREAMBLE_SYMBOLS; i++)
      push_symbol(ch, {2'b00, ~i[0]});
    send_bits(ch, sync_word, 32);
    for (int n = 0; n < CODE_BITS; n++)
      push_symbol(ch, {1'b0, n == CODE_BITS - 1, code.code_bit(n)});
    for (int i = 0; i < tail_symbols; i++)
      push_symbol(ch, {2'b00, i[0]});
  endfunction

  // Preamble, sync word and only the first bits of a block
  function automatic void send_block_start(int ch, logic [31:0] sync_word, int bits);
    for (int i = 0; i < PREAMBLE_SYMBOLS; i++)
      push_symbol(ch, {2'b00, ~i[0]});
    send_bits(ch, sync_word, 32);
    send_random(ch, bits);
  endfunction

  // As send_block, but with random bits in place of a codeword
  function automatic void send_noise_block(int ch, logic [31:0] sync_word, int tail_symbols);
    for (int i = 0; i < PREAMBLE_SYMBOLS; i++)
      push_symbol(ch, {2'b00, ~i[0]});
    send_bits(ch, sync_word, 32);
    for (int n = 0; n < CODE_BITS; n++)
      push_symbol(ch, {1'b0, n == CODE_BITS - 1, random_bit(ch)});
    send_random(ch, tail_symbols);
  endfunction

  // Symbol pipeline: previous, current and next symbol of each channel
  function automatic void advance_symbol(int ch);
    bit [2:0] symbol;
    symbol = pop_symbol(ch);
    for (int d = 0; d < 2; d++) begin
      window_value[ch][d] = window_value[ch][d + 1];
      window_on[ch][d] = window_on[ch][d + 1];
      window_mark[ch][d] = window_mark[ch][d + 1];
    end
    window_on[ch][2] = ~symbol[2];
    window_mark[ch][2] = symbol[1] & ~symbol[2];
    window_value[ch][2] = symbol[2] ? 0.0 : (symbol[0] ? -1.0 : 1.0);
  endfunction

  function automatic logic [9:0] quantize(real value);
    int level;
    level = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
    if (level > 511)
      level = 511;
    if (level < -512)
      level = -512;
    return 10'(level);
  endfunction

  // One complex sample per channel; bit 0 is sent at +deviation
  function automatic void make_frame();
    for (int ch = 0; ch < 4; ch++) begin
      real frequency;
      real level;
      real in_phase;
      real quadrature;
      if (mirror && ch > 0) begin
        frame_words[2 * ch] = frame_words[0];
        frame_words[2 * ch + 1] = frame_words[1];
        last_sample[ch] = 1'b0;
        continue;
      end
      frequency = 0.0;
      if (symbol_rate_ppm[ch] == 0.0) begin
        if (sample_in_symbol == 0)
          advance_symbol(ch);
        for (int d = 0; d < 3; d++)
          frequency += window_value[ch][d] * pulse[d][sample_in_symbol];
        last_sample[ch] = (sample_in_symbol == SAMPLES_PER_SYMBOL - 1);
      end else begin
        real step;
        real total;
        real shape [3];
        step = (1.0 + symbol_rate_ppm[ch] * 1.0e-6) / SAMPLES_PER_SYMBOL;
        symbol_position[ch] += step;
        if (symbol_position[ch] >= 1.0) begin
          symbol_position[ch] -= 1.0;
          advance_symbol(ch);
        end
        total = 0.0;
        for (int d = 0; d < 3; d++) begin
          shape[d] = frequency_pulse(symbol_position[ch] + 0.5 - real'(d));
          total += shape[d];
        end
        for (int d = 0; d < 3; d++)
          frequency += window_value[ch][d] * shape[d] / total;
        last_sample[ch] = (symbol_position[ch] + step >= 1.0);
      end
      phase[ch] += TWO_PI * (DEVIATION_HZ * frequency + offset_hz[ch]) / SAMPLE_RATE_HZ;
      if (phase[ch] > TWO_PI)
        phase[ch] -= TWO_PI;
      if (phase[ch] < 0.0)
        phase[ch] += TWO_PI;
      offset_hz[ch] += offset_step_hz[ch];
      if (offset_hz[ch] > offset_high_hz[ch] || offset_hz[ch] < offset_low_hz[ch])
        offset_step_hz[ch] = -offset_step_hz[ch];
      level = window_on[ch][1] ? amplitude[ch] : 0.0;
      in_phase = level * $cos(phase[ch]);
      quadrature = level * $sin(phase[ch]);
      if (noise_sigma[ch] > 0.0) begin
        in_phase += noise_sigma[ch] * noise_source[ch].gaussian();
        quadrature += noise_sigma[ch] * noise_source[ch].gaussian();
      end
      frame_words[2 * ch] = quantize(in_phase);
      frame_words[2 * ch + 1] = quantize(quadrature);
    end
  endfunction

  function automatic void note_sent_word(int word);
    int ch;
    if (word[0] == 1'b1) begin
      ch = word / 2;
      if (window_mark[ch][1] && last_sample[ch]) begin
        if (mark_count[ch] < MARKS) begin
          mark_cycle[ch][mark_count[ch]] = clk_cycle;
          mark_time[ch][mark_count[ch]] = $realtime;
        end
        mark_count[ch]++;
      end
    end
  endfunction

  // Forwarded clock, edges placed on absolute times so a period off by
  // 100 ppm keeps its average exactly
  realtime next_edge = 0.0;

  initial begin
    adc_clk = 1'b0;
    adc_data = '0;
    adc_frame = 1'b0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      adc_clk = ~adc_clk;
    end
  end

  // Word launch after each rising edge
  always @(posedge adc_clk) begin
    real delay;
    delay = random_launch ? 2.0 + 12.0 * launch_source.uniform() : launch_ns;
    #(delay);
    if (running) begin
      if (word_index == 0)
        make_frame();
      adc_data = frame_words[word_index];
      adc_frame = (word_index == 0);
      case (pending_fault)
        FAULT_EXTRA_MARK:
          if (word_index == 5) begin
            adc_frame = 1'b1;
            pending_fault = FAULT_NONE;
          end
        FAULT_MISSING_MARK:
          if (word_index == 0) begin
            adc_frame = 1'b0;
            pending_fault = FAULT_NONE;
          end
        default: ;
      endcase
      note_sent_word(word_index);
      if (pending_fault == FAULT_SHORT_FRAME && word_index == 5) begin
        pending_fault = FAULT_NONE;
        word_index = 0;
      end else begin
        word_index = (word_index + 1) % 8;
      end
      if (word_index == 0)
        sample_in_symbol = (sample_in_symbol + 1) % SAMPLES_PER_SYMBOL;
    end else begin
      adc_data = '0;
      adc_frame = 1'b0;
    end
  end

endmodule
