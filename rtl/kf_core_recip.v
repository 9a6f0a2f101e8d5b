// Reciprocal of a covariance sum: leading-one detect, 128-entry table, shift.
module kf_core_recip (
    input  wire               clk,
    input  wire signed [17:0] value,
    output reg         [17:0] reciprocal
);

    // LEADING ONE
    wire        below_table = value[17] | ~(|value[16:7]);
    wire [16:0] clamped = below_table ? 17'd128 : value[16:0];

    reg [3:0] exponent;     // leading one position minus 7

    always @(*) begin
        casez (clamped[16:7])
            10'b1?????????: exponent = 4'd9;
            10'b01????????: exponent = 4'd8;
            10'b001???????: exponent = 4'd7;
            10'b0001??????: exponent = 4'd6;
            10'b00001?????: exponent = 4'd5;
            10'b000001????: exponent = 4'd4;
            10'b0000001???: exponent = 4'd3;
            10'b00000001??: exponent = 4'd2;
            10'b000000001?: exponent = 4'd1;
            default:        exponent = 4'd0;
        endcase
    end

    // bits below the leading one
    wire [16:0] normalized = clamped >> exponent;
    wire [6:0]  mantissa = normalized[6:0];

    reg [3:0] exponent_1;
    reg [6:0] mantissa_1;

    always @(posedge clk) begin
        exponent_1 <= exponent;
        mantissa_1 <= mantissa;
    end

    // TABLE: floor((2^17 + m) / (2 m)) for m = 128 + mantissa
    reg [9:0] table_value;

    always @(*) begin
        case (mantissa_1)
            7'd0: table_value = 10'd512;
            7'd1: table_value = 10'd508;
            7'd2: table_value = 10'd504;
            7'd3: table_value = 10'd500;
            7'd4: table_value = 10'd496;
            7'd5: table_value = 10'd493;
            7'd6: table_value = 10'd489;
            7'd7: table_value = 10'd485;
            7'd8: table_value = 10'd482;
            7'd9: table_value = 10'd478;
            7'd10: table_value = 10'd475;
            7'd11: table_value = 10'd471;
            7'd12: table_value = 10'd468;
            7'd13: table_value = 10'd465;
            7'd14: table_value = 10'd462;
            7'd15: table_value = 10'd458;
            7'd16: table_value = 10'd455;
            7'd17: table_value = 10'd452;
            7'd18: table_value = 10'd449;
            7'd19: table_value = 10'd446;
            7'd20: table_value = 10'd443;
            7'd21: table_value = 10'd440;
            7'd22: table_value = 10'd437;
            7'd23: table_value = 10'd434;
            7'd24: table_value = 10'd431;
            7'd25: table_value = 10'd428;
            7'd26: table_value = 10'd426;
            7'd27: table_value = 10'd423;
            7'd28: table_value = 10'd420;
            7'd29: table_value = 10'd417;
            7'd30: table_value = 10'd415;
            7'd31: table_value = 10'd412;
            7'd32: table_value = 10'd410;
            7'd33: table_value = 10'd407;
            7'd34: table_value = 10'd405;
            7'd35: table_value = 10'd402;
            7'd36: table_value = 10'd400;
            7'd37: table_value = 10'd397;
            7'd38: table_value = 10'd395;
            7'd39: table_value = 10'd392;
            7'd40: table_value = 10'd390;
            7'd41: table_value = 10'd388;
            7'd42: table_value = 10'd386;
            7'd43: table_value = 10'd383;
            7'd44: table_value = 10'd381;
            7'd45: table_value = 10'd379;
            7'd46: table_value = 10'd377;
            7'd47: table_value = 10'd374;
            7'd48: table_value = 10'd372;
            7'd49: table_value = 10'd370;
            7'd50: table_value = 10'd368;
            7'd51: table_value = 10'd366;
            7'd52: table_value = 10'd364;
            7'd53: table_value = 10'd362;
            7'd54: table_value = 10'd360;
            7'd55: table_value = 10'd358;
            7'd56: table_value = 10'd356;
            7'd57: table_value = 10'd354;
            7'd58: table_value = 10'd352;
            7'd59: table_value = 10'd350;
            7'd60: table_value = 10'd349;
            7'd61: table_value = 10'd347;
            7'd62: table_value = 10'd345;
            7'd63: table_value = 10'd343;
            7'd64: table_value = 10'd341;
            7'd65: table_value = 10'd340;
            7'd66: table_value = 10'd338;
            7'd67: table_value = 10'd336;
            7'd68: table_value = 10'd334;
            7'd69: table_value = 10'd333;
            7'd70: table_value = 10'd331;
            7'd71: table_value = 10'd329;
            7'd72: table_value = 10'd328;
            7'd73: table_value = 10'd326;
            7'd74: table_value = 10'd324;
            7'd75: table_value = 10'd323;
            7'd76: table_value = 10'd321;
            7'd77: table_value = 10'd320;
            7'd78: table_value = 10'd318;
            7'd79: table_value = 10'd317;
            7'd80: table_value = 10'd315;
            7'd81: table_value = 10'd314;
            7'd82: table_value = 10'd312;
            7'd83: table_value = 10'd311;
            7'd84: table_value = 10'd309;
            7'd85: table_value = 10'd308;
            7'd86: table_value = 10'd306;
            7'd87: table_value = 10'd305;
            7'd88: table_value = 10'd303;
            7'd89: table_value = 10'd302;
            7'd90: table_value = 10'd301;
            7'd91: table_value = 10'd299;
            7'd92: table_value = 10'd298;
            7'd93: table_value = 10'd297;
            7'd94: table_value = 10'd295;
            7'd95: table_value = 10'd294;
            7'd96: table_value = 10'd293;
            7'd97: table_value = 10'd291;
            7'd98: table_value = 10'd290;
            7'd99: table_value = 10'd289;
            7'd100: table_value = 10'd287;
            7'd101: table_value = 10'd286;
            7'd102: table_value = 10'd285;
            7'd103: table_value = 10'd284;
            7'd104: table_value = 10'd282;
            7'd105: table_value = 10'd281;
            7'd106: table_value = 10'd280;
            7'd107: table_value = 10'd279;
            7'd108: table_value = 10'd278;
            7'd109: table_value = 10'd277;
            7'd110: table_value = 10'd275;
            7'd111: table_value = 10'd274;
            7'd112: table_value = 10'd273;
            7'd113: table_value = 10'd272;
            7'd114: table_value = 10'd271;
            7'd115: table_value = 10'd270;
            7'd116: table_value = 10'd269;
            7'd117: table_value = 10'd267;
            7'd118: table_value = 10'd266;
            7'd119: table_value = 10'd265;
            7'd120: table_value = 10'd264;
            7'd121: table_value = 10'd263;
            7'd122: table_value = 10'd262;
            7'd123: table_value = 10'd261;
            7'd124: table_value = 10'd260;
            7'd125: table_value = 10'd259;
            7'd126: table_value = 10'd258;
            7'd127: table_value = 10'd257;
            default: table_value = 10'd257;
        endcase
    end

    // SHIFT
    wire [17:0] shifted = (exponent_1 == 4'd9) ? {9'd0, table_value[9:1]}
                                               : ({8'd0, table_value} << (4'd8 - exponent_1));

    // Only table value 512 shifted by 8 reaches 2^17, which clamps to 131071.
    always @(posedge clk) begin
        reciprocal <= shifted[17] ? 18'h1ffff : shifted;
    end

endmodule
