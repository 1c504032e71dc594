// Constants and tables of the product-code decoder

package decoder_pkg;

  localparam logic [8:0] METRIC_NONE = 9'h100;

  // Parity-check columns by position. Position 63 is the overall parity and
  // gets 0, so it drops out of every syndrome without a separate mask.
  function automatic logic [63:0][5:0] column_table();
    int position;
    column_table = '0;
    position = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        column_table[position] = 6'(value);
        position++;
      end
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      column_table[57 + bit_index] = 6'(1 << bit_index);
    end
  endfunction

  localparam logic [63:0][5:0] COLUMNS = column_table();

  // Extrinsic scale of half-iteration k, in sixteenths
  function automatic logic [4:0] alpha_of(input logic [3:0] k);
    case (k)
      4'd1: alpha_of = 5'd3;
      4'd2: alpha_of = 5'd4;
      4'd3: alpha_of = 5'd5;
      4'd4: alpha_of = 5'd6;
      4'd5: alpha_of = 5'd7;
      4'd6: alpha_of = 5'd8;
      4'd7: alpha_of = 5'd9;
      4'd8: alpha_of = 5'd10;
      4'd9: alpha_of = 5'd11;
      4'd10: alpha_of = 5'd12;
      4'd11: alpha_of = 5'd13;
      4'd12: alpha_of = 5'd14;
      4'd13: alpha_of = 5'd15;
      4'd14: alpha_of = 5'd16;
      4'd15: alpha_of = 5'd16;
      default: alpha_of = 5'd0;
    endcase
  endfunction

  // Reliability used where no competitor exists, half-iteration k
  function automatic logic [4:0] beta_of(input logic [3:0] k);
    case (k)
      4'd0: beta_of = 5'd6;
      4'd1: beta_of = 5'd8;
      4'd2: beta_of = 5'd10;
      4'd3: beta_of = 5'd12;
      4'd4: beta_of = 5'd14;
      4'd5: beta_of = 5'd16;
      4'd6: beta_of = 5'd18;
      4'd7: beta_of = 5'd20;
      4'd8: beta_of = 5'd22;
      4'd9: beta_of = 5'd24;
      4'd10: beta_of = 5'd26;
      4'd11: beta_of = 5'd28;
      4'd12: beta_of = 5'd30;
      4'd13: beta_of = 5'd31;
      4'd14: beta_of = 5'd31;
      default: beta_of = 5'd0;
    endcase
  endfunction

endpackage
