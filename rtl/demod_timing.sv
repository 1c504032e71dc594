// Symbol timing by eye opening over the 8 sample phases.
//
// Each filter output updates a leaky average of its magnitude for its own
// sample phase. The decision is taken at the chosen phase, and once a symbol,
// four samples after the decision, the chosen phase moves one step towards
// the phase with the largest average. Moving it there, half a symbol away
// from any decision, turns a step across the symbol boundary into one symbol
// of 7 or 9 samples, never into a doubled or lost symbol. Inside a block the
// averages are four times longer and the phase may move once in 8 symbols,
// because a noisy eye must not walk the phase across a whole symbol.

module demod_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               tracking,
  input  logic               filter_valid,
  input  logic signed [11:0] filter_out,
  output logic               symbol_valid,
  output logic signed [11:0] symbol_value
);

  // Eye averages, magnitude with 3 fraction bits
  logic [2:0]  phase;
  logic [2:0]  chosen;
  logic [13:0] eye [8];
  logic [10:0] magnitude;
  logic [13:0] current;
  logic signed [14:0] target;
  logic signed [14:0] current_wide;
  logic signed [14:0] difference;
  logic signed [14:0] updated_wide;
  logic [13:0] updated;

  assign magnitude = filter_out[11] ? ~filter_out[10:0] : filter_out[10:0];
  assign current = eye[phase];
  assign target = {1'b0, magnitude, 3'b000};
  assign current_wide = {1'b0, current};
  assign difference = target - current_wide;
  assign updated_wide = current_wide + (tracking ? difference >>> 5 : difference >>> 3);
  assign updated = updated_wide[13:0];

  // Sweep maximum
  logic        sweep_fresh;
  logic [13:0] sweep_best;
  logic [2:0]  sweep_phase;
  logic        new_best;
  logic [2:0]  best_phase;
  logic [2:0]  distance;
  logic        update_point;
  logic [2:0]  sweep_count;
  logic        step_allowed;

  assign new_best = sweep_fresh || (updated > sweep_best);
  assign best_phase = new_best ? phase : sweep_phase;
  assign distance = best_phase - chosen;
  assign update_point = phase == chosen + 3'd4 && !sweep_fresh;
  assign step_allowed = !tracking || sweep_count == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      chosen <= '0;
      sweep_fresh <= 1'b1;
      sweep_best <= '0;
      sweep_phase <= '0;
      sweep_count <= '0;
      for (int index = 0; index < 8; index++) begin
        eye[index] <= '0;
      end
    end else if (restart) begin
      phase <= '0;
      chosen <= '0;
      sweep_fresh <= 1'b1;
      sweep_best <= '0;
      sweep_phase <= '0;
      sweep_count <= '0;
      for (int index = 0; index < 8; index++) begin
        eye[index] <= '0;
      end
    end else if (filter_valid) begin
      phase <= phase + 3'd1;
      eye[phase] <= updated;
      if (new_best) begin
        sweep_best <= updated;
        sweep_phase <= phase;
      end
      sweep_fresh <= update_point;
      if (update_point) begin
        sweep_count <= sweep_count + 3'd1;
      end
      if (update_point && step_allowed && distance != 3'd0) begin
        chosen <= distance[2] && distance != 3'd4 ? chosen - 3'd1 : chosen + 3'd1;
      end
    end
  end

  // Decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_value <= '0;
    end else if (restart) begin
      symbol_valid <= 1'b0;
      symbol_value <= '0;
    end else begin
      symbol_valid <= filter_valid && phase == chosen;
      if (filter_valid && phase == chosen) begin
        symbol_value <= filter_out;
      end
    end
  end

endmodule
