// Interrupt status (write 1 to clear), mask and the registered irq output
module interrupt #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] event_pulse,
  input  logic             clear_write,
  input  logic [WIDTH-1:0] clear_data,
  input  logic             mask_write,
  input  logic [WIDTH-1:0] mask_data,

  output logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] mask,
  output logic             irq
);

  logic [WIDTH-1:0] clear_bits;

  assign clear_bits = clear_write ? clear_data : '0;

  // Status and mask clock, open for an event or a host write to either
  logic register_update;
  logic register_clk;

  assign register_update = clear_write || (|event_pulse) || mask_write;

  clock_gate u_register_gate (
    .clk(clk),
    .enable(register_update || !rst_n),
    .scan_en(scan_en),
    .gclk(register_clk)
  );

  // An event in the cycle of its clearing write keeps the bit set
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (clear_write || (|event_pulse)) begin
      status <= (status & ~clear_bits) | event_pulse;
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (mask_write) begin
      mask <= mask_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & mask);
    end
  end

endmodule
