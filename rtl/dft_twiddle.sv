// Twiddle factors W_96^e for e = 0 .. 47 in Q12, conjugated for the inverse
module dft_twiddle #(
  parameter bit INVERSE = 1'b0
) (
  input  logic [5:0]         exponent,
  output logic signed [13:0] w_re,
  output logic signed [13:0] w_im
);

  // cos(2 pi i / 96) in Q12, rounded half up
  function automatic logic [12:0] cosine(input logic [4:0] index);
    case (index)
      5'd0: return 13'd4096;
      5'd1: return 13'd4087;
      5'd2: return 13'd4061;
      5'd3: return 13'd4017;
      5'd4: return 13'd3956;
      5'd5: return 13'd3879;
      5'd6: return 13'd3784;
      5'd7: return 13'd3674;
      5'd8: return 13'd3547;
      5'd9: return 13'd3406;
      5'd10: return 13'd3250;
      5'd11: return 13'd3080;
      5'd12: return 13'd2896;
      5'd13: return 13'd2701;
      5'd14: return 13'd2493;
      5'd15: return 13'd2276;
      5'd16: return 13'd2048;
      5'd17: return 13'd1812;
      5'd18: return 13'd1567;
      5'd19: return 13'd1317;
      5'd20: return 13'd1060;
      5'd21: return 13'd799;
      5'd22: return 13'd535;
      5'd23: return 13'd268;
      5'd24: return 13'd0;
      default: return 13'd0;
    endcase
  endfunction

  logic        second_quarter;
  logic [4:0]  cos_index;
  logic [4:0]  sin_index;
  logic [12:0] cos_value;
  logic [12:0] sin_value;

  // quarter folding
  assign second_quarter = exponent > 6'd24;
  assign cos_index = second_quarter ? 5'(6'd48 - exponent) : exponent[4:0];
  assign sin_index = second_quarter ? 5'(exponent - 6'd24) : 5'(6'd24 - exponent);
  assign cos_value = cosine(cos_index);
  assign sin_value = cosine(sin_index);

  assign w_re = second_quarter ? -$signed({1'b0, cos_value}) : $signed({1'b0, cos_value});
  assign w_im = INVERSE ? $signed({1'b0, sin_value}) : -$signed({1'b0, sin_value});

endmodule
