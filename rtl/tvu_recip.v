// ===========================================================================
// tvu_recip.v : reciprocal with seed table and one Newton step
// ===========================================================================

module tvu_recip (
  input             clk,
  input             rst,
  input             start,
  input      [23:0] mantissa,
  input      [11:0] exponent,
  output reg [23:0] result_mantissa,
  output reg [11:0] result_exponent
);

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  reg [13:0] seed;

  always @* begin
    case (mantissa[22:15])
      8'd0: seed = 14'd16352;
      8'd1: seed = 14'd16289;
      8'd2: seed = 14'd16226;
      8'd3: seed = 14'd16163;
      8'd4: seed = 14'd16101;
      8'd5: seed = 14'd16039;
      8'd6: seed = 14'd15978;
      8'd7: seed = 14'd15918;
      8'd8: seed = 14'd15857;
      8'd9: seed = 14'd15798;
      8'd10: seed = 14'd15738;
      8'd11: seed = 14'd15680;
      8'd12: seed = 14'd15621;
      8'd13: seed = 14'd15563;
      8'd14: seed = 14'd15506;
      8'd15: seed = 14'd15449;
      8'd16: seed = 14'd15392;
      8'd17: seed = 14'd15336;
      8'd18: seed = 14'd15280;
      8'd19: seed = 14'd15224;
      8'd20: seed = 14'd15169;
      8'd21: seed = 14'd15115;
      8'd22: seed = 14'd15060;
      8'd23: seed = 14'd15006;
      8'd24: seed = 14'd14953;
      8'd25: seed = 14'd14900;
      8'd26: seed = 14'd14847;
      8'd27: seed = 14'd14795;
      8'd28: seed = 14'd14743;
      8'd29: seed = 14'd14691;
      8'd30: seed = 14'd14640;
      8'd31: seed = 14'd14589;
      8'd32: seed = 14'd14538;
      8'd33: seed = 14'd14488;
      8'd34: seed = 14'd14438;
      8'd35: seed = 14'd14389;
      8'd36: seed = 14'd14340;
      8'd37: seed = 14'd14291;
      8'd38: seed = 14'd14242;
      8'd39: seed = 14'd14194;
      8'd40: seed = 14'd14146;
      8'd41: seed = 14'd14099;
      8'd42: seed = 14'd14051;
      8'd43: seed = 14'd14004;
      8'd44: seed = 14'd13958;
      8'd45: seed = 14'd13911;
      8'd46: seed = 14'd13865;
      8'd47: seed = 14'd13820;
      8'd48: seed = 14'd13774;
      8'd49: seed = 14'd13729;
      8'd50: seed = 14'd13685;
      8'd51: seed = 14'd13640;
      8'd52: seed = 14'd13596;
      8'd53: seed = 14'd13552;
      8'd54: seed = 14'd13508;
      8'd55: seed = 14'd13465;
      8'd56: seed = 14'd13422;
      8'd57: seed = 14'd13379;
      8'd58: seed = 14'd13336;
      8'd59: seed = 14'd13294;
      8'd60: seed = 14'd13252;
      8'd61: seed = 14'd13210;
      8'd62: seed = 14'd13169;
      8'd63: seed = 14'd13128;
      8'd64: seed = 14'd13087;
      8'd65: seed = 14'd13046;
      8'd66: seed = 14'd13006;
      8'd67: seed = 14'd12965;
      8'd68: seed = 14'd12925;
      8'd69: seed = 14'd12886;
      8'd70: seed = 14'd12846;
      8'd71: seed = 14'd12807;
      8'd72: seed = 14'd12768;
      8'd73: seed = 14'd12729;
      8'd74: seed = 14'd12691;
      8'd75: seed = 14'd12653;
      8'd76: seed = 14'd12614;
      8'd77: seed = 14'd12577;
      8'd78: seed = 14'd12539;
      8'd79: seed = 14'd12502;
      8'd80: seed = 14'd12464;
      8'd81: seed = 14'd12428;
      8'd82: seed = 14'd12391;
      8'd83: seed = 14'd12354;
      8'd84: seed = 14'd12318;
      8'd85: seed = 14'd12282;
      8'd86: seed = 14'd12246;
      8'd87: seed = 14'd12210;
      8'd88: seed = 14'd12175;
      8'd89: seed = 14'd12140;
      8'd90: seed = 14'd12105;
      8'd91: seed = 14'd12070;
      8'd92: seed = 14'd12035;
      8'd93: seed = 14'd12001;
      8'd94: seed = 14'd11967;
      8'd95: seed = 14'd11933;
      8'd96: seed = 14'd11899;
      8'd97: seed = 14'd11865;
      8'd98: seed = 14'd11832;
      8'd99: seed = 14'd11798;
      8'd100: seed = 14'd11765;
      8'd101: seed = 14'd11732;
      8'd102: seed = 14'd11700;
      8'd103: seed = 14'd11667;
      8'd104: seed = 14'd11635;
      8'd105: seed = 14'd11603;
      8'd106: seed = 14'd11570;
      8'd107: seed = 14'd11539;
      8'd108: seed = 14'd11507;
      8'd109: seed = 14'd11476;
      8'd110: seed = 14'd11444;
      8'd111: seed = 14'd11413;
      8'd112: seed = 14'd11382;
      8'd113: seed = 14'd11351;
      8'd114: seed = 14'd11321;
      8'd115: seed = 14'd11290;
      8'd116: seed = 14'd11260;
      8'd117: seed = 14'd11230;
      8'd118: seed = 14'd11200;
      8'd119: seed = 14'd11170;
      8'd120: seed = 14'd11140;
      8'd121: seed = 14'd11111;
      8'd122: seed = 14'd11081;
      8'd123: seed = 14'd11052;
      8'd124: seed = 14'd11023;
      8'd125: seed = 14'd10994;
      8'd126: seed = 14'd10966;
      8'd127: seed = 14'd10937;
      8'd128: seed = 14'd10908;
      8'd129: seed = 14'd10880;
      8'd130: seed = 14'd10852;
      8'd131: seed = 14'd10824;
      8'd132: seed = 14'd10796;
      8'd133: seed = 14'd10768;
      8'd134: seed = 14'd10741;
      8'd135: seed = 14'd10713;
      8'd136: seed = 14'd10686;
      8'd137: seed = 14'd10659;
      8'd138: seed = 14'd10632;
      8'd139: seed = 14'd10605;
      8'd140: seed = 14'd10578;
      8'd141: seed = 14'd10552;
      8'd142: seed = 14'd10525;
      8'd143: seed = 14'd10499;
      8'd144: seed = 14'd10473;
      8'd145: seed = 14'd10447;
      8'd146: seed = 14'd10421;
      8'd147: seed = 14'd10395;
      8'd148: seed = 14'd10369;
      8'd149: seed = 14'd10344;
      8'd150: seed = 14'd10318;
      8'd151: seed = 14'd10293;
      8'd152: seed = 14'd10268;
      8'd153: seed = 14'd10243;
      8'd154: seed = 14'd10218;
      8'd155: seed = 14'd10193;
      8'd156: seed = 14'd10168;
      8'd157: seed = 14'd10143;
      8'd158: seed = 14'd10119;
      8'd159: seed = 14'd10095;
      8'd160: seed = 14'd10070;
      8'd161: seed = 14'd10046;
      8'd162: seed = 14'd10022;
      8'd163: seed = 14'd9998;
      8'd164: seed = 14'd9975;
      8'd165: seed = 14'd9951;
      8'd166: seed = 14'd9927;
      8'd167: seed = 14'd9904;
      8'd168: seed = 14'd9881;
      8'd169: seed = 14'd9857;
      8'd170: seed = 14'd9834;
      8'd171: seed = 14'd9811;
      8'd172: seed = 14'd9788;
      8'd173: seed = 14'd9766;
      8'd174: seed = 14'd9743;
      8'd175: seed = 14'd9720;
      8'd176: seed = 14'd9698;
      8'd177: seed = 14'd9675;
      8'd178: seed = 14'd9653;
      8'd179: seed = 14'd9631;
      8'd180: seed = 14'd9609;
      8'd181: seed = 14'd9587;
      8'd182: seed = 14'd9565;
      8'd183: seed = 14'd9543;
      8'd184: seed = 14'd9522;
      8'd185: seed = 14'd9500;
      8'd186: seed = 14'd9479;
      8'd187: seed = 14'd9457;
      8'd188: seed = 14'd9436;
      8'd189: seed = 14'd9415;
      8'd190: seed = 14'd9394;
      8'd191: seed = 14'd9373;
      8'd192: seed = 14'd9352;
      8'd193: seed = 14'd9331;
      8'd194: seed = 14'd9310;
      8'd195: seed = 14'd9290;
      8'd196: seed = 14'd9269;
      8'd197: seed = 14'd9249;
      8'd198: seed = 14'd9228;
      8'd199: seed = 14'd9208;
      8'd200: seed = 14'd9188;
      8'd201: seed = 14'd9168;
      8'd202: seed = 14'd9148;
      8'd203: seed = 14'd9128;
      8'd204: seed = 14'd9108;
      8'd205: seed = 14'd9088;
      8'd206: seed = 14'd9069;
      8'd207: seed = 14'd9049;
      8'd208: seed = 14'd9030;
      8'd209: seed = 14'd9010;
      8'd210: seed = 14'd8991;
      8'd211: seed = 14'd8972;
      8'd212: seed = 14'd8953;
      8'd213: seed = 14'd8934;
      8'd214: seed = 14'd8915;
      8'd215: seed = 14'd8896;
      8'd216: seed = 14'd8877;
      8'd217: seed = 14'd8858;
      8'd218: seed = 14'd8839;
      8'd219: seed = 14'd8821;
      8'd220: seed = 14'd8802;
      8'd221: seed = 14'd8784;
      8'd222: seed = 14'd8766;
      8'd223: seed = 14'd8747;
      8'd224: seed = 14'd8729;
      8'd225: seed = 14'd8711;
      8'd226: seed = 14'd8693;
      8'd227: seed = 14'd8675;
      8'd228: seed = 14'd8657;
      8'd229: seed = 14'd8639;
      8'd230: seed = 14'd8621;
      8'd231: seed = 14'd8604;
      8'd232: seed = 14'd8586;
      8'd233: seed = 14'd8569;
      8'd234: seed = 14'd8551;
      8'd235: seed = 14'd8534;
      8'd236: seed = 14'd8516;
      8'd237: seed = 14'd8499;
      8'd238: seed = 14'd8482;
      8'd239: seed = 14'd8465;
      8'd240: seed = 14'd8448;
      8'd241: seed = 14'd8431;
      8'd242: seed = 14'd8414;
      8'd243: seed = 14'd8397;
      8'd244: seed = 14'd8380;
      8'd245: seed = 14'd8364;
      8'd246: seed = 14'd8347;
      8'd247: seed = 14'd8330;
      8'd248: seed = 14'd8314;
      8'd249: seed = 14'd8297;
      8'd250: seed = 14'd8281;
      8'd251: seed = 14'd8265;
      8'd252: seed = 14'd8248;
      8'd253: seed = 14'd8232;
      8'd254: seed = 14'd8216;
      8'd255: seed = 14'd8200;
      default: seed = 14'd0;
    endcase
  end

  reg [23:0] seed_mantissa;
  reg [11:0] seed_exponent;
  reg [13:0] seed_value;

  // The output register holds its result until the next operation arrives.
  reg [4:0] busy;

  always @(posedge clk) begin
    if (rst)
      busy <= 5'd0;
    else
      busy <= {busy[3:0], start};
  end

  always @(posedge clk) begin
    seed_mantissa <= mantissa;
    seed_exponent <= exponent;
    seed_value    <= seed;
  end

  // ---------------------------------------------------------------------------
  // First product, m * y0
  // ---------------------------------------------------------------------------

  reg [30:0] first_low;
  reg [30:0] first_high;
  reg [11:0] first_exponent;
  reg [13:0] first_seed;

  always @(posedge clk) begin
    first_low      <= seed_mantissa * seed_value[6:0];
    first_high     <= seed_mantissa * seed_value[13:7];
    first_exponent <= seed_exponent;
    first_seed     <= seed_value;
  end

  // ---------------------------------------------------------------------------
  // Error term, 2^37 - m * y0
  // ---------------------------------------------------------------------------

  // The error is below 2^29 in magnitude for every seed, so the product is
  // needed modulo 2^30 only and the error is that residue read as signed.
  reg [29:0] error_term;
  reg [11:0] error_exponent;
  reg [13:0] error_seed;

  always @(posedge clk) begin
    error_term     <= 30'd0 - first_low[29:0] - {first_high[22:0], 7'd0};
    error_exponent <= first_exponent;
    error_seed     <= first_seed;
  end

  // ---------------------------------------------------------------------------
  // Second product, y0 * error
  // ---------------------------------------------------------------------------

  reg signed [37:0] second_low;
  reg signed [37:0] second_high;
  reg        [11:0] second_exponent;
  reg        [13:0] second_seed;

  always @(posedge clk) begin
    second_low      <= $signed(error_term) * $signed({1'b0, error_seed[6:0]});
    second_high     <= $signed(error_term) * $signed({1'b0, error_seed[13:7]});
    second_exponent <= error_exponent;
    second_seed     <= error_seed;
  end

  // ---------------------------------------------------------------------------
  // Newton result, y0 * (2^38 - m * y0)
  // ---------------------------------------------------------------------------

  wire [50:0] second_low_wide  = {{13{second_low[37]}}, second_low};
  wire [50:0] second_high_wide = {{6{second_high[37]}}, second_high, 7'd0};

  reg [50:0] newton;
  reg [11:0] newton_exponent;

  always @(posedge clk) begin
    newton          <= {second_seed, 37'd0} + second_low_wide + second_high_wide;
    newton_exponent <= 12'd0 - second_exponent;
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  // The result lies in [2^50, 2^51) but for 15 mantissas just below 2^24.
  wire        newton_top      = newton[50];
  wire [23:0] rounded_base    = newton_top ? newton[50:27] : newton[49:26];
  wire        rounded_guard   = newton_top ? newton[26] : newton[25];
  wire        rounded_sticky  = newton_top ? (|newton[25:0]) : (|newton[24:0]);
  wire        rounded_up      = rounded_guard & (rounded_sticky | rounded_base[0]);
  wire [24:0] rounded_sum     = {1'b0, rounded_base} + {24'd0, rounded_up};
  wire [11:0] rounded_shift   = newton_top ? 12'd4049 : 12'd4048;

  always @(posedge clk) begin
    if (busy[4]) begin
      result_mantissa <= rounded_sum[24] ? 24'h800000 : rounded_sum[23:0];
      result_exponent <= newton_exponent + rounded_shift + {11'd0, rounded_sum[24]};
    end
  end

endmodule
