// One decoding lane: eight codewords side by side, one position of each a
// cycle. Column half-iterations read a column group, whose words already hold
// one position of eight column codewords; row half-iterations read eight rows
// group by group and turn each 8 x 8 block around on the way in and again on
// the way out. Each batch of eight codewords streams in for 64 cycles, is
// decided in the next 16, and streams out while the next batch comes in.

module decoder_lane
  import decoder_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        half_start,
  input  logic [3:0]  half,

  input  logic        rd_valid,
  input  logic [31:0] rd_channel,
  input  logic [47:0] rd_extrinsic,

  output logic        wr_valid,
  output logic [5:0]  wr_row,
  output logic [2:0]  wr_group,
  output logic [47:0] wr_data,

  output logic        done
);

  localparam int BATCHES = 8 / LANES;

  logic row_mode;
  logic last_half;

  assign row_mode = !half[0];
  assign last_half = half == 4'd15;

  // Read data, registered behind the bank steering
  logic        read_valid_q;
  logic [31:0] channel_q;
  logic [47:0] extrinsic_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      channel_q <= '0;
      extrinsic_q <= '0;
    end else begin
      read_valid_q <= rd_valid;
      if (rd_valid) begin
        channel_q <= rd_channel;
        extrinsic_q <= rd_extrinsic;
      end
    end
  end

  // R' = sat6(channel + extrinsic), as sign and magnitude
  logic            rprime_valid;
  logic [7:0][5:0] rprime;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rprime_valid <= 1'b0;
      rprime <= '0;
    end else begin
      rprime_valid <= read_valid_q;
      for (int value = 0; value < 8; value++) begin
        logic signed [6:0] sum;
        logic              negative;
        logic [5:0]        size;
        sum = 7'($signed(channel_q[4 * value +: 4])) + 7'($signed(extrinsic_q[6 * value +: 6]));
        negative = sum < 0;
        size = negative ? 6'(-sum) : 6'(sum);
        rprime[value] <= {negative, (size > 6'd31) ? 5'd31 : size[4:0]};
      end
    end
  end

  // Row blocks turned into position vectors
  logic            turned_valid;
  logic [7:0][5:0] turned;

  decoder_transpose u_turn_in (
    .clk(clk),
    .rst_n(rst_n),
    .restart(half_start),
    .in_valid(rprime_valid && row_mode),
    .in_data(rprime),
    .out_valid(turned_valid),
    .out_data(turned)
  );

  logic            unit_valid;
  logic [7:0][5:0] unit_soft;

  assign unit_valid = row_mode ? turned_valid : rprime_valid;
  assign unit_soft = row_mode ? turned : rprime;

  // Parity-check columns by position
  logic [63:0][5:0] columns;

  assign columns = COLUMNS;

  // Positions and batches
  logic [5:0] in_position;
  logic [2:0] in_batch;
  logic       batch_end;
  logic       final_batch;

  assign batch_end = unit_valid && in_position == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_position <= '0;
      in_batch <= '0;
    end else if (half_start) begin
      in_position <= '0;
      in_batch <= '0;
    end else if (unit_valid) begin
      in_position <= in_position + 6'd1;
      if (batch_end) begin
        in_batch <= in_batch + 3'd1;
      end
    end
  end

  // Decision steps
  // Step 0 prepares the pattern pairing, steps 1 to 16 search one pattern
  // each and step 16 also copies the batch for the output side. The next
  // batch (or the flush of the last one) starts shifting at step 16.
  logic       deciding;
  logic [4:0] step;
  logic       flush_pending;
  logic       flushing;
  logic [5:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      step <= '0;
      flush_pending <= 1'b0;
    end else if (batch_end) begin
      deciding <= 1'b1;
      step <= '0;
      flush_pending <= in_batch == 3'(BATCHES - 1);
    end else if (deciding) begin
      step <= step + 5'd1;
      if (step == 5'd16) begin
        deciding <= 1'b0;
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_count <= '0;
    end else if (deciding && step == 5'd15 && flush_pending) begin
      flushing <= 1'b1;
      flush_count <= '0;
    end else if (flushing) begin
      flush_count <= flush_count + 6'd1;
      if (flush_count == 6'd63) begin
        flushing <= 1'b0;
      end
    end
  end

  logic       prepare;
  logic       search;
  logic [4:0] search_step;
  logic [2:0] pair;
  logic       member;
  logic       snapshot;

  assign prepare = deciding && step == 5'd0;
  assign search = deciding && step != 5'd0;
  assign search_step = step - 5'd1;
  assign pair = search_step[3:1];
  assign member = search_step[0];
  assign snapshot = deciding && step == 5'd16;

  logic       search_q;
  logic       search_qq;
  logic [2:0] pair_q;
  logic [2:0] pair_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_q <= 1'b0;
      search_qq <= 1'b0;
      pair_q <= '0;
      pair_qq <= '0;
    end else begin
      search_q <= search && member;
      search_qq <= search_q;
      pair_q <= pair;
      pair_qq <= pair_q;
    end
  end

  // Unit register clocks
  // Each register group of the units loads on one lane-wide condition, so we
  // gate its clock once here instead of giving every flop an enable.
  // Order: input, prepare, first member, second member, pair, result, snapshot.
  logic [6:0] group_enable;
  logic [6:0] group_clk;

  assign group_enable = {snapshot, search_qq, search_q, search && member, search && !member, prepare, unit_valid};

  for (genvar index = 0; index < 7; index++) begin : g_group_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[index] || !rst_n),
      .scan_en(scan_en),
      .gclk(group_clk[index])
    );
  end

  // Store
  logic            store_shift;
  logic [7:0]      unit_sign;
  logic [7:0][4:0] unit_magnitude;
  logic [7:0][5:0] lookup;
  logic [7:0][4:0] found;
  logic            tail_valid;
  logic [7:0]      tail_sign;
  logic [7:0][4:0] tail_magnitude;

  assign store_shift = unit_valid || flushing;

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      unit_sign[unit] = unit_soft[unit][5];
      unit_magnitude[unit] = unit_soft[unit][4:0];
    end
  end

  decoder_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shift(store_shift),
    .in_valid(unit_valid),
    .in_sign(unit_sign),
    .in_magnitude(unit_magnitude),
    .lookup(lookup),
    .found(found),
    .out_valid(tail_valid),
    .out_sign(tail_sign),
    .out_magnitude(tail_magnitude)
  );

  // Output positions
  // One register stage after the store tail gives the decision of a batch
  // time to finish before its position 0 reaches the units' output side.
  logic [5:0]      tail_position;
  logic            late_valid;
  logic [5:0]      late_position;
  logic [7:0]      late_sign;
  logic [7:0][4:0] late_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_position <= '0;
      late_valid <= 1'b0;
      late_position <= '0;
      late_sign <= '0;
      late_magnitude <= '0;
    end else begin
      if (half_start) begin
        tail_position <= '0;
      end else if (tail_valid) begin
        tail_position <= tail_position + 6'd1;
      end
      late_valid <= tail_valid;
      late_position <= tail_position;
      late_sign <= tail_sign;
      late_magnitude <= tail_magnitude;
    end
  end

  // Units
  // The scale factors are registered. The half-iteration number changes a
  // whole batch before the first output of the new half-iteration.
  logic [4:0]      alpha;
  logic [4:0]      beta;
  logic            decisions;
  logic [7:0][5:0] unit_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
      beta <= '0;
      decisions <= 1'b0;
    end else begin
      alpha <= alpha_of(half + 4'd1);
      beta <= beta_of(half);
      decisions <= last_half;
    end
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_unit
    decoder_siso u_siso (
      .clk(clk),
      .rst_n(rst_n),
      .input_clk(group_clk[0]),
      .prepare_clk(group_clk[1]),
      .member_clk(group_clk[3:2]),
      .pair_clk(group_clk[4]),
      .result_clk(group_clk[5]),
      .snapshot_clk(group_clk[6]),
      .in_position(in_position),
      .in_column(columns[in_position]),
      .in_sign(unit_sign[unit]),
      .in_magnitude(unit_magnitude[unit]),
      .pair(pair),
      .member(member),
      .result_first(pair_qq == 3'd0),
      .lookup(lookup[unit]),
      .found(found[unit]),
      .out_position(late_position),
      .out_column(columns[late_position]),
      .out_sign(late_sign[unit]),
      .out_magnitude(late_magnitude[unit]),
      .last_half(decisions),
      .alpha(alpha),
      .beta(beta),
      .extrinsic(unit_out[unit])
    );
  end

  logic [3:0] unit_valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid_delay <= '0;
    end else begin
      unit_valid_delay <= {unit_valid_delay[2:0], late_valid};
    end
  end

  // Row blocks turned back into row words
  logic            returned_valid;
  logic [7:0][5:0] returned;

  decoder_transpose u_turn_out (
    .clk(clk),
    .rst_n(rst_n),
    .restart(half_start),
    .in_valid(unit_valid_delay[3] && row_mode),
    .in_data(unit_out),
    .out_valid(returned_valid),
    .out_data(returned)
  );

  // Write addresses
  logic [8:0] written;
  logic [5:0] word_index;
  logic [2:0] word_batch;

  assign word_index = written[5:0];
  assign word_batch = 3'(written[8:6]);

  always_comb begin
    wr_valid = row_mode ? returned_valid : unit_valid_delay[3];
    wr_data = row_mode ? returned : unit_out;
    if (row_mode) begin
      wr_row = 6'(8 * LANES * word_batch + LANES * word_index[2:0] + LANE);
      wr_group = word_index[5:3];
    end else begin
      wr_row = word_index;
      wr_group = 3'(LANES * word_batch + LANE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      done <= 1'b0;
    end else if (half_start) begin
      written <= '0;
      done <= 1'b0;
    end else if (wr_valid) begin
      written <= written + 9'd1;
      if (written == 9'(64 * BATCHES - 1)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
