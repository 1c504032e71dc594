// Reset synchronizer with a soft reset request and a test bypass

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic soft_reset,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= !soft_reset;
      sync_stage2 <= sync_stage1;
    end
  end

  // In test mode the tester drives the reset straight from the pin. The
  // bypass is one kit mux, because synthesis otherwise merges it into logic
  // where the pin stays connected with test_mode low, and the crossing check
  // then sees the raw reset reach every register of the domain.
  sg13g2_mux2_1 u_bypass (
    .A0(sync_stage2),
    .A1(arst_n),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
