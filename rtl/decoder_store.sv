// R' store of one lane: 64 positions of eight codewords, as a shift register

module decoder_store
  import decoder_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            shift,
  input  logic            in_valid,
  input  logic [7:0]      in_sign,
  input  logic [7:0][4:0] in_magnitude,

  input  logic [7:0][5:0] lookup,
  output logic [7:0][4:0] found,

  output logic            out_valid,
  output logic [7:0]      out_sign,
  output logic [7:0][4:0] out_magnitude
);

  // Shift clock
  // The stages hold still for the decisions between batches. A clock gate
  // does that for all 3,072 data flops at once, where an enable would add a
  // multiplexer to each one.
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift || !rst_n),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  logic [63:0]           stage_valid;
  logic [63:0][7:0]      stage_sign;
  logic [63:0][7:0][4:0] stage_magnitude;

  // Position p of the codewords in flight sits in stage 63 - p once position
  // 63 is in. The data stages have no reset because nothing reads a stage
  // before a whole codeword has been shifted in.
  always_ff @(posedge shift_clk) begin
    stage_sign <= {stage_sign[62:0], in_sign};
    stage_magnitude <= {stage_magnitude[62:0], in_magnitude};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (shift) begin
      stage_valid <= {stage_valid[62:0], in_valid};
    end
  end

  // Tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= shift && stage_valid[63];
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sign <= '0;
      out_magnitude <= '0;
    end else begin
      out_sign <= stage_sign[63];
      out_magnitude <= stage_magnitude[63];
    end
  end

  // Magnitude at the repair position of a syndrome
  // The mux inputs are wired in syndrome order, so the lookup needs no
  // syndrome-to-position decoder. Syndrome 0 repairs nothing and reads 0.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [63:0][4:0] by_syndrome;

    assign by_syndrome[0] = 5'd0;
    for (genvar position = 0; position < 63; position++) begin : g_position
      assign by_syndrome[COLUMNS[position]] = stage_magnitude[63 - position][slot];
    end

    assign found[slot] = by_syndrome[lookup[slot]];
  end

endmodule
