// Soft-bit scaling, packing 16 to a word, and the channel buffer write port

module demod_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               symbol_valid,
  input  logic signed [11:0] symbol_value,
  input  logic [3:0]         soft_shift,
  input  logic               bit_valid,
  input  logic [11:0]        bit_index,
  input  logic               bit_last,
  input  logic               block_half,
  input  logic               wr_ready,
  output logic               wr_valid,
  output logic [8:0]         wr_addr,
  output logic [63:0]        wr_data,
  output logic               block_done,
  output logic               block_done_half,
  output logic [7:0]         blocks_received
);

  // Scaling
  // The magnitude is rounded half up before the clamp, so the soft value is
  // symmetric about zero and never reaches -8.
  logic [11:0] magnitude;
  logic [11:0] partial;
  logic [11:0] rounded;
  logic [2:0]  level;
  logic [3:0]  soft_next;
  logic [3:0]  soft_q;

  assign magnitude = symbol_value[11] ? 12'd0 - symbol_value : symbol_value;
  assign partial = soft_shift == 4'd0 ? magnitude : magnitude >> (soft_shift - 4'd1);
  assign rounded = soft_shift == 4'd0 ? partial : (partial + 12'd1) >> 1;
  assign level = rounded > 12'd7 ? 3'd7 : rounded[2:0];
  assign soft_next = symbol_value[11] ? 4'd0 - {1'b0, level} : {1'b0, level};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_q <= '0;
    end else if (symbol_valid) begin
      soft_q <= soft_next;
    end
  end

  // Packing
  logic [59:0] collected;
  logic        word_complete;
  logic        write_last;

  assign word_complete = bit_valid && bit_index[3:0] == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= '0;
    end else if (bit_valid && !word_complete) begin
      for (int position = 0; position < 15; position++) begin
        if (bit_index[3:0] == 4'(position)) begin
          collected[4*position +: 4] <= soft_q;
        end
      end
    end
  end

  // Write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      write_last <= 1'b0;
    end else if (restart) begin
      wr_valid <= 1'b0;
      write_last <= 1'b0;
    end else if (word_complete) begin
      wr_valid <= 1'b1;
      wr_addr <= {block_half, bit_index[11:4]};
      wr_data <= {soft_q, collected};
      write_last <= bit_last;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  // Block end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      block_done_half <= 1'b0;
      blocks_received <= '0;
    end else if (restart) begin
      block_done <= 1'b0;
    end else begin
      block_done <= wr_valid && wr_ready && write_last;
      if (wr_valid && wr_ready && write_last) begin
        block_done_half <= wr_addr[8];
        blocks_received <= blocks_received + 8'd1;
      end
    end
  end

  // Write overrun check
  // A word takes 16 symbols to collect and a write waits at most for one
  // loader pass, so a complete word never meets a pending write.
  write_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(word_complete && wr_valid));

endmodule
