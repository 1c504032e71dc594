// Folded front end of one channel: derotation, discriminator and matched filter.
//
// Each sample_valid starts a 29-cycle schedule (steps 0 to 28). The CORDIC stage
// first rotates the sample back by the NCO phase, the multiplier forms
// y[n] conj(y[n-1]), and the CORDIC stage then finds its angle by vectoring.
// The matched filter runs on the multiplier in steps 1 to 10 over the angles up
// to the previous sample, so its output lags the discriminator by one sample.

module demod_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               sample_valid,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic signed [15:0] frequency,
  output logic               filter_valid,
  output logic signed [11:0] filter_out,
  output logic               busy
);

  localparam int LAST_STEP = 28;
  localparam int TAPS = 15;

  // Schedule
  logic       start;
  logic [4:0] step;

  assign start = sample_valid && !busy && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (restart) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (busy) begin
      busy <= step != 5'(LAST_STEP);
      step <= step + 5'd1;
    end
  end

  // Step decode
  logic rotating;
  logic filter_operand;
  logic product_operand;
  logic vector_load;
  logic vectoring;

  assign rotating = busy && step >= 5'd1 && step <= 5'd10;
  assign filter_operand = busy && step >= 5'd1 && step <= 5'd8;
  assign product_operand = busy && step >= 5'd11 && step <= 5'd14;
  assign vector_load = busy && step == 5'd17;
  assign vectoring = busy && step >= 5'd18;

  // NCO
  // The rotation angle is ~phase, which is -phase less one LSB of 1/65536
  // of a circle, to save the increment.
  logic [15:0] nco_phase;
  logic [15:0] rotation_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else if (restart) begin
      nco_phase <= '0;
    end else if (start) begin
      nco_phase <= nco_phase + frequency;
    end
  end

  assign rotation_angle = ~nco_phase;

  // Derotation load
  // Angles in the left half plane are folded by 180 degrees first, because the
  // CORDIC stage converges only within about 100 degrees. The negation is a
  // one's complement, an error of one guard LSB.
  logic               rotation_fold;
  logic signed [13:0] sample_x;
  logic signed [13:0] sample_y;
  logic signed [13:0] rotation_x;
  logic signed [13:0] rotation_y;
  logic        [15:0] rotation_residual;

  assign rotation_fold = rotation_angle[15] ^ rotation_angle[14];
  assign sample_x = {{2{sample_i[9]}}, sample_i, 2'b00};
  assign sample_y = {{2{sample_q[9]}}, sample_q, 2'b00};
  assign rotation_x = rotation_fold ? ~sample_x : sample_x;
  assign rotation_y = rotation_fold ? ~sample_y : sample_y;
  assign rotation_residual = {rotation_angle[15] ^ rotation_fold, rotation_angle[14:0]};

  // Normalizer
  // The product spans 22 bits for full-scale samples. Both parts are cut to
  // the same 12-bit window, chosen in steps of 3 bits, which keeps the angle
  // and leaves the CORDIC stage 2 bits of growth.
  logic signed [23:0] real_part;
  logic signed [23:0] imaginary_part;
  logic               fits_12;
  logic               fits_15;
  logic               fits_18;
  logic signed [11:0] real_window;
  logic signed [11:0] imaginary_window;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;
  logic        [15:0] vector_angle;

  assign fits_12 = (real_part[23:12] == {12{real_part[23]}}) && (imaginary_part[23:12] == {12{imaginary_part[23]}});
  assign fits_15 = (real_part[23:15] == {9{real_part[23]}}) && (imaginary_part[23:15] == {9{imaginary_part[23]}});
  assign fits_18 = (real_part[23:18] == {6{real_part[23]}}) && (imaginary_part[23:18] == {6{imaginary_part[23]}});

  always_comb begin
    if (fits_12) begin
      real_window = real_part[12:1];
      imaginary_window = imaginary_part[12:1];
    end else if (fits_15) begin
      real_window = real_part[15:4];
      imaginary_window = imaginary_part[15:4];
    end else if (fits_18) begin
      real_window = real_part[18:7];
      imaginary_window = imaginary_part[18:7];
    end else begin
      real_window = real_part[21:10];
      imaginary_window = imaginary_part[21:10];
    end
  end

  // Vectoring load, folded into the right half plane
  always_comb begin
    if (real_window[11]) begin
      vector_x = ~{{2{real_window[11]}}, real_window};
      vector_y = ~{{2{imaginary_window[11]}}, imaginary_window};
      vector_angle = 16'h8000;
    end else begin
      vector_x = {{2{real_window[11]}}, real_window};
      vector_y = {{2{imaginary_window[11]}}, imaginary_window};
      vector_angle = 16'h0000;
    end
  end

  // CORDIC stage
  logic signed [13:0] cordic_x;
  logic signed [13:0] cordic_y;
  logic        [15:0] cordic_angle;
  logic signed [13:0] load_x;
  logic signed [13:0] load_y;
  logic        [15:0] load_angle;
  logic        [3:0]  cordic_index;

  assign load_x = vector_load ? vector_x : rotation_x;
  assign load_y = vector_load ? vector_y : rotation_y;
  assign load_angle = vector_load ? vector_angle : rotation_residual;
  assign cordic_index = vectoring ? 4'(step - 5'd18) : 4'(step - 5'd1);

  demod_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .load(start || vector_load),
    .load_x(load_x),
    .load_y(load_y),
    .load_angle(load_angle),
    .iterate(rotating || vectoring),
    .vectoring(vectoring),
    .index(cordic_index),
    .x(cordic_x),
    .y(cordic_y),
    .angle(cordic_angle)
  );

  // Derotated samples
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;

  assign current_i = cordic_x[13:2];
  assign current_q = cordic_y[13:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (restart) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (busy && step == 5'd14) begin
      previous_i <= current_i;
      previous_q <= current_q;
    end
  end

  // Discriminator output
  // The angle register holds the last vectoring result until the next start.
  // The first two results after a restart are not real phase steps and enter
  // the filter as zero.
  logic [1:0]        warmup;
  logic signed [16:0] angle_rounded;
  logic signed [10:0] angle_scaled;
  logic signed [7:0]  discriminator;

  assign angle_rounded = {cordic_angle[15], cordic_angle} + 17'sd32;
  assign angle_scaled = angle_rounded[16:6];

  always_comb begin
    if (warmup != 2'd2) begin
      discriminator = '0;
    end else if (angle_scaled > 11'sd127) begin
      discriminator = 8'sd127;
    end else if (angle_scaled < -11'sd127) begin
      discriminator = -8'sd127;
    end else begin
      discriminator = angle_scaled[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= '0;
    end else if (restart) begin
      warmup <= '0;
    end else if (start && warmup != 2'd2) begin
      warmup <= warmup + 2'd1;
    end
  end

  // Matched filter delay line
  logic signed [7:0] delay_line [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        delay_line[tap] <= '0;
      end
    end else if (restart) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        delay_line[tap] <= '0;
      end
    end else if (start) begin
      delay_line[0] <= discriminator;
      for (int tap = 1; tap < TAPS; tap++) begin
        delay_line[tap] <= delay_line[tap-1];
      end
    end
  end

  // Gaussian taps, symmetric, so each pair shares one multiply
  logic [2:0]        tap_pair;
  logic signed [8:0] pair_sum;
  logic       [4:0]  coefficient;

  assign tap_pair = 3'(step - 5'd1);

  always_comb begin
    case (tap_pair)
      3'd0: coefficient = 5'd3;
      3'd1: coefficient = 5'd6;
      3'd2: coefficient = 5'd10;
      3'd3: coefficient = 5'd16;
      3'd4: coefficient = 5'd22;
      3'd5: coefficient = 5'd26;
      3'd6: coefficient = 5'd29;
      default: coefficient = 5'd30;
    endcase
  end

  always_comb begin
    pair_sum = {delay_line[7][7], delay_line[7]};
    for (int pair = 0; pair < 7; pair++) begin
      if (tap_pair == 3'(pair)) begin
        pair_sum = {delay_line[pair][7], delay_line[pair]} + {delay_line[TAPS-1-pair][7], delay_line[TAPS-1-pair]};
      end
    end
  end

  // Multiplier operands
  // Steps 11 to 14 load (b,c), (a,d), (a,c), (b,d) for a = I[n], b = Q[n],
  // c = I[n-1], d = Q[n-1]; the products follow two cycles later.
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;

  always_comb begin
    operand_a = {{3{pair_sum[8]}}, pair_sum};
    operand_b = {7'd0, coefficient};
    if (product_operand) begin
      case (step[1:0])
        2'd3: begin
          operand_a = current_q;
          operand_b = previous_i;
        end
        2'd0: begin
          operand_a = current_i;
          operand_b = previous_q;
        end
        2'd1: begin
          operand_a = current_i;
          operand_b = previous_i;
        end
        default: begin
          operand_a = current_q;
          operand_b = previous_q;
        end
      endcase
    end
  end

  // Accumulator control
  // Filter: load at step 3, add in steps 4 to 10.
  // Product: im = bc - ad in steps 13 and 14, kept at 15; re = ac + bd in
  // steps 15 and 16.
  logic [1:0]         accumulate;
  logic               keep_imaginary;
  logic signed [23:0] accumulator;

  always_comb begin
    accumulate = 2'd0;
    if (busy) begin
      case (step)
        5'd3:    accumulate = 2'd1;
        5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10: accumulate = 2'd2;
        5'd13:   accumulate = 2'd1;
        5'd14:   accumulate = 2'd3;
        5'd15:   accumulate = 2'd1;
        5'd16:   accumulate = 2'd2;
        default: accumulate = 2'd0;
      endcase
    end
  end

  assign keep_imaginary = busy && step == 5'd15;

  demod_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .load_operands(filter_operand || product_operand),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .accumulate(accumulate),
    .keep_imaginary(keep_imaginary),
    .accumulator(accumulator),
    .imaginary(imaginary_part)
  );

  assign real_part = accumulator;

  // Filter output
  // The tap sum stays within 127 x 254, so bits 15:4 hold it without overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_out <= '0;
    end else if (restart) begin
      filter_valid <= 1'b0;
      filter_out <= '0;
    end else begin
      filter_valid <= busy && step == 5'd11;
      if (busy && step == 5'd11) begin
        filter_out <= accumulator[15:4];
      end
    end
  end

  // Overrun check
  // A frame gap is never below 31 cycles, so a strobe inside the schedule
  // means a broken crossing or a longer schedule.
  schedule_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(sample_valid && busy));

endmodule
