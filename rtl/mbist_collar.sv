// March C- collar for one single-port macro. A start pulse takes the macro
// over through its BIST port and runs March C- at speed, one operation a
// cycle, on an all-zero and then an all-one background. Reads are compared
// at the wrapper's read register two cycles later, and a mismatch sets a
// sticky fail. Around each A_BIST_EN change both enables stay low for a cycle.

module mbist_collar #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  inject,
  output logic                  done,
  output logic                  fail,
  output logic                  owns,
  output logic                  read_pending,
  input  logic [DATA_WIDTH-1:0] rdata,
  output logic                  macro_bist_en,
  output logic                  macro_bist_men,
  output logic                  macro_bist_wen,
  output logic                  macro_bist_ren,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic [DATA_WIDTH-1:0] macro_bist_din
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ARM,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t state;

  // March position of the operation on the macro pins
  logic [2:0]            element;
  logic                  second_op;
  logic                  background;
  logic [ADDR_WIDTH-1:0] address;

  logic                  single_op;
  logic                  descending;
  logic                  address_at_end;
  logic                  march_last;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address_at_end = descending ? (address == '0) : (&address);
  assign march_last = (element == 3'd5) && background && address_at_end;

  // Next operation
  logic [2:0]            next_element;
  logic                  next_second_op;
  logic                  next_background;
  logic [ADDR_WIDTH-1:0] next_address;

  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    next_background = background;
    next_address = address;
    if (!single_op && !second_op) begin
      next_second_op = 1'b1;
    end else if (!address_at_end) begin
      next_address = descending ? address - 1'b1 : address + 1'b1;
    end else if (element != 3'd5) begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? '1 : '0;
    end else begin
      next_element = 3'd0;
      next_background = 1'b1;
      next_address = '0;
    end
  end

  // Operation decode
  logic next_is_write;
  logic next_bit;

  assign next_is_write = (next_element == 3'd0) || next_second_op;
  assign next_bit = next_second_op ^ (next_element == 3'd2) ^ (next_element == 3'd4) ^ next_background;

  logic pin_bit;
  logic pin_expect;
  logic inject_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      background <= 1'b0;
      address <= '0;
      owns <= 1'b0;
      done <= 1'b0;
      inject_armed <= 1'b0;
      macro_bist_en <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
      pin_bit <= 1'b0;
      pin_expect <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            owns <= 1'b1;
            done <= 1'b0;
            inject_armed <= inject;
            element <= 3'd0;
            second_op <= 1'b0;
            background <= 1'b0;
            address <= '0;
          end
        end

        ENTER: begin
          state <= ARM;
          macro_bist_en <= 1'b1;
        end

        // The first operation (element 0, write of the background) goes out
        ARM: begin
          state <= RUN;
          macro_bist_men <= 1'b1;
          macro_bist_wen <= 1'b1;
          macro_bist_ren <= 1'b0;
          pin_bit <= 1'b0;
          pin_expect <= 1'b0;
        end

        RUN: begin
          if (march_last) begin
            state <= DRAIN;
            macro_bist_men <= 1'b0;
            macro_bist_wen <= 1'b0;
            macro_bist_ren <= 1'b0;
          end else begin
            element <= next_element;
            second_op <= next_second_op;
            background <= next_background;
            address <= next_address;
            macro_bist_wen <= next_is_write;
            macro_bist_ren <= !next_is_write;
            pin_bit <= next_bit;
            pin_expect <= next_bit ^ (inject_armed && !next_is_write);
            if (!next_is_write) begin
              inject_armed <= 1'b0;
            end
          end
        end

        // Two cycles, so the last read is compared before the port is handed back
        DRAIN: begin
          if (!read_pending) begin
            state <= LEAVE;
            macro_bist_en <= 1'b0;
          end
        end

        // LEAVE, and the two unused codes
        default: begin
          state <= IDLE;
          owns <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign macro_bist_addr = address;
  assign macro_bist_din = {DATA_WIDTH{pin_bit}};

  // Compare pipeline
  logic read_expect;
  logic compare_valid;
  logic compare_expect;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_expect <= 1'b0;
      compare_valid <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      read_pending <= macro_bist_men && macro_bist_ren;
      read_expect <= pin_expect;
      compare_valid <= read_pending;
      compare_expect <= read_expect;
    end
  end

  assign mismatch = compare_expect ? !(&rdata) : (|rdata);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE && start) begin
      fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
