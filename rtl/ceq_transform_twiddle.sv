// ============================================================================
// ceq_transform_twiddle.sv
// Twiddle table, folded to one octant
// ============================================================================

module ceq_transform_twiddle (
  input  logic        clk,
  input  logic [9:0]  exponent,
  output logic [14:0] real_magnitude,
  output logic [14:0] imag_magnitude,
  output logic        real_negative,
  output logic        imag_negative
);

  // round(16384 cos(2 pi m / 1024)), m = 0 .. 128
  function automatic logic [14:0] cosine(input logic [7:0] index);
    case (index)
      8'd0  :  cosine = 15'd16384;
      8'd1  :  cosine = 15'd16384;
      8'd2  :  cosine = 15'd16383;
      8'd3  :  cosine = 15'd16381;
      8'd4  :  cosine = 15'd16379;
      8'd5  :  cosine = 15'd16376;
      8'd6  :  cosine = 15'd16373;
      8'd7  :  cosine = 15'd16369;
      8'd8  :  cosine = 15'd16364;
      8'd9  :  cosine = 15'd16359;
      8'd10 :  cosine = 15'd16353;
      8'd11 :  cosine = 15'd16347;
      8'd12 :  cosine = 15'd16340;
      8'd13 :  cosine = 15'd16332;
      8'd14 :  cosine = 15'd16324;
      8'd15 :  cosine = 15'd16315;
      8'd16 :  cosine = 15'd16305;
      8'd17 :  cosine = 15'd16295;
      8'd18 :  cosine = 15'd16284;
      8'd19 :  cosine = 15'd16273;
      8'd20 :  cosine = 15'd16261;
      8'd21 :  cosine = 15'd16248;
      8'd22 :  cosine = 15'd16235;
      8'd23 :  cosine = 15'd16221;
      8'd24 :  cosine = 15'd16207;
      8'd25 :  cosine = 15'd16192;
      8'd26 :  cosine = 15'd16176;
      8'd27 :  cosine = 15'd16160;
      8'd28 :  cosine = 15'd16143;
      8'd29 :  cosine = 15'd16125;
      8'd30 :  cosine = 15'd16107;
      8'd31 :  cosine = 15'd16088;
      8'd32 :  cosine = 15'd16069;
      8'd33 :  cosine = 15'd16049;
      8'd34 :  cosine = 15'd16029;
      8'd35 :  cosine = 15'd16008;
      8'd36 :  cosine = 15'd15986;
      8'd37 :  cosine = 15'd15964;
      8'd38 :  cosine = 15'd15941;
      8'd39 :  cosine = 15'd15917;
      8'd40 :  cosine = 15'd15893;
      8'd41 :  cosine = 15'd15868;
      8'd42 :  cosine = 15'd15843;
      8'd43 :  cosine = 15'd15817;
      8'd44 :  cosine = 15'd15791;
      8'd45 :  cosine = 15'd15763;
      8'd46 :  cosine = 15'd15736;
      8'd47 :  cosine = 15'd15707;
      8'd48 :  cosine = 15'd15679;
      8'd49 :  cosine = 15'd15649;
      8'd50 :  cosine = 15'd15619;
      8'd51 :  cosine = 15'd15588;
      8'd52 :  cosine = 15'd15557;
      8'd53 :  cosine = 15'd15525;
      8'd54 :  cosine = 15'd15493;
      8'd55 :  cosine = 15'd15460;
      8'd56 :  cosine = 15'd15426;
      8'd57 :  cosine = 15'd15392;
      8'd58 :  cosine = 15'd15357;
      8'd59 :  cosine = 15'd15322;
      8'd60 :  cosine = 15'd15286;
      8'd61 :  cosine = 15'd15250;
      8'd62 :  cosine = 15'd15213;
      8'd63 :  cosine = 15'd15175;
      8'd64 :  cosine = 15'd15137;
      8'd65 :  cosine = 15'd15098;
      8'd66 :  cosine = 15'd15059;
      8'd67 :  cosine = 15'd15019;
      8'd68 :  cosine = 15'd14978;
      8'd69 :  cosine = 15'd14937;
      8'd70 :  cosine = 15'd14896;
      8'd71 :  cosine = 15'd14854;
      8'd72 :  cosine = 15'd14811;
      8'd73 :  cosine = 15'd14768;
      8'd74 :  cosine = 15'd14724;
      8'd75 :  cosine = 15'd14680;
      8'd76 :  cosine = 15'd14635;
      8'd77 :  cosine = 15'd14589;
      8'd78 :  cosine = 15'd14543;
      8'd79 :  cosine = 15'd14497;
      8'd80 :  cosine = 15'd14449;
      8'd81 :  cosine = 15'd14402;
      8'd82 :  cosine = 15'd14354;
      8'd83 :  cosine = 15'd14305;
      8'd84 :  cosine = 15'd14256;
      8'd85 :  cosine = 15'd14206;
      8'd86 :  cosine = 15'd14155;
      8'd87 :  cosine = 15'd14104;
      8'd88 :  cosine = 15'd14053;
      8'd89 :  cosine = 15'd14001;
      8'd90 :  cosine = 15'd13949;
      8'd91 :  cosine = 15'd13896;
      8'd92 :  cosine = 15'd13842;
      8'd93 :  cosine = 15'd13788;
      8'd94 :  cosine = 15'd13733;
      8'd95 :  cosine = 15'd13678;
      8'd96 :  cosine = 15'd13623;
      8'd97 :  cosine = 15'd13567;
      8'd98 :  cosine = 15'd13510;
      8'd99 :  cosine = 15'd13453;
      8'd100:  cosine = 15'd13395;
      8'd101:  cosine = 15'd13337;
      8'd102:  cosine = 15'd13279;
      8'd103:  cosine = 15'd13219;
      8'd104:  cosine = 15'd13160;
      8'd105:  cosine = 15'd13100;
      8'd106:  cosine = 15'd13039;
      8'd107:  cosine = 15'd12978;
      8'd108:  cosine = 15'd12916;
      8'd109:  cosine = 15'd12854;
      8'd110:  cosine = 15'd12792;
      8'd111:  cosine = 15'd12729;
      8'd112:  cosine = 15'd12665;
      8'd113:  cosine = 15'd12601;
      8'd114:  cosine = 15'd12537;
      8'd115:  cosine = 15'd12472;
      8'd116:  cosine = 15'd12406;
      8'd117:  cosine = 15'd12340;
      8'd118:  cosine = 15'd12274;
      8'd119:  cosine = 15'd12207;
      8'd120:  cosine = 15'd12140;
      8'd121:  cosine = 15'd12072;
      8'd122:  cosine = 15'd12004;
      8'd123:  cosine = 15'd11935;
      8'd124:  cosine = 15'd11866;
      8'd125:  cosine = 15'd11797;
      8'd126:  cosine = 15'd11727;
      8'd127:  cosine = 15'd11656;
      default: cosine = 15'd11585;
    endcase
  endfunction

  // round(16384 sin(2 pi m / 1024)), m = 0 .. 128
  function automatic logic [14:0] sine(input logic [7:0] index);
    case (index)
      8'd0  :  sine = 15'd0;
      8'd1  :  sine = 15'd101;
      8'd2  :  sine = 15'd201;
      8'd3  :  sine = 15'd302;
      8'd4  :  sine = 15'd402;
      8'd5  :  sine = 15'd503;
      8'd6  :  sine = 15'd603;
      8'd7  :  sine = 15'd704;
      8'd8  :  sine = 15'd804;
      8'd9  :  sine = 15'd904;
      8'd10 :  sine = 15'd1005;
      8'd11 :  sine = 15'd1105;
      8'd12 :  sine = 15'd1205;
      8'd13 :  sine = 15'd1306;
      8'd14 :  sine = 15'd1406;
      8'd15 :  sine = 15'd1506;
      8'd16 :  sine = 15'd1606;
      8'd17 :  sine = 15'd1706;
      8'd18 :  sine = 15'd1806;
      8'd19 :  sine = 15'd1906;
      8'd20 :  sine = 15'd2006;
      8'd21 :  sine = 15'd2105;
      8'd22 :  sine = 15'd2205;
      8'd23 :  sine = 15'd2305;
      8'd24 :  sine = 15'd2404;
      8'd25 :  sine = 15'd2503;
      8'd26 :  sine = 15'd2603;
      8'd27 :  sine = 15'd2702;
      8'd28 :  sine = 15'd2801;
      8'd29 :  sine = 15'd2900;
      8'd30 :  sine = 15'd2999;
      8'd31 :  sine = 15'd3098;
      8'd32 :  sine = 15'd3196;
      8'd33 :  sine = 15'd3295;
      8'd34 :  sine = 15'd3393;
      8'd35 :  sine = 15'd3492;
      8'd36 :  sine = 15'd3590;
      8'd37 :  sine = 15'd3688;
      8'd38 :  sine = 15'd3786;
      8'd39 :  sine = 15'd3883;
      8'd40 :  sine = 15'd3981;
      8'd41 :  sine = 15'd4078;
      8'd42 :  sine = 15'd4176;
      8'd43 :  sine = 15'd4273;
      8'd44 :  sine = 15'd4370;
      8'd45 :  sine = 15'd4467;
      8'd46 :  sine = 15'd4563;
      8'd47 :  sine = 15'd4660;
      8'd48 :  sine = 15'd4756;
      8'd49 :  sine = 15'd4852;
      8'd50 :  sine = 15'd4948;
      8'd51 :  sine = 15'd5044;
      8'd52 :  sine = 15'd5139;
      8'd53 :  sine = 15'd5235;
      8'd54 :  sine = 15'd5330;
      8'd55 :  sine = 15'd5425;
      8'd56 :  sine = 15'd5520;
      8'd57 :  sine = 15'd5614;
      8'd58 :  sine = 15'd5708;
      8'd59 :  sine = 15'd5803;
      8'd60 :  sine = 15'd5897;
      8'd61 :  sine = 15'd5990;
      8'd62 :  sine = 15'd6084;
      8'd63 :  sine = 15'd6177;
      8'd64 :  sine = 15'd6270;
      8'd65 :  sine = 15'd6363;
      8'd66 :  sine = 15'd6455;
      8'd67 :  sine = 15'd6547;
      8'd68 :  sine = 15'd6639;
      8'd69 :  sine = 15'd6731;
      8'd70 :  sine = 15'd6823;
      8'd71 :  sine = 15'd6914;
      8'd72 :  sine = 15'd7005;
      8'd73 :  sine = 15'd7096;
      8'd74 :  sine = 15'd7186;
      8'd75 :  sine = 15'd7276;
      8'd76 :  sine = 15'd7366;
      8'd77 :  sine = 15'd7456;
      8'd78 :  sine = 15'd7545;
      8'd79 :  sine = 15'd7635;
      8'd80 :  sine = 15'd7723;
      8'd81 :  sine = 15'd7812;
      8'd82 :  sine = 15'd7900;
      8'd83 :  sine = 15'd7988;
      8'd84 :  sine = 15'd8076;
      8'd85 :  sine = 15'd8163;
      8'd86 :  sine = 15'd8250;
      8'd87 :  sine = 15'd8337;
      8'd88 :  sine = 15'd8423;
      8'd89 :  sine = 15'd8509;
      8'd90 :  sine = 15'd8595;
      8'd91 :  sine = 15'd8680;
      8'd92 :  sine = 15'd8765;
      8'd93 :  sine = 15'd8850;
      8'd94 :  sine = 15'd8935;
      8'd95 :  sine = 15'd9019;
      8'd96 :  sine = 15'd9102;
      8'd97 :  sine = 15'd9186;
      8'd98 :  sine = 15'd9269;
      8'd99 :  sine = 15'd9352;
      8'd100:  sine = 15'd9434;
      8'd101:  sine = 15'd9516;
      8'd102:  sine = 15'd9598;
      8'd103:  sine = 15'd9679;
      8'd104:  sine = 15'd9760;
      8'd105:  sine = 15'd9841;
      8'd106:  sine = 15'd9921;
      8'd107:  sine = 15'd10001;
      8'd108:  sine = 15'd10080;
      8'd109:  sine = 15'd10159;
      8'd110:  sine = 15'd10238;
      8'd111:  sine = 15'd10316;
      8'd112:  sine = 15'd10394;
      8'd113:  sine = 15'd10471;
      8'd114:  sine = 15'd10549;
      8'd115:  sine = 15'd10625;
      8'd116:  sine = 15'd10702;
      8'd117:  sine = 15'd10778;
      8'd118:  sine = 15'd10853;
      8'd119:  sine = 15'd10928;
      8'd120:  sine = 15'd11003;
      8'd121:  sine = 15'd11077;
      8'd122:  sine = 15'd11151;
      8'd123:  sine = 15'd11224;
      8'd124:  sine = 15'd11297;
      8'd125:  sine = 15'd11370;
      8'd126:  sine = 15'd11442;
      8'd127:  sine = 15'd11514;
      default: sine = 15'd11585;
    endcase
  endfunction

  logic [2:0]  octant;
  logic [7:0]  index;
  logic [14:0] cosine_value;
  logic [14:0] sine_value;
  logic        swap;

  // Octant fold
  assign octant       = exponent[9:7];
  assign index        = octant[0] ? 8'd128 - {1'b0, exponent[6:0]} : {1'b0, exponent[6:0]};
  assign swap         = octant[1] ^ octant[0];
  assign cosine_value = cosine(index);
  assign sine_value   = sine(index);

  always_ff @(posedge clk) begin
    real_magnitude <= swap ? sine_value : cosine_value;
    imag_magnitude <= swap ? cosine_value : sine_value;
    real_negative  <= octant[2] ^ octant[1];
    imag_negative  <= octant[2];
  end

endmodule
