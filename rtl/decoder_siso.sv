// Chase-Pyndiah received-in received-out decoding of one (64,57) codeword, one
// position a cycle. While the codeword streams in, the unit keeps its four
// least reliable positions, the syndrome and the parity. In the 16 cycles
// after position 63 it forms one test pattern a cycle, looks up the magnitude
// at its syndrome repair in the store and keeps the best candidate and, for
// every kind of position, the best candidate that differs from it there.
// While the next codeword streams in, the same positions leave the store and
// each one is turned into its scaled extrinsic (or its decision bit in the
// last half-iteration).

module decoder_siso
  import decoder_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Clocks of the register groups, gated by the lane with the enable named
  input  logic       input_clk,
  input  logic       prepare_clk,
  input  logic [1:0] member_clk,
  input  logic       pair_clk,
  input  logic       result_clk,
  input  logic       snapshot_clk,

  input  logic [5:0] in_position,
  input  logic [5:0] in_column,
  input  logic       in_sign,
  input  logic [4:0] in_magnitude,

  input  logic [2:0] pair,
  input  logic       member,
  input  logic       result_first,

  output logic [5:0] lookup,
  input  logic [4:0] found,

  input  logic [5:0] out_position,
  input  logic [5:0] out_column,
  input  logic       out_sign,
  input  logic [4:0] out_magnitude,
  input  logic       last_half,
  input  logic [4:0] alpha,
  input  logic [4:0] beta,
  output logic [5:0] extrinsic
);

  typedef struct packed {
    logic [5:0] magnitude;
    logic [5:0] position;
    logic [5:0] column;
  } reliability_t;

  typedef struct packed {
    logic [7:0] metric;
    logic [3:0] pattern;
    logic [3:0] flips;
    logic       parity_flip;
    logic [5:0] offset;
  } candidate_t;

  localparam reliability_t EMPTY = '{magnitude: 6'd32, position: 6'd0, column: 6'd0};

  // Four least reliable positions
  reliability_t least [4];
  reliability_t current [4];
  reliability_t least_next [4];
  reliability_t incoming;
  logic [3:0]   below;
  logic         first_position;

  assign first_position = in_position == 6'd0;
  assign incoming = '{magnitude: {1'b0, in_magnitude}, position: in_position, column: in_column};

  // Positions arrive in increasing order, so a tie keeps the earlier one
  // ahead and only a strictly smaller magnitude moves in front.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      current[i] = first_position ? EMPTY : least[i];
      below[i] = incoming.magnitude < current[i].magnitude;
    end
    least_next[0] = below[0] ? incoming : current[0];
    for (int i = 1; i < 4; i++) begin
      if (below[i - 1]) begin
        least_next[i] = current[i - 1];
      end else if (below[i]) begin
        least_next[i] = incoming;
      end else begin
        least_next[i] = current[i];
      end
    end
  end

  // Syndrome, parity and the magnitude at position 63
  logic [5:0] syndrome;
  logic       parity;
  logic [4:0] last_magnitude;

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        least[i] <= EMPTY;
      end
      syndrome <= '0;
      parity <= 1'b0;
      last_magnitude <= '0;
    end else begin
      least <= least_next;
      syndrome <= (first_position ? 6'd0 : syndrome) ^ (in_sign ? in_column : 6'd0);
      parity <= (first_position ? 1'b0 : parity) ^ in_sign;
      if (in_position == 6'd63) begin
        last_magnitude <= in_magnitude;
      end
    end
  end

  // Pairing of test patterns
  // Three or four of the least reliable columns can add up to zero, and then
  // the patterns t and t ^ mask share their repair position. We make exactly
  // those patterns a pair, so that the minimum over each group is known
  // without a second pass. Without such a group the pairs are (2m, 2m + 1).
  logic [5:0] column_sum [5];
  logic [3:0] group_mask;
  logic       group_found;
  logic [3:0] real_position;

  always_comb begin
    column_sum[0] = least[0].column ^ least[1].column ^ least[2].column;
    column_sum[1] = least[0].column ^ least[1].column ^ least[3].column;
    column_sum[2] = least[0].column ^ least[2].column ^ least[3].column;
    column_sum[3] = least[1].column ^ least[2].column ^ least[3].column;
    column_sum[4] = column_sum[0] ^ least[3].column;
    group_found = 1'b1;
    if (column_sum[0] == 6'd0) begin
      group_mask = 4'b0111;
    end else if (column_sum[1] == 6'd0) begin
      group_mask = 4'b1011;
    end else if (column_sum[2] == 6'd0) begin
      group_mask = 4'b1101;
    end else if (column_sum[3] == 6'd0) begin
      group_mask = 4'b1110;
    end else if (column_sum[4] == 6'd0) begin
      group_mask = 4'b1111;
    end else begin
      group_mask = 4'b0001;
      group_found = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      real_position[i] = least[i].position != 6'd63;
    end
  end

  logic [3:0] pair_mask;
  logic       pair_grouped;
  logic       parity_q;
  logic [4:0] last_magnitude_q;

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_mask <= 4'b0001;
      pair_grouped <= 1'b0;
      parity_q <= 1'b0;
      last_magnitude_q <= '0;
    end else begin
      pair_mask <= group_mask;
      pair_grouped <= group_found;
      parity_q <= parity;
      last_magnitude_q <= last_magnitude;
    end
  end

  function automatic logic [3:0] first_pattern(input logic [2:0] index, input logic [3:0] mask);
    if (mask == 4'b1110) begin
      first_pattern = {index[2:1], 1'b0, index[0]};
    end else begin
      first_pattern = {index, 1'b0};
    end
  endfunction

  // Test patterns and store lookups
  // The two patterns of a pair take one cycle each through a single lookup
  // port. The first one waits in its pipeline register for the second.
  logic [3:0] pattern;
  logic [5:0] offset;
  logic [5:0] repair;
  logic [3:0] hit;
  logic [6:0] base;
  logic       flip_parity;

  always_comb begin
    pattern = first_pattern(pair, pair_mask) ^ (member ? pair_mask : 4'b0000);
    offset = '0;
    base = '0;
    flip_parity = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (pattern[i]) begin
        offset = offset ^ least[i].column;
      end
      if (pattern[i] && real_position[i]) begin
        base = base + 7'(least[i].magnitude[4:0]);
        flip_parity = !flip_parity;
      end
    end
    repair = syndrome ^ offset;
    for (int i = 0; i < 4; i++) begin
      hit[i] = real_position[i] && (repair == least[i].column);
    end
  end

  assign lookup = repair;

  logic [3:0] pattern_q [2];
  logic [5:0] offset_q [2];
  logic       repaired_q [2];
  logic [3:0] hit_q [2];
  logic [6:0] base_q [2];
  logic       flip_parity_q [2];
  logic [4:0] found_q [2];

  for (genvar c = 0; c < 2; c++) begin : g_member
    always_ff @(posedge member_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        pattern_q[c] <= '0;
        offset_q[c] <= '0;
        repaired_q[c] <= 1'b0;
        hit_q[c] <= '0;
        base_q[c] <= '0;
        flip_parity_q[c] <= 1'b0;
        found_q[c] <= '0;
      end else begin
        pattern_q[c] <= pattern;
        offset_q[c] <= offset;
        repaired_q[c] <= repair != 6'd0;
        hit_q[c] <= hit;
        base_q[c] <= base;
        flip_parity_q[c] <= flip_parity;
        found_q[c] <= found;
      end
    end
  end

  // Metrics
  // A repair on one of the flipped positions undoes that flip, so its
  // magnitude is taken off again. Bit 63 is recomputed from bits 0 to 62.
  candidate_t candidate [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic       undo;
      logic       flip_63;
      logic [8:0] sum;
      undo = |(pattern_q[c] & hit_q[c]);
      flip_63 = parity_q ^ flip_parity_q[c] ^ repaired_q[c];
      sum = {2'b00, base_q[c]};
      if (repaired_q[c]) begin
        sum = undo ? sum - 9'(found_q[c]) : sum + 9'(found_q[c]);
      end
      if (flip_63) begin
        sum = sum + 9'(last_magnitude_q);
      end
      candidate[c].metric = sum[7:0];
      candidate[c].pattern = pattern_q[c];
      candidate[c].flips = pattern_q[c] ^ hit_q[c];
      candidate[c].parity_flip = flip_63;
      candidate[c].offset = offset_q[c];
    end
  end

  logic       first_better;
  candidate_t lower;
  candidate_t upper;
  logic [7:0] group_minimum;

  assign first_better = {candidate[0].metric, candidate[0].pattern} < {candidate[1].metric, candidate[1].pattern};
  assign lower = first_better ? candidate[0] : candidate[1];
  assign upper = first_better ? candidate[1] : candidate[0];
  assign group_minimum = lower.metric;

  // Competitor metric per pattern, in pair order
  logic [7:0] group_metric [16];

  always_ff @(posedge pair_clk) begin
    for (int e = 0; e < 14; e++) begin
      group_metric[e] <= group_metric[e + 2];
    end
    group_metric[14] <= pair_grouped ? group_minimum : candidate[0].metric;
    group_metric[15] <= pair_grouped ? group_minimum : candidate[1].metric;
  end

  candidate_t lower_q;
  candidate_t upper_q;

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_q <= '0;
      upper_q <= '0;
    end else begin
      lower_q <= lower;
      upper_q <= upper;
    end
  end

  // Best candidate and best differing candidates
  // Slots 0 to 3 follow the least reliable positions, slot 4 position 63 and
  // slot 5 the repair position (the candidate's syndrome offset).
  candidate_t best;
  logic [8:0] rival [6];
  logic       best_wins;

  function automatic logic key_differs(input int slot, input candidate_t x, input candidate_t y);
    if (slot < 4) begin
      key_differs = x.flips[slot] != y.flips[slot];
    end else if (slot == 4) begin
      key_differs = x.parity_flip != y.parity_flip;
    end else begin
      key_differs = x.offset != y.offset;
    end
  endfunction

  assign best_wins = {best.metric, best.pattern} < {lower_q.metric, lower_q.pattern};

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      for (int slot = 0; slot < 6; slot++) begin
        rival[slot] <= METRIC_NONE;
      end
    end else begin
      if (result_first) begin
        best <= lower_q;
        for (int slot = 0; slot < 6; slot++) begin
          rival[slot] <= key_differs(slot, upper_q, lower_q) ? {1'b0, upper_q.metric} : METRIC_NONE;
        end
      end else begin
        for (int slot = 0; slot < 6; slot++) begin
          logic [8:0] kept;
          logic [8:0] offered;
          if (best_wins) begin
            kept = rival[slot];
            if (key_differs(slot, lower_q, best)) begin
              offered = {1'b0, lower_q.metric};
            end else if (key_differs(slot, upper_q, best)) begin
              offered = {1'b0, upper_q.metric};
            end else begin
              offered = METRIC_NONE;
            end
          end else begin
            kept = key_differs(slot, best, lower_q) ? {1'b0, best.metric} : rival[slot];
            offered = key_differs(slot, upper_q, lower_q) ? {1'b0, upper_q.metric} : METRIC_NONE;
          end
          rival[slot] <= (offered < kept) ? offered : kept;
        end
        if (!best_wins) begin
          best <= lower_q;
        end
      end
    end
  end

  // Copy for the output side
  logic [5:0] kept_position [4];
  logic [5:0] kept_column [4];
  logic [5:0] kept_syndrome;
  logic [3:0] kept_mask;

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        kept_position[i] <= '0;
        kept_column[i] <= '0;
      end
      kept_syndrome <= '0;
      kept_mask <= 4'b0001;
    end else begin
      for (int i = 0; i < 4; i++) begin
        kept_position[i] <= least[i].position;
        kept_column[i] <= least[i].column;
      end
      kept_syndrome <= syndrome;
      kept_mask <= pair_mask;
    end
  end

  // Output stage 1: what kind of position this is
  logic [15:0] match;
  logic [3:0]  on_least;
  logic        on_last;
  logic [5:0]  target;

  always_comb begin
    target = out_column ^ kept_syndrome;
    for (int e = 0; e < 16; e++) begin
      logic [3:0] entry_pattern;
      logic [5:0] entry_offset;
      entry_pattern = first_pattern(3'(e >> 1), kept_mask) ^ ((e % 2 == 1) ? kept_mask : 4'b0000);
      entry_offset = '0;
      for (int i = 0; i < 4; i++) begin
        if (entry_pattern[i]) begin
          entry_offset = entry_offset ^ kept_column[i];
        end
      end
      match[e] = target == entry_offset;
    end
    for (int i = 0; i < 4; i++) begin
      on_least[i] = out_position == kept_position[i];
    end
    on_last = out_position == 6'd63;
  end

  logic [15:0] match_q;
  logic [3:0]  on_least_q;
  logic        on_last_q;
  logic [5:0]  target_q;
  logic        sign_q;
  logic [4:0]  magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
      on_least_q <= '0;
      on_last_q <= 1'b0;
      target_q <= '0;
      sign_q <= 1'b0;
      magnitude_q <= '0;
    end else begin
      match_q <= match;
      on_least_q <= on_least;
      on_last_q <= on_last;
      target_q <= target;
      sign_q <= out_sign;
      magnitude_q <= out_magnitude;
    end
  end

  // Output stage 2: competitor metric and decision flip
  logic [8:0] competitor;
  logic       decision_flip;
  logic [7:0] difference;

  always_comb begin
    logic [7:0] grouped;
    grouped = '0;
    for (int e = 0; e < 16; e++) begin
      if (match_q[e]) begin
        grouped = grouped | group_metric[e];
      end
    end
    if (on_last_q) begin
      competitor = rival[4];
      decision_flip = best.parity_flip;
    end else if (|on_least_q) begin
      competitor = '0;
      decision_flip = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (on_least_q[i]) begin
          competitor = competitor | rival[i];
          decision_flip = decision_flip | best.flips[i];
        end
      end
    end else if (target_q == best.offset) begin
      competitor = rival[5];
      decision_flip = 1'b1;
    end else if (|match_q) begin
      competitor = {1'b0, grouped};
      decision_flip = 1'b0;
    end else begin
      competitor = METRIC_NONE;
      decision_flip = 1'b0;
    end
    difference = competitor[7:0] - best.metric;
  end

  logic       none_q;
  logic       decision_q;
  logic [7:0] difference_q;
  logic       sign_qq;
  logic [4:0] magnitude_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      none_q <= 1'b1;
      decision_q <= 1'b0;
      difference_q <= '0;
      sign_qq <= 1'b0;
      magnitude_qq <= '0;
    end else begin
      none_q <= competitor[8];
      decision_q <= sign_q ^ decision_flip;
      difference_q <= difference;
      sign_qq <= sign_q;
      magnitude_qq <= magnitude_q;
    end
  end

  // Output stage 3: unscaled extrinsic w
  // A metric sums at most six magnitudes (four flips, the repair and
  // position 63), so it stays within 186 and |w| within 217. Nine bits hold w.
  logic signed [8:0] received;
  logic signed [8:0] weight;

  always_comb begin
    received = sign_qq ? -9'(magnitude_qq) : 9'(magnitude_qq);
    if (none_q) begin
      weight = decision_q ? -9'(beta) : 9'(beta);
    end else begin
      weight = (decision_q ? -9'(difference_q) : 9'(difference_q)) - received;
    end
  end

  logic signed [8:0] weight_q;
  logic              decision_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q <= '0;
      decision_qq <= 1'b0;
    end else begin
      weight_q <= weight;
      decision_qq <= decision_q;
    end
  end

  // Output stage 4: scale by alpha, round, saturate
  logic signed [13:0] product;
  logic signed [9:0]  scaled;
  logic [5:0]         saturated;

  always_comb begin
    product = $signed({{5{weight_q[8]}}, weight_q}) * $signed({9'd0, alpha});
    scaled = 10'((product + 14'sd8) >>> 4);
    if (scaled > 10'sd31) begin
      saturated = 6'd31;
    end else if (scaled < -10'sd31) begin
      saturated = 6'h21;
    end else begin
      saturated = scaled[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic <= '0;
    end else begin
      extrinsic <= last_half ? {5'd0, decision_qq} : saturated;
    end
  end

endmodule
