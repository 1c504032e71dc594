// One CORDIC stage and its registers, shared by derotation and discriminator

module demod_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [13:0] load_x,
  input  logic signed [13:0] load_y,
  input  logic        [15:0] load_angle,
  input  logic               iterate,
  input  logic               vectoring,
  input  logic        [3:0]  index,
  output logic signed [13:0] x,
  output logic signed [13:0] y,
  output logic        [15:0] angle
);

  // Arctangent of 2^-index, 65536 to a full circle
  logic [15:0] arctangent;

  always_comb begin
    case (index)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      default: arctangent = 16'd10;
    endcase
  end

  // Stage
  logic signed [13:0] x_shifted;
  logic signed [13:0] y_shifted;
  logic               counterclockwise;
  logic signed [13:0] x_next;
  logic signed [13:0] y_next;
  logic        [15:0] angle_next;

  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign counterclockwise = vectoring ? y[13] : !angle[15];

  always_comb begin
    if (counterclockwise) begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      angle_next = angle - arctangent;
    end else begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      angle_next = angle + arctangent;
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      angle <= '0;
    end else if (load) begin
      x <= load_x;
      y <= load_y;
      angle <= load_angle;
    end else if (iterate) begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

endmodule
