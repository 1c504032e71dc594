// Frequency loop that steers the NCO.
//
// For 16 symbols after a restart it averages the filter output over two
// symbols at a time, which cancels the alternating preamble, and moves the
// estimate by half the measured offset. After that it is decision directed:
// the error is the filtered value less the nominal eye level of the decided
// bit, so long runs of one bit (the sync word has ten ones in a row) do not
// pull it. A frequency error of f NCO units shows up as about f/4 in the
// filtered value.

module demod_freq_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               filter_valid,
  input  logic signed [11:0] filter_out,
  input  logic               symbol_valid,
  input  logic signed [11:0] symbol_value,
  input  logic               tracking,
  output logic signed [15:0] frequency
);

  // Mean filtered value at the best phase for random data on a clean signal
  localparam logic signed [12:0] EYE_LEVEL = 13'sd360;

  // The estimate keeps 5 fraction bits and stays within +/-1024 units (56 kHz).
  localparam logic signed [17:0] LIMIT = 18'sd32768;

  // Acquisition windows of 16 samples
  logic               acquiring;
  logic [3:0]         window_sample;
  logic [2:0]         windows_left;
  logic signed [15:0] window_sum;
  logic               window_end;

  assign window_end = acquiring && filter_valid && window_sample == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquiring <= 1'b1;
      window_sample <= '0;
      windows_left <= '1;
      window_sum <= '0;
    end else if (restart) begin
      acquiring <= 1'b1;
      window_sample <= '0;
      windows_left <= '1;
      window_sum <= '0;
    end else if (acquiring && filter_valid) begin
      window_sample <= window_sample + 4'd1;
      if (window_end) begin
        window_sum <= '0;
        windows_left <= windows_left - 3'd1;
        acquiring <= windows_left != 3'd0;
      end else begin
        window_sum <= window_sum + {{4{filter_out[11]}}, filter_out};
      end
    end
  end

  // Loop update
  // The window sum of 16 samples is about 4f, so sum/8 is half the offset.
  logic signed [15:0] window_total;
  logic signed [12:0] error;
  logic signed [17:0] step;
  logic               update;
  logic signed [17:0] estimate;
  logic signed [18:0] sum;

  assign window_total = window_sum + {{4{filter_out[11]}}, filter_out};
  assign error = symbol_value[11] ? {symbol_value[11], symbol_value} + EYE_LEVEL : {symbol_value[11], symbol_value} - EYE_LEVEL;

  always_comb begin
    if (acquiring) begin
      step = {window_total, 2'b00};
      update = window_end;
    end else if (tracking) begin
      step = {{5{error[12]}}, error};
      update = symbol_valid;
    end else begin
      step = {{2{error[12]}}, error, 3'b000};
      update = symbol_valid;
    end
  end

  assign sum = {estimate[17], estimate} + {step[17], step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else if (restart) begin
      estimate <= '0;
    end else if (update) begin
      if (sum > 19'(LIMIT)) begin
        estimate <= LIMIT;
      end else if (sum < -19'(LIMIT)) begin
        estimate <= -LIMIT;
      end else begin
        estimate <= sum[17:0];
      end
    end
  end

  assign frequency = {{3{estimate[17]}}, estimate[17:5]};

endmodule
