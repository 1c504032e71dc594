// Read schedule of the 16 half-iterations. Each batch reads 64 words in 64
// cycles and leaves 16 idle cycles for the lanes to decide, so the lanes see
// one batch every 80 cycles. A half-iteration ends when every lane has
// written its last word, because the next one reads what was just written.

module decoder_sequencer #(
  parameter int LANES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       lanes_done,
  output logic       half_start,
  output logic [3:0] half,
  output logic       rd_valid,
  output logic [2:0] rd_batch,
  output logic [5:0] rd_cycle,
  output logic       finished
);

  localparam int BATCHES = 8 / LANES;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    READ,
    DRAIN
  } state_t;

  state_t     state;
  logic [6:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= '0;
      cycle <= '0;
      rd_batch <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= OPEN;
            half <= '0;
          end
        end
        OPEN: begin
          state <= READ;
          cycle <= '0;
          rd_batch <= '0;
        end
        READ: begin
          if (cycle == 7'd79) begin
            cycle <= '0;
            rd_batch <= rd_batch + 3'd1;
          end else begin
            cycle <= cycle + 7'd1;
          end
          if (cycle == 7'd63 && rd_batch == 3'(BATCHES - 1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (lanes_done) begin
            if (half == 4'd15) begin
              state <= IDLE;
              finished <= 1'b1;
            end else begin
              state <= OPEN;
              half <= half + 4'd1;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign half_start = state == OPEN;
  assign rd_valid = state == READ && cycle < 7'd64;
  assign rd_cycle = cycle[5:0];

endmodule
