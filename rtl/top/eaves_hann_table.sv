// Hann window weights, W[i] = floor(65535 * 0.5 * (1 - cos(2*pi*i/63)) + 0.5)
module eaves_hann_table (
  input  logic [5:0]  index,
  output logic [15:0] weight
);

  always_comb begin
    case (index)
      6'd0:   weight = 16'd0;
      6'd1:   weight = 16'd163;
      6'd2:   weight = 16'd650;
      6'd3:   weight = 16'd1456;
      6'd4:   weight = 16'd2573;
      6'd5:   weight = 16'd3990;
      6'd6:   weight = 16'd5694;
      6'd7:   weight = 16'd7666;
      6'd8:   weight = 16'd9888;
      6'd9:   weight = 16'd12337;
      6'd10:  weight = 16'd14990;
      6'd11:  weight = 16'd17819;
      6'd12:  weight = 16'd20796;
      6'd13:  weight = 16'd23893;
      6'd14:  weight = 16'd27077;
      6'd15:  weight = 16'd30319;
      6'd16:  weight = 16'd33584;
      6'd17:  weight = 16'd36842;
      6'd18:  weight = 16'd40059;
      6'd19:  weight = 16'd43204;
      6'd20:  weight = 16'd46244;
      6'd21:  weight = 16'd49151;
      6'd22:  weight = 16'd51895;
      6'd23:  weight = 16'd54449;
      6'd24:  weight = 16'd56788;
      6'd25:  weight = 16'd58888;
      6'd26:  weight = 16'd60728;
      6'd27:  weight = 16'd62290;
      6'd28:  weight = 16'd63559;
      6'd29:  weight = 16'd64522;
      6'd30:  weight = 16'd65169;
      6'd31:  weight = 16'd65494;
      6'd32:  weight = 16'd65494;
      6'd33:  weight = 16'd65169;
      6'd34:  weight = 16'd64522;
      6'd35:  weight = 16'd63559;
      6'd36:  weight = 16'd62290;
      6'd37:  weight = 16'd60728;
      6'd38:  weight = 16'd58888;
      6'd39:  weight = 16'd56788;
      6'd40:  weight = 16'd54449;
      6'd41:  weight = 16'd51895;
      6'd42:  weight = 16'd49151;
      6'd43:  weight = 16'd46244;
      6'd44:  weight = 16'd43204;
      6'd45:  weight = 16'd40059;
      6'd46:  weight = 16'd36842;
      6'd47:  weight = 16'd33584;
      6'd48:  weight = 16'd30319;
      6'd49:  weight = 16'd27077;
      6'd50:  weight = 16'd23893;
      6'd51:  weight = 16'd20796;
      6'd52:  weight = 16'd17819;
      6'd53:  weight = 16'd14990;
      6'd54:  weight = 16'd12337;
      6'd55:  weight = 16'd9888;
      6'd56:  weight = 16'd7666;
      6'd57:  weight = 16'd5694;
      6'd58:  weight = 16'd3990;
      6'd59:  weight = 16'd2573;
      6'd60:  weight = 16'd1456;
      6'd61:  weight = 16'd650;
      6'd62:  weight = 16'd163;
      6'd63:  weight = 16'd0;
    endcase
  end

endmodule
