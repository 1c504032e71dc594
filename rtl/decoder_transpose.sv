// Transposition of 8 x 8 blocks of 6-bit values. Blocks of eight vectors
// enter one vector a cycle and leave eight cycles later, one vector a cycle,
// as the eight vectors of the transposed block. The array shifts every cycle,
// by rows and by columns in turn, so one block fills it while the previous
// one drains and no second array is needed.

module decoder_transpose (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart,
  input  logic            in_valid,
  input  logic [7:0][5:0] in_data,
  output logic            out_valid,
  output logic [7:0][5:0] out_data
);

  logic [7:0][7:0][5:0] grid;
  logic [2:0]           phase;
  logic                 across;
  logic [7:0]           valid_delay;
  logic                 started;

  // Phase
  // The first valid vector after a restart starts a block, later blocks
  // follow at multiples of eight cycles.
  logic aligned_start;

  assign aligned_start = in_valid && !started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      across <= 1'b0;
      started <= 1'b0;
      valid_delay <= '0;
    end else if (restart) begin
      phase <= '0;
      across <= 1'b0;
      started <= 1'b0;
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[6:0], in_valid};
      if (aligned_start) begin
        started <= 1'b1;
        phase <= 3'd1;
        across <= 1'b0;
      end else if (started) begin
        phase <= phase + 3'd1;
        if (phase == 3'd7) begin
          across <= !across;
        end
      end
    end
  end

  // Array
  always_ff @(posedge clk) begin
    if (!across || aligned_start) begin
      for (int row = 0; row < 7; row++) begin
        grid[row] <= grid[row + 1];
      end
      grid[7] <= in_data;
    end else begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 7; column++) begin
          grid[row][column] <= grid[row][column + 1];
        end
        grid[row][7] <= in_data[row];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      out_data[index] = across ? grid[index][0] : grid[0][index];
    end
  end

  assign out_valid = valid_delay[7];

endmodule
