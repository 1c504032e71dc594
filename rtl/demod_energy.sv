// Energy detector: leaky average of |I| + |Q| over about 16 samples

module demod_energy (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic              sample_valid,
  input  logic signed [9:0] sample_i,
  input  logic signed [9:0] sample_q,
  output logic [7:0]        level
);

  // One's complement magnitudes, low by one LSB for negative samples
  logic [8:0]  magnitude_i;
  logic [8:0]  magnitude_q;
  logic [9:0]  magnitude;
  logic [13:0] average;

  assign magnitude_i = sample_i[9] ? ~sample_i[8:0] : sample_i[8:0];
  assign magnitude_q = sample_q[9] ? ~sample_q[8:0] : sample_q[8:0];
  assign magnitude = magnitude_i + magnitude_q;

  // The average settles at 16 times the magnitude, at most 16,352.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= '0;
    end else if (restart) begin
      average <= '0;
    end else if (sample_valid) begin
      average <= average - (average >> 4) + 14'(magnitude);
    end
  end

  assign level = average[13:6];

endmodule
