// Sync-word search and block framing.
//
// Hard decisions shift into a 32-bit register, and a sync word is found when
// its distance to the programmed word is at most the threshold. The distance
// is counted in two registered halves and compared a cycle later, well before
// the next decision. The 4,096 decisions after the sync word are the block;
// a block that finds its half still full is counted through but not written.

module demod_sync (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               symbol_valid,
  input  logic               hard_bit,
  input  logic [31:0]        sync_word,
  input  logic [5:0]         sync_threshold,
  input  logic [1:0]         half_full,
  output logic               in_block,
  output logic               bit_valid,
  output logic [11:0]        bit_index,
  output logic               bit_last,
  output logic               block_half,
  output logic               overflow
);

  // Pattern register
  logic [31:0] pattern;
  logic        checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern <= '0;
      checking <= 1'b0;
    end else if (restart) begin
      pattern <= '0;
      checking <= 1'b0;
    end else begin
      checking <= symbol_valid;
      if (symbol_valid) begin
        pattern <= {pattern[30:0], hard_bit};
      end
    end
  end

  // Distance, counted in halves
  logic [31:0] mismatch;
  logic [4:0]  count_low;
  logic [4:0]  count_high;
  logic [4:0]  distance_low;
  logic [4:0]  distance_high;
  logic        comparing;
  logic [5:0]  distance;

  assign mismatch = pattern ^ sync_word;

  always_comb begin
    count_low = '0;
    count_high = '0;
    for (int position = 0; position < 16; position++) begin
      count_low = count_low + 5'(mismatch[position]);
      count_high = count_high + 5'(mismatch[position+16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_low <= '0;
      distance_high <= '0;
      comparing <= 1'b0;
    end else if (restart) begin
      distance_low <= '0;
      distance_high <= '0;
      comparing <= 1'b0;
    end else begin
      comparing <= checking;
      if (checking) begin
        distance_low <= count_low;
        distance_high <= count_high;
      end
    end
  end

  assign distance = distance_low + distance_high;

  // Block state
  logic        found;
  logic        dropping;
  logic        next_half;
  logic [11:0] bit_count;

  assign found = comparing && !in_block && distance <= sync_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      dropping <= 1'b0;
      next_half <= 1'b0;
      block_half <= 1'b0;
      bit_count <= '0;
      overflow <= 1'b0;
    end else if (restart) begin
      in_block <= 1'b0;
      dropping <= 1'b0;
      bit_count <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= found && half_full[next_half];
      if (found) begin
        in_block <= 1'b1;
        dropping <= half_full[next_half];
        block_half <= next_half;
        bit_count <= '0;
      end else if (symbol_valid && in_block) begin
        bit_count <= bit_count + 12'd1;
        if (bit_count == 12'd4095) begin
          in_block <= 1'b0;
          if (!dropping) begin
            next_half <= !next_half;
          end
        end
      end
    end
  end

  // Bit strobe, one cycle after the decision, with the soft value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_index <= '0;
      bit_last <= 1'b0;
    end else if (restart) begin
      bit_valid <= 1'b0;
      bit_index <= '0;
      bit_last <= 1'b0;
    end else begin
      bit_valid <= symbol_valid && in_block && !dropping;
      if (symbol_valid && in_block) begin
        bit_index <= bit_count;
        bit_last <= bit_count == 12'd4095;
      end
    end
  end

endmodule
