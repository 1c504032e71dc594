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

  // In test mode the tester drives the reset straight from the pin.
  assign rst_n_out = test_mode ? arst_n : sync_stage2;

endmodule
