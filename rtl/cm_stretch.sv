// Stretch of a 12-bit probability by linear interpolation in a 64-segment table.
module cm_stretch (
  input  logic        [11:0] p,
  output logic signed [11:0] st
);

  logic        [5:0]  index;
  logic        [5:0]  fraction;
  logic signed [11:0] base;
  logic        [9:0]  step;

  assign index = p[11:6];
  assign fraction = p[5:0];

  // Segment start
  always_comb begin
    case (index)
      6'd0: base = -12'sd2047;
      6'd1: base = -12'sd1061;
      6'd2: base = -12'sd879;
      6'd3: base = -12'sd771;
      6'd4: base = -12'sd693;
      6'd5: base = -12'sd632;
      6'd6: base = -12'sd581;
      6'd7: base = -12'sd537;
      6'd8: base = -12'sd498;
      6'd9: base = -12'sd463;
      6'd10: base = -12'sd432;
      6'd11: base = -12'sd403;
      6'd12: base = -12'sd375;
      6'd13: base = -12'sd350;
      6'd14: base = -12'sd326;
      6'd15: base = -12'sd303;
      6'd16: base = -12'sd281;
      6'd17: base = -12'sd260;
      6'd18: base = -12'sd240;
      6'd19: base = -12'sd221;
      6'd20: base = -12'sd202;
      6'd21: base = -12'sd183;
      6'd22: base = -12'sd166;
      6'd23: base = -12'sd148;
      6'd24: base = -12'sd131;
      6'd25: base = -12'sd114;
      6'd26: base = -12'sd97;
      6'd27: base = -12'sd81;
      6'd28: base = -12'sd64;
      6'd29: base = -12'sd48;
      6'd30: base = -12'sd32;
      6'd31: base = -12'sd16;
      6'd32: base = 12'sd0;
      6'd33: base = 12'sd16;
      6'd34: base = 12'sd32;
      6'd35: base = 12'sd48;
      6'd36: base = 12'sd64;
      6'd37: base = 12'sd81;
      6'd38: base = 12'sd97;
      6'd39: base = 12'sd114;
      6'd40: base = 12'sd131;
      6'd41: base = 12'sd148;
      6'd42: base = 12'sd166;
      6'd43: base = 12'sd183;
      6'd44: base = 12'sd202;
      6'd45: base = 12'sd221;
      6'd46: base = 12'sd240;
      6'd47: base = 12'sd260;
      6'd48: base = 12'sd281;
      6'd49: base = 12'sd303;
      6'd50: base = 12'sd326;
      6'd51: base = 12'sd350;
      6'd52: base = 12'sd375;
      6'd53: base = 12'sd403;
      6'd54: base = 12'sd432;
      6'd55: base = 12'sd463;
      6'd56: base = 12'sd498;
      6'd57: base = 12'sd537;
      6'd58: base = 12'sd581;
      6'd59: base = 12'sd632;
      6'd60: base = 12'sd693;
      6'd61: base = 12'sd771;
      6'd62: base = 12'sd879;
      6'd63: base = 12'sd1061;
      default: base = 12'sd0;
    endcase
  end

  // Rise to the next segment, up to 2047 at the end of the last
  always_comb begin
    case (index)
      6'd0: step = 10'd986;
      6'd1: step = 10'd182;
      6'd2: step = 10'd108;
      6'd3: step = 10'd78;
      6'd4: step = 10'd61;
      6'd5: step = 10'd51;
      6'd6: step = 10'd44;
      6'd7: step = 10'd39;
      6'd8: step = 10'd35;
      6'd9: step = 10'd31;
      6'd10: step = 10'd29;
      6'd11: step = 10'd28;
      6'd12: step = 10'd25;
      6'd13: step = 10'd24;
      6'd14: step = 10'd23;
      6'd15: step = 10'd22;
      6'd16: step = 10'd21;
      6'd17: step = 10'd20;
      6'd18: step = 10'd19;
      6'd19: step = 10'd19;
      6'd20: step = 10'd19;
      6'd21: step = 10'd17;
      6'd22: step = 10'd18;
      6'd23: step = 10'd17;
      6'd24: step = 10'd17;
      6'd25: step = 10'd17;
      6'd26: step = 10'd16;
      6'd27: step = 10'd17;
      6'd28: step = 10'd16;
      6'd29: step = 10'd16;
      6'd30: step = 10'd16;
      6'd31: step = 10'd16;
      6'd32: step = 10'd16;
      6'd33: step = 10'd16;
      6'd34: step = 10'd16;
      6'd35: step = 10'd16;
      6'd36: step = 10'd17;
      6'd37: step = 10'd16;
      6'd38: step = 10'd17;
      6'd39: step = 10'd17;
      6'd40: step = 10'd17;
      6'd41: step = 10'd18;
      6'd42: step = 10'd17;
      6'd43: step = 10'd19;
      6'd44: step = 10'd19;
      6'd45: step = 10'd19;
      6'd46: step = 10'd20;
      6'd47: step = 10'd21;
      6'd48: step = 10'd22;
      6'd49: step = 10'd23;
      6'd50: step = 10'd24;
      6'd51: step = 10'd25;
      6'd52: step = 10'd28;
      6'd53: step = 10'd29;
      6'd54: step = 10'd31;
      6'd55: step = 10'd35;
      6'd56: step = 10'd39;
      6'd57: step = 10'd44;
      6'd58: step = 10'd51;
      6'd59: step = 10'd61;
      6'd60: step = 10'd78;
      6'd61: step = 10'd108;
      6'd62: step = 10'd182;
      6'd63: step = 10'd986;
      default: step = 10'd0;
    endcase
  end

  // One multiply-add, so that the segment start joins the carry-save tree of the product
  assign st = 12'((signed'({base[11], base, 6'd0}) + signed'({3'b000, 16'(step * fraction)})) >>> 6);

endmodule
