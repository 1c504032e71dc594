// Shared 12x12 multiplier with operand, product and accumulator registers

module demod_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_operands,
  input  logic signed [11:0] operand_a,
  input  logic signed [11:0] operand_b,
  input  logic        [1:0]  accumulate,
  input  logic               keep_imaginary,
  output logic signed [23:0] accumulator,
  output logic signed [23:0] imaginary
);

  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;
  localparam logic [1:0] ACC_SUBTRACT = 2'd3;

  logic signed [11:0] multiplicand;
  logic signed [11:0] multiplier;
  logic signed [23:0] product;

  // Operands only change when loaded, so the array is quiet between uses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
    end else if (load_operands) begin
      multiplicand <= operand_a;
      multiplier <= operand_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= multiplicand * multiplier;
    end
  end

  // Accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      case (accumulate)
        ACC_LOAD:     accumulator <= product;
        ACC_ADD:      accumulator <= accumulator + product;
        ACC_SUBTRACT: accumulator <= accumulator - product;
        default:      accumulator <= accumulator;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imaginary <= '0;
    end else if (keep_imaginary) begin
      imaginary <= accumulator;
    end
  end

endmodule
