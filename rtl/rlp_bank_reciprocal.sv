// Rate reciprocal table

module rlp_bank_reciprocal (
  input  logic [5:0]  mantissa,
  output logic [16:0] reciprocal
);

  // Round each entry up so that a retry is never early
  always_comb begin
    case (mantissa)
      6'd0: reciprocal = 17'd65536;
      6'd1: reciprocal = 17'd64528;
      6'd2: reciprocal = 17'd63551;
      6'd3: reciprocal = 17'd62602;
      6'd4: reciprocal = 17'd61681;
      6'd5: reciprocal = 17'd60788;
      6'd6: reciprocal = 17'd59919;
      6'd7: reciprocal = 17'd59075;
      6'd8: reciprocal = 17'd58255;
      6'd9: reciprocal = 17'd57457;
      6'd10: reciprocal = 17'd56680;
      6'd11: reciprocal = 17'd55925;
      6'd12: reciprocal = 17'd55189;
      6'd13: reciprocal = 17'd54472;
      6'd14: reciprocal = 17'd53774;
      6'd15: reciprocal = 17'd53093;
      6'd16: reciprocal = 17'd52429;
      6'd17: reciprocal = 17'd51782;
      6'd18: reciprocal = 17'd51151;
      6'd19: reciprocal = 17'd50534;
      6'd20: reciprocal = 17'd49933;
      6'd21: reciprocal = 17'd49345;
      6'd22: reciprocal = 17'd48771;
      6'd23: reciprocal = 17'd48211;
      6'd24: reciprocal = 17'd47663;
      6'd25: reciprocal = 17'd47128;
      6'd26: reciprocal = 17'd46604;
      6'd27: reciprocal = 17'd46092;
      6'd28: reciprocal = 17'd45591;
      6'd29: reciprocal = 17'd45101;
      6'd30: reciprocal = 17'd44621;
      6'd31: reciprocal = 17'd44151;
      6'd32: reciprocal = 17'd43691;
      6'd33: reciprocal = 17'd43241;
      6'd34: reciprocal = 17'd42800;
      6'd35: reciprocal = 17'd42367;
      6'd36: reciprocal = 17'd41944;
      6'd37: reciprocal = 17'd41528;
      6'd38: reciprocal = 17'd41121;
      6'd39: reciprocal = 17'd40722;
      6'd40: reciprocal = 17'd40330;
      6'd41: reciprocal = 17'd39946;
      6'd42: reciprocal = 17'd39569;
      6'd43: reciprocal = 17'd39200;
      6'd44: reciprocal = 17'd38837;
      6'd45: reciprocal = 17'd38480;
      6'd46: reciprocal = 17'd38131;
      6'd47: reciprocal = 17'd37787;
      6'd48: reciprocal = 17'd37450;
      6'd49: reciprocal = 17'd37118;
      6'd50: reciprocal = 17'd36793;
      6'd51: reciprocal = 17'd36473;
      6'd52: reciprocal = 17'd36158;
      6'd53: reciprocal = 17'd35849;
      6'd54: reciprocal = 17'd35545;
      6'd55: reciprocal = 17'd35247;
      6'd56: reciprocal = 17'd34953;
      6'd57: reciprocal = 17'd34664;
      6'd58: reciprocal = 17'd34380;
      6'd59: reciprocal = 17'd34101;
      6'd60: reciprocal = 17'd33826;
      6'd61: reciprocal = 17'd33555;
      6'd62: reciprocal = 17'd33289;
      6'd63: reciprocal = 17'd33027;
    endcase
  end

endmodule
