// GFSK demodulator of one channel, from ADC samples to packed soft bits.
//
// An enabled channel listens with its energy detector alone. When the energy
// passes the threshold it starts receiving: the datapath clock opens, every
// datapath register is cleared in the first cycle, and the folded front end,
// symbol timing, frequency loop, sync search and packer run once per sample.
// It goes back to listening when the energy drops outside a block, once the
// last write has been taken.

module channel_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Samples
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  // Configuration
  input  logic        enable,
  input  logic [31:0] sync_word,
  input  logic [5:0]  sync_threshold,
  input  logic [7:0]  energy_threshold,
  input  logic [3:0]  soft_shift,
  input  logic [1:0]  half_full,

  // Channel buffer write port
  output logic        wr_valid,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_ready,

  // Events and status
  output logic        block_done,
  output logic        block_half,
  output logic        overflow,
  output logic        carrier,
  output logic        receiving,
  output logic        in_block,
  output logic [7:0]  blocks_received,
  output logic [15:0] freq_estimate
);

  // Gating state, on the free-running clock
  logic       enable_q;
  logic       energy_on_d;
  logic       datapath_on;
  logic       datapath_on_d;
  logic       energy_restart;
  logic       datapath_restart;
  logic [7:0] energy_level;
  logic [7:0] release_level;
  logic       datapath_in_block;
  logic       datapath_wr_valid;

  assign release_level = energy_threshold - {2'b00, energy_threshold[7:2]};
  assign datapath_on = enable_q && receiving;
  assign energy_restart = enable_q && !energy_on_d;
  assign datapath_restart = datapath_on && !datapath_on_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      energy_on_d <= 1'b0;
      datapath_on_d <= 1'b0;
      carrier <= 1'b0;
      receiving <= 1'b0;
    end else begin
      enable_q <= enable;
      energy_on_d <= enable_q;
      datapath_on_d <= datapath_on;

      // Carrier with a quarter of the threshold as hysteresis
      if (!enable_q || !energy_on_d) begin
        carrier <= 1'b0;
      end else if (carrier) begin
        carrier <= energy_level >= release_level;
      end else begin
        carrier <= energy_level >= energy_threshold;
      end

      // Receiving ends only outside a block and with no write pending
      if (!enable_q) begin
        receiving <= 1'b0;
      end else if (!receiving) begin
        receiving <= carrier;
      end else if (!carrier && !datapath_in_block && !datapath_wr_valid) begin
        receiving <= 1'b0;
      end
    end
  end

  // Clock gates
  // Both also open during reset, so that no gated register keeps its power-up
  // value in a simulator that applies an asynchronous reset only on its edge.
  logic energy_clk;
  logic datapath_clk;

  clock_gate u_energy_gate (
    .clk(clk),
    .enable(enable_q || !rst_n),
    .scan_en(scan_en),
    .gclk(energy_clk)
  );

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_on || !rst_n),
    .scan_en(scan_en),
    .gclk(datapath_clk)
  );

  // Energy detector
  demod_energy u_energy (
    .clk(energy_clk),
    .rst_n(rst_n),
    .restart(energy_restart),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .level(energy_level)
  );

  // Front end
  logic signed [15:0] frequency;
  logic               filter_valid;
  logic signed [11:0] filter_out;

  demod_datapath u_datapath (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .restart(datapath_restart),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .frequency(frequency),
    .filter_valid(filter_valid),
    .filter_out(filter_out),
    .busy()
  );

  // Symbol timing
  logic               symbol_valid;
  logic signed [11:0] symbol_value;

  demod_timing u_timing (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .restart(datapath_restart),
    .tracking(datapath_in_block),
    .filter_valid(filter_valid),
    .filter_out(filter_out),
    .symbol_valid(symbol_valid),
    .symbol_value(symbol_value)
  );

  // Frequency loop
  demod_freq_loop u_freq_loop (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .restart(datapath_restart),
    .filter_valid(filter_valid),
    .filter_out(filter_out),
    .symbol_valid(symbol_valid),
    .symbol_value(symbol_value),
    .tracking(datapath_in_block),
    .frequency(frequency)
  );

  assign freq_estimate = frequency;

  // Sync search
  logic        bit_valid;
  logic [11:0] bit_index;
  logic        bit_last;
  logic        write_half;
  logic        overflow_raw;

  demod_sync u_sync (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .restart(datapath_restart),
    .symbol_valid(symbol_valid),
    .hard_bit(symbol_value[11]),
    .sync_word(sync_word),
    .sync_threshold(sync_threshold),
    .half_full(half_full),
    .in_block(datapath_in_block),
    .bit_valid(bit_valid),
    .bit_index(bit_index),
    .bit_last(bit_last),
    .block_half(write_half),
    .overflow(overflow_raw)
  );

  // Packer
  logic block_done_raw;

  demod_packer u_packer (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .restart(datapath_restart),
    .symbol_valid(symbol_valid),
    .symbol_value(symbol_value),
    .soft_shift(soft_shift),
    .bit_valid(bit_valid),
    .bit_index(bit_index),
    .bit_last(bit_last),
    .block_half(write_half),
    .wr_ready(wr_ready),
    .wr_valid(datapath_wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .block_done(block_done_raw),
    .block_done_half(block_half),
    .blocks_received(blocks_received)
  );

  // Outputs of the gated registers
  // A gated register is current only in a cycle after an open clock edge, so
  // pulses are qualified by the previous cycle's enable. The write request is
  // qualified by this cycle's enable, so that it is never taken while its
  // register cannot see wr_ready.
  assign wr_valid = datapath_wr_valid && datapath_on;
  assign block_done = block_done_raw && datapath_on_d;
  assign overflow = overflow_raw && datapath_on_d;
  assign in_block = datapath_in_block && receiving;

endmodule
