// Twiddle factors C[k] and S[k] for k from 0 to 31, from a quarter wave
module eaves_recon_twiddle (
  input  logic [4:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [4:0]  cosine_index;
  logic [4:0]  sine_index;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;

  function automatic logic [14:0] quarter_wave(input logic [4:0] position);
    case (position)
      5'd0:    quarter_wave = 15'd16384;
      5'd1:    quarter_wave = 15'd16305;
      5'd2:    quarter_wave = 15'd16069;
      5'd3:    quarter_wave = 15'd15679;
      5'd4:    quarter_wave = 15'd15137;
      5'd5:    quarter_wave = 15'd14449;
      5'd6:    quarter_wave = 15'd13623;
      5'd7:    quarter_wave = 15'd12665;
      5'd8:    quarter_wave = 15'd11585;
      5'd9:    quarter_wave = 15'd10394;
      5'd10:   quarter_wave = 15'd9102;
      5'd11:   quarter_wave = 15'd7723;
      5'd12:   quarter_wave = 15'd6270;
      5'd13:   quarter_wave = 15'd4756;
      5'd14:   quarter_wave = 15'd3196;
      5'd15:   quarter_wave = 15'd1606;
      default: quarter_wave = 15'd0;
    endcase
  endfunction

  // second quadrant mirrors the first
  assign cosine_index = index[4] ? 5'd0 - index : index;
  assign sine_index   = index[4] ? index - 5'd16 : 5'd16 - index;

  assign cosine_magnitude = quarter_wave(cosine_index);
  assign sine_magnitude   = quarter_wave(sine_index);

  assign cosine = index[4] ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  assign sine   = $signed({1'b0, sine_magnitude});

endmodule
