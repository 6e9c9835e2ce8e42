// ===========================================================================
// tvu_recip.v : reciprocal with seed table and one Newton step
// ===========================================================================

module tvu_recip (
  input         clk,
  input  [23:0] mantissa,
  input  [11:0] exponent,
  output [23:0] result_mantissa,
  output [11:0] result_exponent
);

  integer digit;
  integer part;

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  // Each entry holds the seed y0 and its exact square. The Newton result
  // y0 * (2^38 - m * y0) is then formed as (y0 << 38) - m * y0^2 with a
  // single product. The entries follow the rule of the block specification,
  // section 3.4, and scripts/check_recip_table.py recomputes them.
  reg [41:0] seed;

  always @* begin
    case (mantissa[22:15])
      8'd0: seed = {14'd16352, 28'd267387904};
      8'd1: seed = {14'd16289, 28'd265331521};
      8'd2: seed = {14'd16226, 28'd263283076};
      8'd3: seed = {14'd16163, 28'd261242569};
      8'd4: seed = {14'd16101, 28'd259242201};
      8'd5: seed = {14'd16039, 28'd257249521};
      8'd6: seed = {14'd15978, 28'd255296484};
      8'd7: seed = {14'd15918, 28'd253382724};
      8'd8: seed = {14'd15857, 28'd251444449};
      8'd9: seed = {14'd15798, 28'd249576804};
      8'd10: seed = {14'd15738, 28'd247684644};
      8'd11: seed = {14'd15680, 28'd245862400};
      8'd12: seed = {14'd15621, 28'd244015641};
      8'd13: seed = {14'd15563, 28'd242206969};
      8'd14: seed = {14'd15506, 28'd240436036};
      8'd15: seed = {14'd15449, 28'd238671601};
      8'd16: seed = {14'd15392, 28'd236913664};
      8'd17: seed = {14'd15336, 28'd235192896};
      8'd18: seed = {14'd15280, 28'd233478400};
      8'd19: seed = {14'd15224, 28'd231770176};
      8'd20: seed = {14'd15169, 28'd230098561};
      8'd21: seed = {14'd15115, 28'd228463225};
      8'd22: seed = {14'd15060, 28'd226803600};
      8'd23: seed = {14'd15006, 28'd225180036};
      8'd24: seed = {14'd14953, 28'd223592209};
      8'd25: seed = {14'd14900, 28'd222010000};
      8'd26: seed = {14'd14847, 28'd220433409};
      8'd27: seed = {14'd14795, 28'd218892025};
      8'd28: seed = {14'd14743, 28'd217356049};
      8'd29: seed = {14'd14691, 28'd215825481};
      8'd30: seed = {14'd14640, 28'd214329600};
      8'd31: seed = {14'd14589, 28'd212838921};
      8'd32: seed = {14'd14538, 28'd211353444};
      8'd33: seed = {14'd14488, 28'd209902144};
      8'd34: seed = {14'd14438, 28'd208455844};
      8'd35: seed = {14'd14389, 28'd207043321};
      8'd36: seed = {14'd14340, 28'd205635600};
      8'd37: seed = {14'd14291, 28'd204232681};
      8'd38: seed = {14'd14242, 28'd202834564};
      8'd39: seed = {14'd14194, 28'd201469636};
      8'd40: seed = {14'd14146, 28'd200109316};
      8'd41: seed = {14'd14099, 28'd198781801};
      8'd42: seed = {14'd14051, 28'd197430601};
      8'd43: seed = {14'd14004, 28'd196112016};
      8'd44: seed = {14'd13958, 28'd194825764};
      8'd45: seed = {14'd13911, 28'd193515921};
      8'd46: seed = {14'd13865, 28'd192238225};
      8'd47: seed = {14'd13820, 28'd190992400};
      8'd48: seed = {14'd13774, 28'd189723076};
      8'd49: seed = {14'd13729, 28'd188485441};
      8'd50: seed = {14'd13685, 28'd187279225};
      8'd51: seed = {14'd13640, 28'd186049600};
      8'd52: seed = {14'd13596, 28'd184851216};
      8'd53: seed = {14'd13552, 28'd183656704};
      8'd54: seed = {14'd13508, 28'd182466064};
      8'd55: seed = {14'd13465, 28'd181306225};
      8'd56: seed = {14'd13422, 28'd180150084};
      8'd57: seed = {14'd13379, 28'd178997641};
      8'd58: seed = {14'd13336, 28'd177848896};
      8'd59: seed = {14'd13294, 28'd176730436};
      8'd60: seed = {14'd13252, 28'd175615504};
      8'd61: seed = {14'd13210, 28'd174504100};
      8'd62: seed = {14'd13169, 28'd173422561};
      8'd63: seed = {14'd13128, 28'd172344384};
      8'd64: seed = {14'd13087, 28'd171269569};
      8'd65: seed = {14'd13046, 28'd170198116};
      8'd66: seed = {14'd13006, 28'd169156036};
      8'd67: seed = {14'd12965, 28'd168091225};
      8'd68: seed = {14'd12925, 28'd167055625};
      8'd69: seed = {14'd12886, 28'd166048996};
      8'd70: seed = {14'd12846, 28'd165019716};
      8'd71: seed = {14'd12807, 28'd164019249};
      8'd72: seed = {14'd12768, 28'd163021824};
      8'd73: seed = {14'd12729, 28'd162027441};
      8'd74: seed = {14'd12691, 28'd161061481};
      8'd75: seed = {14'd12653, 28'd160098409};
      8'd76: seed = {14'd12614, 28'd159112996};
      8'd77: seed = {14'd12577, 28'd158180929};
      8'd78: seed = {14'd12539, 28'd157226521};
      8'd79: seed = {14'd12502, 28'd156300004};
      8'd80: seed = {14'd12464, 28'd155351296};
      8'd81: seed = {14'd12428, 28'd154455184};
      8'd82: seed = {14'd12391, 28'd153536881};
      8'd83: seed = {14'd12354, 28'd152621316};
      8'd84: seed = {14'd12318, 28'd151733124};
      8'd85: seed = {14'd12282, 28'd150847524};
      8'd86: seed = {14'd12246, 28'd149964516};
      8'd87: seed = {14'd12210, 28'd149084100};
      8'd88: seed = {14'd12175, 28'd148230625};
      8'd89: seed = {14'd12140, 28'd147379600};
      8'd90: seed = {14'd12105, 28'd146531025};
      8'd91: seed = {14'd12070, 28'd145684900};
      8'd92: seed = {14'd12035, 28'd144841225};
      8'd93: seed = {14'd12001, 28'd144024001};
      8'd94: seed = {14'd11967, 28'd143209089};
      8'd95: seed = {14'd11933, 28'd142396489};
      8'd96: seed = {14'd11899, 28'd141586201};
      8'd97: seed = {14'd11865, 28'd140778225};
      8'd98: seed = {14'd11832, 28'd139996224};
      8'd99: seed = {14'd11798, 28'd139192804};
      8'd100: seed = {14'd11765, 28'd138415225};
      8'd101: seed = {14'd11732, 28'd137639824};
      8'd102: seed = {14'd11700, 28'd136890000};
      8'd103: seed = {14'd11667, 28'd136118889};
      8'd104: seed = {14'd11635, 28'd135373225};
      8'd105: seed = {14'd11603, 28'd134629609};
      8'd106: seed = {14'd11570, 28'd133864900};
      8'd107: seed = {14'd11539, 28'd133148521};
      8'd108: seed = {14'd11507, 28'd132411049};
      8'd109: seed = {14'd11476, 28'd131698576};
      8'd110: seed = {14'd11444, 28'd130965136};
      8'd111: seed = {14'd11413, 28'd130256569};
      8'd112: seed = {14'd11382, 28'd129549924};
      8'd113: seed = {14'd11351, 28'd128845201};
      8'd114: seed = {14'd11321, 28'd128165041};
      8'd115: seed = {14'd11290, 28'd127464100};
      8'd116: seed = {14'd11260, 28'd126787600};
      8'd117: seed = {14'd11230, 28'd126112900};
      8'd118: seed = {14'd11200, 28'd125440000};
      8'd119: seed = {14'd11170, 28'd124768900};
      8'd120: seed = {14'd11140, 28'd124099600};
      8'd121: seed = {14'd11111, 28'd123454321};
      8'd122: seed = {14'd11081, 28'd122788561};
      8'd123: seed = {14'd11052, 28'd122146704};
      8'd124: seed = {14'd11023, 28'd121506529};
      8'd125: seed = {14'd10994, 28'd120868036};
      8'd126: seed = {14'd10966, 28'd120253156};
      8'd127: seed = {14'd10937, 28'd119617969};
      8'd128: seed = {14'd10908, 28'd118984464};
      8'd129: seed = {14'd10880, 28'd118374400};
      8'd130: seed = {14'd10852, 28'd117765904};
      8'd131: seed = {14'd10824, 28'd117158976};
      8'd132: seed = {14'd10796, 28'd116553616};
      8'd133: seed = {14'd10768, 28'd115949824};
      8'd134: seed = {14'd10741, 28'd115369081};
      8'd135: seed = {14'd10713, 28'd114768369};
      8'd136: seed = {14'd10686, 28'd114190596};
      8'd137: seed = {14'd10659, 28'd113614281};
      8'd138: seed = {14'd10632, 28'd113039424};
      8'd139: seed = {14'd10605, 28'd112466025};
      8'd140: seed = {14'd10578, 28'd111894084};
      8'd141: seed = {14'd10552, 28'd111344704};
      8'd142: seed = {14'd10525, 28'd110775625};
      8'd143: seed = {14'd10499, 28'd110229001};
      8'd144: seed = {14'd10473, 28'd109683729};
      8'd145: seed = {14'd10447, 28'd109139809};
      8'd146: seed = {14'd10421, 28'd108597241};
      8'd147: seed = {14'd10395, 28'd108056025};
      8'd148: seed = {14'd10369, 28'd107516161};
      8'd149: seed = {14'd10344, 28'd106998336};
      8'd150: seed = {14'd10318, 28'd106461124};
      8'd151: seed = {14'd10293, 28'd105945849};
      8'd152: seed = {14'd10268, 28'd105431824};
      8'd153: seed = {14'd10243, 28'd104919049};
      8'd154: seed = {14'd10218, 28'd104407524};
      8'd155: seed = {14'd10193, 28'd103897249};
      8'd156: seed = {14'd10168, 28'd103388224};
      8'd157: seed = {14'd10143, 28'd102880449};
      8'd158: seed = {14'd10119, 28'd102394161};
      8'd159: seed = {14'd10095, 28'd101909025};
      8'd160: seed = {14'd10070, 28'd101404900};
      8'd161: seed = {14'd10046, 28'd100922116};
      8'd162: seed = {14'd10022, 28'd100440484};
      8'd163: seed = {14'd9998, 28'd99960004};
      8'd164: seed = {14'd9975, 28'd99500625};
      8'd165: seed = {14'd9951, 28'd99022401};
      8'd166: seed = {14'd9927, 28'd98545329};
      8'd167: seed = {14'd9904, 28'd98089216};
      8'd168: seed = {14'd9881, 28'd97634161};
      8'd169: seed = {14'd9857, 28'd97160449};
      8'd170: seed = {14'd9834, 28'd96707556};
      8'd171: seed = {14'd9811, 28'd96255721};
      8'd172: seed = {14'd9788, 28'd95804944};
      8'd173: seed = {14'd9766, 28'd95374756};
      8'd174: seed = {14'd9743, 28'd94926049};
      8'd175: seed = {14'd9720, 28'd94478400};
      8'd176: seed = {14'd9698, 28'd94051204};
      8'd177: seed = {14'd9675, 28'd93605625};
      8'd178: seed = {14'd9653, 28'd93180409};
      8'd179: seed = {14'd9631, 28'd92756161};
      8'd180: seed = {14'd9609, 28'd92332881};
      8'd181: seed = {14'd9587, 28'd91910569};
      8'd182: seed = {14'd9565, 28'd91489225};
      8'd183: seed = {14'd9543, 28'd91068849};
      8'd184: seed = {14'd9522, 28'd90668484};
      8'd185: seed = {14'd9500, 28'd90250000};
      8'd186: seed = {14'd9479, 28'd89851441};
      8'd187: seed = {14'd9457, 28'd89434849};
      8'd188: seed = {14'd9436, 28'd89038096};
      8'd189: seed = {14'd9415, 28'd88642225};
      8'd190: seed = {14'd9394, 28'd88247236};
      8'd191: seed = {14'd9373, 28'd87853129};
      8'd192: seed = {14'd9352, 28'd87459904};
      8'd193: seed = {14'd9331, 28'd87067561};
      8'd194: seed = {14'd9310, 28'd86676100};
      8'd195: seed = {14'd9290, 28'd86304100};
      8'd196: seed = {14'd9269, 28'd85914361};
      8'd197: seed = {14'd9249, 28'd85544001};
      8'd198: seed = {14'd9228, 28'd85155984};
      8'd199: seed = {14'd9208, 28'd84787264};
      8'd200: seed = {14'd9188, 28'd84419344};
      8'd201: seed = {14'd9168, 28'd84052224};
      8'd202: seed = {14'd9148, 28'd83685904};
      8'd203: seed = {14'd9128, 28'd83320384};
      8'd204: seed = {14'd9108, 28'd82955664};
      8'd205: seed = {14'd9088, 28'd82591744};
      8'd206: seed = {14'd9069, 28'd82246761};
      8'd207: seed = {14'd9049, 28'd81884401};
      8'd208: seed = {14'd9030, 28'd81540900};
      8'd209: seed = {14'd9010, 28'd81180100};
      8'd210: seed = {14'd8991, 28'd80838081};
      8'd211: seed = {14'd8972, 28'd80496784};
      8'd212: seed = {14'd8953, 28'd80156209};
      8'd213: seed = {14'd8934, 28'd79816356};
      8'd214: seed = {14'd8915, 28'd79477225};
      8'd215: seed = {14'd8896, 28'd79138816};
      8'd216: seed = {14'd8877, 28'd78801129};
      8'd217: seed = {14'd8858, 28'd78464164};
      8'd218: seed = {14'd8839, 28'd78127921};
      8'd219: seed = {14'd8821, 28'd77810041};
      8'd220: seed = {14'd8802, 28'd77475204};
      8'd221: seed = {14'd8784, 28'd77158656};
      8'd222: seed = {14'd8766, 28'd76842756};
      8'd223: seed = {14'd8747, 28'd76510009};
      8'd224: seed = {14'd8729, 28'd76195441};
      8'd225: seed = {14'd8711, 28'd75881521};
      8'd226: seed = {14'd8693, 28'd75568249};
      8'd227: seed = {14'd8675, 28'd75255625};
      8'd228: seed = {14'd8657, 28'd74943649};
      8'd229: seed = {14'd8639, 28'd74632321};
      8'd230: seed = {14'd8621, 28'd74321641};
      8'd231: seed = {14'd8604, 28'd74028816};
      8'd232: seed = {14'd8586, 28'd73719396};
      8'd233: seed = {14'd8569, 28'd73427761};
      8'd234: seed = {14'd8551, 28'd73119601};
      8'd235: seed = {14'd8534, 28'd72829156};
      8'd236: seed = {14'd8516, 28'd72522256};
      8'd237: seed = {14'd8499, 28'd72233001};
      8'd238: seed = {14'd8482, 28'd71944324};
      8'd239: seed = {14'd8465, 28'd71656225};
      8'd240: seed = {14'd8448, 28'd71368704};
      8'd241: seed = {14'd8431, 28'd71081761};
      8'd242: seed = {14'd8414, 28'd70795396};
      8'd243: seed = {14'd8397, 28'd70509609};
      8'd244: seed = {14'd8380, 28'd70224400};
      8'd245: seed = {14'd8364, 28'd69956496};
      8'd246: seed = {14'd8347, 28'd69672409};
      8'd247: seed = {14'd8330, 28'd69388900};
      8'd248: seed = {14'd8314, 28'd69122596};
      8'd249: seed = {14'd8297, 28'd68840209};
      8'd250: seed = {14'd8281, 28'd68574961};
      8'd251: seed = {14'd8265, 28'd68310225};
      8'd252: seed = {14'd8248, 28'd68029504};
      8'd253: seed = {14'd8232, 28'd67765824};
      8'd254: seed = {14'd8216, 28'd67502656};
      8'd255: seed = {14'd8200, 28'd67240000};
      default: seed = 42'd0;
    endcase
  end

  // Radix-4 Booth digits of m, formed with the table read.
  wire [26:0] booth_bits = {2'b00, mantissa, 1'b0};
  reg  [12:0] booth_invert;
  reg  [12:0] booth_one;
  reg  [12:0] booth_two;
  reg  [2:0]  booth_digit;

  always @* begin
    for (digit = 0; digit < 13; digit = digit + 1) begin
      booth_digit         = booth_bits[2 * digit +: 3];
      booth_invert[digit] = ~booth_digit[2];
      booth_one[digit]    = booth_digit[1] ^ booth_digit[0];
      booth_two[digit]    = (booth_digit == 3'b011) | (booth_digit == 3'b100);
    end
  end

  reg [12:0] seed_invert;
  reg [12:0] seed_one;
  reg [12:0] seed_two;
  reg [11:0] seed_exponent;
  reg [13:0] seed_value;
  reg [27:0] seed_square;

  always @(posedge clk) begin
    seed_invert   <= booth_invert;
    seed_one      <= booth_one;
    seed_two      <= booth_two;
    seed_exponent <= exponent;
    seed_value    <= seed[41:28];
    seed_square   <= seed[27:0];
  end

  // ---------------------------------------------------------------------------
  // Partial products, (y0 << 38) - m * y0^2
  // ---------------------------------------------------------------------------

  // Booth digits of m with their signs inverted give -m * y0^2. Rows are
  // kept modulo 2^51, which holds the result exactly. Each row carries its
  // inverted sign in place of the sign extension. Row 13 holds the +1 of
  // every inverted row and the constant that completes the extension, the
  // sum of -2^(29 + 2i) modulo 2^51. Row 14 is y0 << 38.
  reg [50:0] row [0:14];
  reg [28:0] multiple;

  always @* begin
    row[13] = 51'h5555560000000;
    row[14] = {seed_value[12:0], 38'd0};
    for (part = 0; part < 13; part = part + 1) begin
      if (seed_one[part])
        multiple = {1'b0, seed_square};
      else if (seed_two[part])
        multiple = {seed_square, 1'b0};
      else
        multiple = 29'd0;
      row[part] = {21'd0, ~seed_invert[part], seed_invert[part] ? ~multiple : multiple} << (2 * part);
      row[13][2 * part] = seed_invert[part];
    end
  end

  function automatic [101:0] compress;
    input [50:0] x;
    input [50:0] y;
    input [50:0] z;
    begin
      compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    end
  endfunction

  // first four carry-save levels, 15 rows to 4
  wire [101:0] level1_a = compress(row[0], row[1], row[2]);
  wire [101:0] level1_b = compress(row[3], row[4], row[5]);
  wire [101:0] level1_c = compress(row[6], row[7], row[8]);
  wire [101:0] level1_d = compress(row[9], row[10], row[11]);
  wire [101:0] level1_e = compress(row[12], row[13], row[14]);
  wire [101:0] level2_a = compress(level1_a[50:0], level1_a[101:51], level1_b[50:0]);
  wire [101:0] level2_b = compress(level1_b[101:51], level1_c[50:0], level1_c[101:51]);
  wire [101:0] level2_c = compress(level1_d[50:0], level1_d[101:51], level1_e[50:0]);
  wire [101:0] level3_a = compress(level2_a[50:0], level2_a[101:51], level2_b[50:0]);
  wire [101:0] level3_b = compress(level2_b[101:51], level2_c[50:0], level2_c[101:51]);
  wire [101:0] level4   = compress(level3_a[50:0], level3_a[101:51], level3_b[50:0]);

  reg [50:0] tree_0;
  reg [50:0] tree_1;
  reg [50:0] tree_2;
  reg [50:0] tree_3;
  reg [11:0] tree_exponent;

  always @(posedge clk) begin
    tree_0        <= level4[50:0];
    tree_1        <= level4[101:51];
    tree_2        <= level3_b[101:51];
    tree_3        <= level1_e[101:51];
    tree_exponent <= seed_exponent;
  end

  // ---------------------------------------------------------------------------
  // Carry-propagate add in three slices
  // ---------------------------------------------------------------------------

  wire [101:0] level5 = compress(tree_0, tree_1, tree_2);
  wire [101:0] level6 = compress(level5[50:0], level5[101:51], tree_3);
  wire [19:0]  low_sum = {1'b0, level6[18:0]} + {1'b0, level6[69:51]};

  reg        low_any;
  reg        low_carry;
  reg [31:0] upper_sum;
  reg [31:0] upper_carry;
  reg [11:0] low_exponent;

  always @(posedge clk) begin
    low_any      <= |low_sum[18:0];
    low_carry    <= low_sum[19];
    upper_sum    <= level6[50:19];
    upper_carry  <= level6[101:70];
    low_exponent <= tree_exponent;
  end

  wire [18:0] middle_sum = {1'b0, upper_sum[17:0]} + {1'b0, upper_carry[17:0]} + {18'd0, low_carry};

  reg        middle_any;
  reg [11:0] middle_bits;
  reg        middle_carry;
  reg [13:0] top_sum;
  reg [13:0] top_carry;
  reg [11:0] middle_exponent_0;
  reg [11:0] middle_exponent_1;
  reg [11:0] middle_exponent_2;

  always @(posedge clk) begin
    middle_any        <= low_any | (|middle_sum[5:0]);
    middle_bits       <= middle_sum[17:6];
    middle_carry      <= middle_sum[18];
    top_sum           <= upper_sum[31:18];
    top_carry         <= upper_carry[31:18];
    middle_exponent_0 <= 12'd4048 - low_exponent;
    middle_exponent_1 <= 12'd4049 - low_exponent;
    middle_exponent_2 <= 12'd4050 - low_exponent;
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  // The result lies in [2^50, 2^51) but for 15 mantissas just below 2^24.
  wire [13:0] top_bits      = top_sum + top_carry + {13'd0, middle_carry};
  wire [25:0] newton        = {top_bits, middle_bits};
  wire        newton_top    = newton[25];
  wire [23:0] rounded_base  = newton_top ? newton[25:2] : newton[24:1];
  wire        rounded_guard = newton_top ? newton[1] : newton[0];
  wire        rounded_any   = newton_top ? (middle_any | newton[0]) : middle_any;

  reg [23:0] round_base;
  reg        round_up;
  reg [11:0] round_exponent;
  reg [11:0] round_exponent_next;

  always @(posedge clk) begin
    round_base          <= rounded_base;
    round_up            <= rounded_guard & (rounded_any | rounded_base[0]);
    round_exponent      <= newton_top ? middle_exponent_1 : middle_exponent_0;
    round_exponent_next <= newton_top ? middle_exponent_2 : middle_exponent_1;
  end

  // The result is not registered here. It is valid five cycles after the
  // operand, and the solver loads it into its own registers.
  wire [24:0] rounded_sum = {1'b0, round_base} + {24'd0, round_up};

  assign result_mantissa = rounded_sum[24] ? 24'h800000 : rounded_sum[23:0];
  assign result_exponent = rounded_sum[24] ? round_exponent_next : round_exponent;

endmodule
