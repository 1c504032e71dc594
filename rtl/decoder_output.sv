// Output pass. The decisions of rows 0 to 56 are read from set A, both banks
// at once (16 columns a read), and packed row by row into the 102 words of a
// free frame-buffer slot. Reads stop while the packing register is too full
// for the data still on its way, so a slow frame-buffer port only slows the
// pass down.

module decoder_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  channel,
  output logic        finished,

  input  logic [3:0]  slot_free,
  output logic        slot_start,
  output logic        slot_done,
  output logic [1:0]  slot_id,
  output logic [1:0]  slot_channel,
  output logic        fb_overflow,

  output logic        rd_valid,
  output logic [7:0]  rd_addr,
  input  logic [47:0] rd_data_0,
  input  logic [47:0] rd_data_1,

  output logic        fb_wr_valid,
  output logic [8:0]  fb_wr_addr,
  output logic [31:0] fb_wr_data,
  input  logic        fb_wr_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SLOT,
    RUN
  } state_t;

  state_t     state;
  logic       take;
  logic [1:0] lowest_free;

  always_comb begin
    lowest_free = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        lowest_free = 2'(slot);
      end
    end
  end

  assign take = (state == WAIT_SLOT || (state == IDLE && start)) && |slot_free;

  // Reads
  logic [5:0] row;
  logic [1:0] quarter;
  logic       reads_done;
  logic [1:0] in_flight;
  logic [6:0] filled;
  logic       room;

  assign room = 7'(filled) + 7'(16 * in_flight) + 7'd16 <= 7'd64;
  assign rd_valid = state == RUN && !reads_done && room;
  assign rd_addr = {row, quarter};

  // Returns, three cycles after the read
  logic [2:0] return_valid;
  logic [2:0] return_odd;
  logic [2:0] return_last_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_odd <= '0;
      return_last_quarter <= '0;
    end else begin
      return_valid <= {return_valid[1:0], rd_valid};
      return_odd <= {return_odd[1:0], row[0]};
      return_last_quarter <= {return_last_quarter[1:0], quarter == 2'd3};
    end
  end

  logic [15:0] arriving;
  logic [4:0]  arriving_count;

  always_comb begin
    logic [47:0] even_group;
    logic [47:0] odd_group;
    even_group = return_odd[2] ? rd_data_1 : rd_data_0;
    odd_group = return_odd[2] ? rd_data_0 : rd_data_1;
    for (int value = 0; value < 8; value++) begin
      arriving[value] = even_group[6 * value];
      arriving[8 + value] = odd_group[6 * value];
    end
    if (return_last_quarter[2]) begin
      arriving[15:9] = '0;
      arriving_count = 5'd9;
    end else begin
      arriving_count = 5'd16;
    end
  end

  // Packing register
  logic [63:0] packed_bits;
  logic        emit;
  logic [6:0]  word;
  logic        last_emit;

  assign last_emit = reads_done && in_flight == 2'd0 && return_valid == 3'd0 && filled != 7'd0;
  assign emit = state == RUN && (!fb_wr_valid || fb_wr_ready) && (filled >= 7'd32 || last_emit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_id <= '0;
      slot_channel <= '0;
      row <= '0;
      quarter <= '0;
      reads_done <= 1'b0;
      in_flight <= '0;
      filled <= '0;
      packed_bits <= '0;
      word <= '0;
      fb_wr_valid <= 1'b0;
      fb_wr_addr <= '0;
      fb_wr_data <= '0;
    end else begin
      if (take) begin
        slot_id <= lowest_free;
        slot_channel <= channel;
      end else if (state == IDLE && start) begin
        slot_channel <= channel;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= take ? RUN : WAIT_SLOT;
            row <= '0;
            quarter <= '0;
            reads_done <= 1'b0;
            filled <= '0;
            packed_bits <= '0;
            word <= '0;
          end
        end
        WAIT_SLOT: begin
          if (take) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (fb_wr_valid && fb_wr_ready && word == 7'd102) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      if (rd_valid) begin
        quarter <= quarter + 2'd1;
        if (quarter == 2'd3) begin
          row <= row + 6'd1;
          if (row == 6'd56) begin
            reads_done <= 1'b1;
          end
        end
      end

      in_flight <= in_flight + 2'(rd_valid) - 2'(return_valid[2]);

      begin
        logic [63:0] bits;
        logic [6:0]  count;
        bits = packed_bits;
        count = filled;
        if (return_valid[2]) begin
          bits = bits | (64'(arriving) << count);
          count = count + 7'(arriving_count);
        end
        if (emit) begin
          bits = bits >> 32;
          count = (count >= 7'd32) ? count - 7'd32 : 7'd0;
        end
        packed_bits <= bits;
        filled <= count;
      end

      if (emit) begin
        fb_wr_valid <= 1'b1;
        fb_wr_addr <= {slot_id, word};
        fb_wr_data <= packed_bits[31:0];
        word <= word + 7'd1;
      end else if (fb_wr_ready) begin
        fb_wr_valid <= 1'b0;
      end
    end
  end

  // Events
  logic waiting_reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_reported <= 1'b0;
    end else begin
      waiting_reported <= state == WAIT_SLOT;
    end
  end

  // Slot number and channel are registered when the slot is taken, so the
  // start pulse follows one cycle later, before the first word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= take;
    end
  end
  assign fb_overflow = state == WAIT_SLOT && !waiting_reported;
  assign slot_done = state == RUN && fb_wr_valid && fb_wr_ready && word == 7'd102;
  assign finished = slot_done;

endmodule
