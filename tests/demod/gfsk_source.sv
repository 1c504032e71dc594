// GFSK burst source for one channel: preamble, sync word, 4096-bit body

package gfsk_source_pkg;

  localparam int SAMPLES_PER_SYMBOL = 8;
  localparam int PREAMBLE_SYMBOLS = 32;
  localparam int BODY_BITS = 4096;
  localparam int BODY_START = PREAMBLE_SYMBOLS + 32;
  localparam real SAMPLE_RATE = 3.6e6;
  localparam real BANDWIDTH_TIME = 0.5;
  localparam real PI = 3.14159265358979;

  // Abramowitz and Stegun 7.1.26, within 1.5e-7
  function automatic real erf(real value);
    real t;
    real polynomial;
    real result;
    t = 1.0 / (1.0 + 0.3275911 * (value < 0.0 ? -value : value));
    polynomial = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))));
    result = 1.0 - polynomial * $exp(-value * value);
    return value < 0.0 ? -result : result;
  endfunction

  // Frequency pulse of one symbol (rectangle through the Gaussian filter), time in symbols
  function automatic real frequency_pulse(real time_symbols);
    real sigma;
    sigma = $sqrt($ln(2.0)) / (2.0 * PI * BANDWIDTH_TIME);
    return 0.5 * (erf((time_symbols + 0.5) / (sigma * $sqrt(2.0))) - erf((time_symbols - 0.5) / (sigma * $sqrt(2.0))));
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  class gfsk_source;
    int          lead_samples;
    int          amplitude;
    int          noise_sigma;
    int          noise_seed;
    longint      offset_step;
    bit [31:0]   sync_word;
    bit          body [BODY_BITS];
    real         pulse [32];
    longint      sample_index;
    bit   [31:0] phase;
    bit   [31:0] tail_state;
    bit          tail_bits [int];

    // Symbol timing offset in samples (0 to 1) and carrier offset in Hz
    function new(int lead_samples, int amplitude, int noise_sigma, real offset_hz, real timing_offset,
                 bit [31:0] sync_word, int seed);
      this.lead_samples = lead_samples;
      this.amplitude = amplitude;
      this.noise_sigma = noise_sigma;
      this.noise_seed = seed * 7 + 1;
      this.tail_state = 32'(seed * 13 + 5);
      this.sync_word = sync_word;
      this.offset_step = longint'(offset_hz / SAMPLE_RATE * 4294967296.0);
      this.sample_index = 0;
      this.phase = 32'(seed * 32'h9E3779B9);
      begin
        bit [31:0] state = 32'(seed * 100003 + 1);
        for (int position = 0; position < BODY_BITS; position++) begin
          state = xorshift(state);
          body[position] = state[17];
        end
      end

      // Symbol k is centred at sample 8k + 3.5 + timing_offset; entry m is the
      // pulse of a symbol at sample 8k + m - 8.
      for (int entry = 0; entry < 32; entry++) begin
        pulse[entry] = frequency_pulse((real'(entry - 8) - 3.5 - timing_offset) / SAMPLES_PER_SYMBOL);
      end
    endfunction

    function bit symbol_bit(int symbol);
      if (symbol < PREAMBLE_SYMBOLS) begin
        return symbol % 2 == 0;
      end
      if (symbol < BODY_START) begin
        return sync_word[31 - (symbol - PREAMBLE_SYMBOLS)];
      end
      if (symbol < BODY_START + BODY_BITS) begin
        return body[symbol - BODY_START];
      end
      if (!tail_bits.exists(symbol)) begin
        tail_state = xorshift(tail_state);
        tail_bits[symbol] = tail_state[11];
      end
      return tail_bits[symbol];
    endfunction

    // Next sample, 10-bit two's complement I and Q
    function void next(output logic [9:0] sample_i, output logic [9:0] sample_q);
      longint burst_sample;
      int     symbol;
      int     remainder;
      real    frequency;
      real    angle;
      int     value_i;
      int     value_q;

      burst_sample = sample_index - lead_samples;
      sample_index++;
      value_i = 0;
      value_q = 0;
      if (burst_sample >= 0) begin
        symbol = int'(burst_sample / SAMPLES_PER_SYMBOL);
        remainder = int'(burst_sample % SAMPLES_PER_SYMBOL);
        frequency = 0.0;
        for (int lag = -1; lag <= 2; lag++) begin
          if (symbol - lag >= 0) begin
            frequency += (symbol_bit(symbol - lag) ? -1.0 : 1.0) * pulse[remainder + 8 * lag + 8];
          end
        end

        // Deviation of a quarter turn per symbol (h = 0.5) is 2^27 per sample.
        phase += 32'(longint'(frequency * 134217728.0) + offset_step);
        angle = 2.0 * PI * real'(phase) / 4294967296.0;
        value_i = int'(amplitude * $cos(angle));
        value_q = int'(amplitude * $sin(angle));
      end
      if (noise_sigma > 0) begin
        value_i += $dist_normal(noise_seed, 0, noise_sigma);
        value_q += $dist_normal(noise_seed, 0, noise_sigma);
      end
      value_i = value_i > 511 ? 511 : (value_i < -512 ? -512 : value_i);
      value_q = value_q > 511 ? 511 : (value_q < -512 ? -512 : value_q);
      sample_i = 10'(value_i);
      sample_q = 10'(value_q);
    endfunction
  endclass

endpackage
