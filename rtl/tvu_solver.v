// ===========================================================================
// tvu_solver.v : LDLT solver with shared float units
// ===========================================================================

module tvu_solver (
  input             clk,
  input             rst,
  input             sum_valid,
  input      [3:0]  sum_k,
  input             sum_pass2,
  input      [39:0] sum_a,
  input      [39:0] sum_b,
  output reg        pt_valid,
  output reg [1:0]  pt_kind,
  output reg [23:0] pt_x,
  output reg [23:0] pt_y,
  output reg [23:0] pt_z,
  output reg        pt_ok
);

  integer position;
  integer digit;
  integer part;

  // ===========================================================================
  // Sum conversion
  // ===========================================================================

  // Both sums of a pass-two beat share one converter, so sum B waits a cycle.
  // Beats are two cycles apart, which leaves the converter free for it. Sum B
  // is negated as it is held, so the select comes after the low half.
  wire        direct_sign = sum_a[39];
  wire [39:0] direct_flip = sum_a ^ {40{direct_sign}};
  wire [16:0] direct_low  = {1'b0, direct_flip[15:0]} + {16'd0, direct_sign};
  wire        held_sign   = sum_b[39];
  wire [39:0] held_flip   = sum_b ^ {40{held_sign}};
  wire [16:0] held_low    = {1'b0, held_flip[15:0]} + {16'd0, held_sign};

  reg        hold_valid;
  reg [3:0]  hold_k;
  reg        hold_sign;
  reg        hold_carry;
  reg [15:0] hold_low_bits;
  reg [23:0] hold_high_bits;

  always @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= sum_valid & sum_pass2;
    hold_k         <= sum_k;
    hold_sign      <= held_sign;
    hold_carry     <= held_low[16];
    hold_low_bits  <= held_low[15:0];
    hold_high_bits <= held_flip[39:16];
  end

  wire convert_from_b = hold_valid & ~sum_valid;

  // magnitude, low half
  reg        negate_valid;
  reg        negate_to_b;
  reg [3:0]  negate_k;
  reg        negate_sign;
  reg        negate_carry;
  reg [15:0] negate_low_bits;
  reg [23:0] negate_high_bits;

  always @(posedge clk) begin
    if (rst)
      negate_valid <= 1'b0;
    else
      negate_valid <= sum_valid | hold_valid;
    negate_to_b      <= convert_from_b;
    negate_k         <= convert_from_b ? hold_k : sum_k;
    negate_sign      <= convert_from_b ? hold_sign : direct_sign;
    negate_carry     <= convert_from_b ? hold_carry : direct_low[16];
    negate_low_bits  <= convert_from_b ? hold_low_bits : direct_low[15:0];
    negate_high_bits <= convert_from_b ? hold_high_bits : direct_flip[39:16];
  end

  // magnitude, high half
  // The leading zeros are counted on the high half before its increment. The
  // increment moves the leading one up by one place only when the high half
  // reads 0...01...1, and then the low half is zero.
  wire [23:0] count_high = negate_high_bits;
  wire [15:0] count_low  = negate_low_bits;
  wire        count_form = ~|((count_high >> 1) & ~count_high);
  wire [31:0] lead_input = {count_high, count_low[15:8]};
  wire [15:0] lead_any_1;
  wire [15:0] lead_count_1;
  wire [7:0]  lead_any_2;
  wire [15:0] lead_count_2;
  wire [3:0]  lead_any_3;
  wire [11:0] lead_count_3;
  wire [1:0]  lead_any_4;
  wire [7:0]  lead_count_4;

  genvar lead_node;

  generate
    for (lead_node = 0; lead_node < 16; lead_node = lead_node + 1) begin : lead_pair
      assign lead_any_1[lead_node]   = lead_input[2 * lead_node + 1] | lead_input[2 * lead_node];
      assign lead_count_1[lead_node] = ~lead_input[2 * lead_node + 1];
    end
    for (lead_node = 0; lead_node < 8; lead_node = lead_node + 1) begin : lead_quad
      assign lead_any_2[lead_node] = lead_any_1[2 * lead_node + 1] | lead_any_1[2 * lead_node];
      assign lead_count_2[2 * lead_node + 1 : 2 * lead_node] = lead_any_1[2 * lead_node + 1] ? {1'b0, lead_count_1[2 * lead_node + 1]}
                                                                                          : {1'b1, lead_count_1[2 * lead_node]};
    end
    for (lead_node = 0; lead_node < 4; lead_node = lead_node + 1) begin : lead_octet
      assign lead_any_3[lead_node] = lead_any_2[2 * lead_node + 1] | lead_any_2[2 * lead_node];
      assign lead_count_3[3 * lead_node + 2 : 3 * lead_node] = lead_any_2[2 * lead_node + 1] ? {1'b0, lead_count_2[4 * lead_node + 3 : 4 * lead_node + 2]}
                                                                                          : {1'b1, lead_count_2[4 * lead_node + 1 : 4 * lead_node]};
    end
    for (lead_node = 0; lead_node < 2; lead_node = lead_node + 1) begin : lead_half
      assign lead_any_4[lead_node] = lead_any_3[2 * lead_node + 1] | lead_any_3[2 * lead_node];
      assign lead_count_4[4 * lead_node + 3 : 4 * lead_node] = lead_any_3[2 * lead_node + 1] ? {1'b0, lead_count_3[6 * lead_node + 5 : 6 * lead_node + 3]}
                                                                                          : {1'b1, lead_count_3[6 * lead_node + 2 : 6 * lead_node]};
    end
  endgenerate

  // The first 32 bits give the count up to 32. The last byte of the low half
  // is counted apart, and a zero sum counts 40.
  wire [4:0] lead_upper = lead_any_4[1] ? {1'b0, lead_count_4[7:4]} : {1'b1, lead_count_4[3:0]};
  wire       lead_any   = |lead_any_4;
  reg  [2:0] lead_byte;

  always @* begin
    lead_byte = 3'd0;
    for (position = 0; position < 8; position = position + 1)
      if (count_low[position] & ~|(count_low[7:0] >> (position + 1)))
        lead_byte = 3'd7 - position[2:0];
  end

  wire [5:0] lead_plain = lead_any ? {1'b0, lead_upper} : (|count_low[7:0]) ? {3'b100, lead_byte} : 6'd40;
  wire [5:0] lead_raised = lead_any ? {1'b0, lead_upper} - 6'd1 : 6'd23;
  wire [5:0] lead_count  = (negate_carry & count_form) ? lead_raised : lead_plain;

  reg        magnitude_valid;
  reg        magnitude_to_b;
  reg [3:0]  magnitude_k;
  reg        magnitude_sign;
  reg [5:0]  magnitude_lead;
  reg [39:0] magnitude;

  always @(posedge clk) begin
    if (rst)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= negate_valid;
    magnitude_to_b <= negate_to_b;
    magnitude_k    <= negate_k;
    magnitude_sign <= negate_sign;
    magnitude_lead <= lead_count;
    magnitude      <= {negate_high_bits + {23'd0, negate_carry}, negate_low_bits};
  end

  // normalize
  wire [39:0] normal_shifted = magnitude << magnitude_lead;

  reg        normal_valid;
  reg        normal_to_b;
  reg [3:0]  normal_k;
  reg        normal_sign;
  reg [5:0]  normal_shift;
  reg [23:0] normal_base;
  reg        normal_up;

  always @(posedge clk) begin
    if (rst)
      normal_valid <= 1'b0;
    else
      normal_valid <= magnitude_valid;
    normal_to_b  <= magnitude_to_b;
    normal_k     <= magnitude_k;
    normal_sign  <= magnitude_sign;
    normal_shift <= magnitude_lead;
    normal_base  <= normal_shifted[39:16];
    normal_up    <= normal_shifted[15] & ((|normal_shifted[14:0]) | normal_shifted[16]);
  end

  // round
  wire [24:0] convert_sum      = {1'b0, normal_base} + {24'd0, normal_up};
  wire [5:0]  convert_scale    = 6'd16 - normal_shift + {5'd0, convert_sum[24]};
  wire [23:0] convert_mantissa = convert_sum[24] ? 24'h800000 : convert_sum[23:0];
  wire [30:0] convert_float    = {normal_sign, convert_scale, convert_mantissa};
  wire        convert_store    = normal_valid & (normal_k <= 4'd8);

  // Sum floats keep a 6-bit exponent, enough for 40-bit sums.
  reg [30:0] stream_a_float [0:8];
  reg [30:0] stream_b_float [0:8];

  always @(posedge clk) begin
    if (convert_store & ~normal_to_b)
      stream_a_float[normal_k] <= convert_float;
    if (convert_store & normal_to_b)
      stream_b_float[normal_k] <= convert_float;
  end

  // ===========================================================================
  // Issue control
  // ===========================================================================

  // Pass one issues four cycles after its first sum, segment A 16 cycles and
  // segment B 64 cycles after the first pass-two sum. Issues
  // fall on a grid of 24 cycles. A pass-one issue off that grid restarts the
  // grid and drops the solves in flight, which only happens when a new window
  // moves the track grid. Other issues off the grid are dropped.
  wire       first_sum = sum_valid & (sum_k == 4'd0);
  reg  [1:0] first_delay;
  reg        first_wait;
  reg        a_wait;
  reg [3:0]  a_count;
  reg        b_wait;
  reg [5:0]  b_count;
  reg [4:0]  slot_phase;
  reg [1:0]  history_kind [0:2];

  wire issue_first = first_wait;
  wire issue_a     = a_wait & (a_count == 4'd0);
  wire issue_b     = b_wait & (b_count == 6'd0);
  wire slot_end    = (slot_phase == 5'd23);
  wire regrid      = issue_first & ~slot_end;

  reg [1:0] issue_kind;

  always @* begin
    if (issue_first)
      issue_kind = 2'd1;
    else if (issue_a)
      issue_kind = 2'd2;
    else if (issue_b)
      issue_kind = 2'd3;
    else
      issue_kind = 2'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      first_delay <= 2'd0;
      first_wait  <= 1'b0;
      a_wait      <= 1'b0;
      a_count     <= 4'd0;
      b_wait      <= 1'b0;
      b_count     <= 6'd0;
    end else begin
      first_delay <= {first_delay[0], first_sum & ~sum_pass2};
      first_wait  <= first_delay[1];
      if (first_sum & sum_pass2) begin
        a_wait  <= 1'b1;
        a_count <= 4'd14;
        b_wait  <= 1'b1;
        b_count <= 6'd62;
      end else if (regrid) begin
        a_wait <= 1'b0;
        b_wait <= 1'b0;
      end else begin
        if (issue_a)
          a_wait <= 1'b0;
        else
          a_count <= a_count - 4'd1;
        if (issue_b)
          b_wait <= 1'b0;
        else
          b_count <= b_count - 6'd1;
      end
    end
  end

  // slot phase and history
  always @(posedge clk) begin
    if (rst) begin
      slot_phase      <= 5'd0;
      history_kind[0] <= 2'd0;
      history_kind[1] <= 2'd0;
      history_kind[2] <= 2'd0;
    end else if (regrid) begin
      slot_phase      <= 5'd0;
      history_kind[0] <= 2'd1;
      history_kind[1] <= 2'd0;
      history_kind[2] <= 2'd0;
    end else if (slot_end) begin
      slot_phase      <= 5'd0;
      history_kind[0] <= issue_kind;
      history_kind[1] <= history_kind[0];
      history_kind[2] <= history_kind[1];
    end else begin
      slot_phase <= slot_phase + 5'd1;
    end
  end

  // ===========================================================================
  // Solve inputs
  // ===========================================================================

  // Every input is read within 24 cycles of issue, so the newest solve owns
  // them. Segment B reads its own buffer, which the next track's pass-two
  // sums only overwrite after the last read.
  reg [1:0] next_kind;

  always @* begin
    if (regrid)
      next_kind = 2'd1;
    else if (slot_end)
      next_kind = issue_kind;
    else
      next_kind = history_kind[0];
  end

  wire next_read_b = (next_kind == 2'd3);

  // Floats below are {sign, exponent[11:0], mantissa[23:0]}; mantissa zero is zero.
  wire [36:0] stream_a_m00 = {stream_a_float[0][30], {6{stream_a_float[0][29]}}, stream_a_float[0][29:0]};
  wire [36:0] stream_a_m10 = {stream_a_float[1][30], {6{stream_a_float[1][29]}}, stream_a_float[1][29:0]};
  wire [36:0] stream_a_m11 = {stream_a_float[2][30], {6{stream_a_float[2][29]}}, stream_a_float[2][29:0]};
  wire [36:0] stream_a_m20 = {stream_a_float[3][30], {6{stream_a_float[3][29]}}, stream_a_float[3][29:0]};
  wire [36:0] stream_a_m21 = {stream_a_float[4][30], {6{stream_a_float[4][29]}}, stream_a_float[4][29:0]};
  wire [36:0] stream_a_m22 = {stream_a_float[5][30], {6{stream_a_float[5][29]}}, stream_a_float[5][29:0]};
  wire [36:0] stream_a_r0  = {stream_a_float[6][30], {6{stream_a_float[6][29]}}, stream_a_float[6][29:0]};
  wire [36:0] stream_a_r1  = {stream_a_float[7][30], {6{stream_a_float[7][29]}}, stream_a_float[7][29:0]};
  wire [36:0] stream_a_r2  = {stream_a_float[8][30], {6{stream_a_float[8][29]}}, stream_a_float[8][29:0]};
  wire [36:0] stream_b_m00 = {stream_b_float[0][30], {6{stream_b_float[0][29]}}, stream_b_float[0][29:0]};
  wire [36:0] stream_b_m10 = {stream_b_float[1][30], {6{stream_b_float[1][29]}}, stream_b_float[1][29:0]};
  wire [36:0] stream_b_m11 = {stream_b_float[2][30], {6{stream_b_float[2][29]}}, stream_b_float[2][29:0]};
  wire [36:0] stream_b_m20 = {stream_b_float[3][30], {6{stream_b_float[3][29]}}, stream_b_float[3][29:0]};
  wire [36:0] stream_b_m21 = {stream_b_float[4][30], {6{stream_b_float[4][29]}}, stream_b_float[4][29:0]};
  wire [36:0] stream_b_m22 = {stream_b_float[5][30], {6{stream_b_float[5][29]}}, stream_b_float[5][29:0]};
  wire [36:0] stream_b_r0  = {stream_b_float[6][30], {6{stream_b_float[6][29]}}, stream_b_float[6][29:0]};
  wire [36:0] stream_b_r1  = {stream_b_float[7][30], {6{stream_b_float[7][29]}}, stream_b_float[7][29:0]};
  wire [36:0] stream_b_r2  = {stream_b_float[8][30], {6{stream_b_float[8][29]}}, stream_b_float[8][29:0]};

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // One solve issues every 24 cycles and every unit runs the same table at
  // the slot phase, so up to three solves share the units. The tables are
  // decoded one cycle early into one-hot operand picks. Offsets count from
  // issue. Results are in their register 5 cycles after the operand read
  // (multiply), 6 cycles after it (subtract, reciprocal), or in the staging
  // or output register 3 cycles after it (point conversion). The output
  // register is loaded 69 cycles after issue.
  reg [36:0] difference_0;
  reg        difference_0_load;
  reg [36:0] difference_1;
  reg        difference_1_load;
  reg [36:0] difference_2;
  reg        difference_2_load;
  reg [36:0] inverse_0;
  reg        inverse_0_load;
  reg [36:0] product_0;
  reg        product_0_load;
  reg [36:0] product_1;
  reg [1:0]  product_1_load;
  reg [36:0] product_2;
  reg        product_2_load;
  reg [36:0] product_3;
  reg [1:0]  product_3_load;
  reg [36:0] product_4;
  reg        product_4_load;
  reg [36:0] product_5;
  reg [1:0]  product_5_load;
  reg [36:0] product_6;
  reg        product_6_load;
  reg [36:0] product_7;
  reg        product_7_load;

  wire [36:0] multiply_result;
  wire [36:0] subtract_result;
  wire [36:0] recip_result;

  wire [4:0] next_phase = (slot_end | regrid) ? 5'd0 : slot_phase + 5'd1;

  reg [13:0] multiply_a_next;
  reg [13:0] multiply_a_pick;
  reg [9:0]  multiply_b_next;
  reg [9:0]  multiply_b_pick;
  reg        multiply_negate_next;
  reg        multiply_negate;
  reg [10:0] subtract_a_next;
  reg [10:0] subtract_a_pick;
  reg [8:0]  subtract_b_next;
  reg [8:0]  subtract_b_pick;
  reg [3:0]  recip_input_next;
  reg [3:0]  recip_input_pick;
  reg [2:0]  convert_point_next;
  reg [2:0]  convert_point_pick;

  // multiply table
  always @* begin
    multiply_a_next = 14'd0;
    multiply_b_next = 10'd0;
    multiply_negate_next = 1'b0;
    case (next_phase)
      5'd0:  begin
        // l21 = t21 * i2, offset 24
        multiply_a_next[0] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd1:  begin
        // u9 = l20 * x2, offset 49
        multiply_a_next[1] = 1'b1;
        multiply_b_next[1] = 1'b1;
      end
      5'd2:  begin
        // q10 = m10 * m10, offset 2
        multiply_a_next[2] = ~next_read_b;
        multiply_a_next[3] = next_read_b;
        multiply_b_next[2] = ~next_read_b;
        multiply_b_next[3] = next_read_b;
      end
      5'd3:  begin
        // u4 = s2 * i2, offset 27
        multiply_a_next[1] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd4:  begin
        // z1 = y1 * i2, offset 28
        multiply_a_next[4] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd5:  begin
        // u7 = l21 * y1, offset 29
        multiply_a_next[1] = 1'b1;
        multiply_b_next[4] = 1'b1;
      end
      5'd6:  begin
        // p21 = m20 * m10, offset 6
        multiply_a_next[5] = ~next_read_b;
        multiply_a_next[6] = next_read_b;
        multiply_b_next[2] = ~next_read_b;
        multiply_b_next[3] = next_read_b;
      end
      5'd7:  begin
        // u1 = q10 * i1, offset 7
        multiply_a_next[7] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd8:  begin
        // u10 = l10 * x1, offset 56
        multiply_a_next[8] = 1'b1;
        multiply_b_next[4] = 1'b1;
      end
      5'd9:  begin
        // q20 = m20 * m20, offset 9
        multiply_a_next[5] = ~next_read_b;
        multiply_a_next[6] = next_read_b;
        multiply_b_next[5] = ~next_read_b;
        multiply_b_next[6] = next_read_b;
      end
      5'd10: begin
        // l10 = m10 * i1, offset 10
        multiply_a_next[2] = ~next_read_b;
        multiply_a_next[3] = next_read_b;
        multiply_b_next[0] = 1'b1;
      end
      5'd11: begin
        // u2 = p21 * i1, offset 11
        multiply_a_next[8] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd12: begin
        // z0 = -r0 * i1, offset 12
        multiply_a_next[9] = ~next_read_b;
        multiply_a_next[10] = next_read_b;
        multiply_b_next[0] = 1'b1;
        multiply_negate_next = 1'b1;
      end
      5'd13: begin
        // l20 = m20 * i1, offset 13
        multiply_a_next[5] = ~next_read_b;
        multiply_a_next[6] = next_read_b;
        multiply_b_next[0] = 1'b1;
      end
      5'd15: begin
        // u3 = q20 * i1, offset 15
        multiply_a_next[7] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd16: begin
        // w1 = l21 * y2, offset 40
        multiply_a_next[1] = 1'b1;
        multiply_b_next[7] = 1'b1;
      end
      5'd17: begin
        // u5 = l10 * r0, offset 17
        multiply_a_next[11] = 1'b1;
        multiply_b_next[8] = ~next_read_b;
        multiply_b_next[9] = next_read_b;
      end
      5'd18: begin
        // u6 = l20 * r0, offset 18
        multiply_a_next[12] = 1'b1;
        multiply_b_next[8] = ~next_read_b;
        multiply_b_next[9] = next_read_b;
      end
      5'd20: begin
        // x2 = y2 * i3, offset 44
        multiply_a_next[0] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd21: begin
        // u8 = w1 * i3, offset 45
        multiply_a_next[13] = 1'b1;
        multiply_b_next[0] = 1'b1;
      end
      5'd22: begin
        // s2 = t21 * t21, offset 22
        multiply_a_next[0] = 1'b1;
        multiply_b_next[7] = 1'b1;
      end
      default: begin end
    endcase
  end

  // subtract table
  always @* begin
    subtract_a_next = 11'd0;
    subtract_b_next = 9'd0;
    case (next_phase)
      5'd2:  begin
        // x1 = z1 - u8, offset 50
        subtract_a_next[0] = 1'b1;
        subtract_b_next[0] = 1'b1;
      end
      5'd6:  begin
        // x0a = z0 - u9, offset 54
        subtract_a_next[1] = 1'b1;
        subtract_b_next[1] = 1'b1;
      end
      5'd8:  begin
        // d3 = e3 - u4, offset 32
        subtract_a_next[2] = 1'b1;
        subtract_b_next[2] = 1'b1;
      end
      5'd10: begin
        // y2 = y2a - u7, offset 34
        subtract_a_next[3] = 1'b1;
        subtract_b_next[3] = 1'b1;
      end
      5'd12: begin
        // d2 = m11 - u1, offset 12
        subtract_a_next[4] = ~next_read_b;
        subtract_a_next[5] = next_read_b;
        subtract_b_next[3] = 1'b1;
      end
      5'd13: begin
        // x0 = x0a - u10, offset 61
        subtract_a_next[2] = 1'b1;
        subtract_b_next[3] = 1'b1;
      end
      5'd16: begin
        // t21 = m21 - u2, offset 16
        subtract_a_next[6] = ~next_read_b;
        subtract_a_next[7] = next_read_b;
        subtract_b_next[2] = 1'b1;
      end
      5'd20: begin
        // e3 = m22 - u3, offset 20
        subtract_a_next[8] = ~next_read_b;
        subtract_a_next[9] = next_read_b;
        subtract_b_next[4] = 1'b1;
      end
      5'd22: begin
        // y1 = u5 - r1, offset 22
        subtract_a_next[10] = 1'b1;
        subtract_b_next[5] = ~next_read_b;
        subtract_b_next[6] = next_read_b;
      end
      5'd23: begin
        // y2a = u6 - r2, offset 23
        subtract_a_next[10] = 1'b1;
        subtract_b_next[7] = ~next_read_b;
        subtract_b_next[8] = next_read_b;
      end
      default: begin end
    endcase
  end

  // reciprocal table
  always @* begin
    recip_input_next = 4'd0;
    case (next_phase)
      5'd0:  begin
        // i1 = recip(m00), offset 0
        recip_input_next[0] = ~next_read_b;
        recip_input_next[1] = next_read_b;
      end
      5'd14: begin
        // i3 = recip(d3), offset 38
        recip_input_next[2] = 1'b1;
      end
      5'd18: begin
        // i2 = recip(d2), offset 18
        recip_input_next[3] = 1'b1;
      end
      default: begin end
    endcase
  end

  // point conversion table
  always @* begin
    convert_point_next = 3'd0;
    case (next_phase)
      5'd1:  begin
        // Z from x2, offset 49
        convert_point_next[0] = 1'b1;
      end
      5'd8:  begin
        // Y from x1, offset 56
        convert_point_next[1] = 1'b1;
      end
      5'd19: begin
        // X from x0, offset 67
        convert_point_next[2] = 1'b1;
      end
      default: begin end
    endcase
  end

  always @(posedge clk) begin
    multiply_a_pick <= multiply_a_next;
    multiply_b_pick <= multiply_b_next;
    multiply_negate <= multiply_negate_next;
    subtract_a_pick <= subtract_a_next;
    subtract_b_pick <= subtract_b_next;
    recip_input_pick <= recip_input_next;
    convert_point_pick <= convert_point_next;
    difference_0_load <= (next_phase == 5'd1)
                       | (next_phase == 5'd11)
                       | (next_phase == 5'd13)
                       | (next_phase == 5'd15)
                       | (next_phase == 5'd21);
    difference_1_load <= (next_phase == 5'd4) | (next_phase == 5'd17) | (next_phase == 5'd18);
    difference_2_load <= (next_phase == 5'd3) | (next_phase == 5'd7);
    inverse_0_load <= (next_phase == 5'd5) | (next_phase == 5'd19) | (next_phase == 5'd23);
    product_0_load <= (next_phase == 5'd14);
    product_1_load[0] <= (next_phase == 5'd9)
                       | (next_phase == 5'd10)
                       | (next_phase == 5'd11)
                       | (next_phase == 5'd12);
    product_1_load[1] <= (next_phase == 5'd14);
    product_2_load <= (next_phase == 5'd16);
    product_3_load[0] <= (next_phase == 5'd6)
                       | (next_phase == 5'd7)
                       | (next_phase == 5'd13)
                       | (next_phase == 5'd15);
    product_3_load[1] <= (next_phase == 5'd16);
    product_4_load <= (next_phase == 5'd17);
    product_5_load[0] <= (next_phase == 5'd1) | (next_phase == 5'd2) | (next_phase == 5'd4);
    product_5_load[1] <= (next_phase == 5'd17);
    product_6_load <= (next_phase == 5'd5) | (next_phase == 5'd8);
    product_7_load <= (next_phase == 5'd0)
                    | (next_phase == 5'd19)
                    | (next_phase == 5'd20)
                    | (next_phase == 5'd21)
                    | (next_phase == 5'd22);
  end

  always @(posedge clk) begin
    if (difference_0_load)
      difference_0 <= subtract_result;
    if (difference_1_load)
      difference_1 <= subtract_result;
    if (difference_2_load)
      difference_2 <= subtract_result;
    if (inverse_0_load)
      inverse_0 <= recip_result;
    if (product_0_load)
      product_0 <= multiply_result;
    if (product_1_load[0])
      product_1 <= multiply_result;
    else if (product_1_load[1])
      product_1 <= product_0;
    if (product_2_load)
      product_2 <= multiply_result;
    if (product_3_load[0])
      product_3 <= multiply_result;
    else if (product_3_load[1])
      product_3 <= product_2;
    if (product_4_load)
      product_4 <= multiply_result;
    if (product_5_load[0])
      product_5 <= multiply_result;
    else if (product_5_load[1])
      product_5 <= product_4;
    if (product_6_load)
      product_6 <= multiply_result;
    if (product_7_load)
      product_7 <= multiply_result;
  end

  // operands
  wire [36:0] multiply_a = ({37{multiply_a_pick[0]}} & difference_0)
                         | ({37{multiply_a_pick[1]}} & product_5)
                         | ({37{multiply_a_pick[2]}} & stream_a_m10)
                         | ({37{multiply_a_pick[3]}} & stream_b_m10)
                         | ({37{multiply_a_pick[4]}} & difference_2)
                         | ({37{multiply_a_pick[5]}} & stream_a_m20)
                         | ({37{multiply_a_pick[6]}} & stream_b_m20)
                         | ({37{multiply_a_pick[7]}} & product_3)
                         | ({37{multiply_a_pick[8]}} & product_1)
                         | ({37{multiply_a_pick[9]}} & stream_a_r0)
                         | ({37{multiply_a_pick[10]}} & stream_b_r0)
                         | ({37{multiply_a_pick[11]}} & product_0)
                         | ({37{multiply_a_pick[12]}} & product_4)
                         | ({37{multiply_a_pick[13]}} & product_7);

  wire [36:0] multiply_b = ({37{multiply_b_pick[0]}} & inverse_0)
                         | ({37{multiply_b_pick[1]}} & product_7)
                         | ({37{multiply_b_pick[2]}} & stream_a_m10)
                         | ({37{multiply_b_pick[3]}} & stream_b_m10)
                         | ({37{multiply_b_pick[4]}} & difference_2)
                         | ({37{multiply_b_pick[5]}} & stream_a_m20)
                         | ({37{multiply_b_pick[6]}} & stream_b_m20)
                         | ({37{multiply_b_pick[7]}} & difference_0)
                         | ({37{multiply_b_pick[8]}} & stream_a_r0)
                         | ({37{multiply_b_pick[9]}} & stream_b_r0);

  wire [36:0] subtract_a = ({37{subtract_a_pick[0]}} & product_6)
                         | ({37{subtract_a_pick[1]}} & product_3)
                         | ({37{subtract_a_pick[2]}} & difference_0)
                         | ({37{subtract_a_pick[3]}} & difference_1)
                         | ({37{subtract_a_pick[4]}} & stream_a_m11)
                         | ({37{subtract_a_pick[5]}} & stream_b_m11)
                         | ({37{subtract_a_pick[6]}} & stream_a_m21)
                         | ({37{subtract_a_pick[7]}} & stream_b_m21)
                         | ({37{subtract_a_pick[8]}} & stream_a_m22)
                         | ({37{subtract_a_pick[9]}} & stream_b_m22)
                         | ({37{subtract_a_pick[10]}} & product_7);

  wire [36:0] subtract_b = ({37{subtract_b_pick[0]}} & product_5)
                         | ({37{subtract_b_pick[1]}} & product_6)
                         | ({37{subtract_b_pick[2]}} & product_3)
                         | ({37{subtract_b_pick[3]}} & product_1)
                         | ({37{subtract_b_pick[4]}} & product_7)
                         | ({37{subtract_b_pick[5]}} & stream_a_r1)
                         | ({37{subtract_b_pick[6]}} & stream_b_r1)
                         | ({37{subtract_b_pick[7]}} & stream_a_r2)
                         | ({37{subtract_b_pick[8]}} & stream_b_r2);

  wire [36:0] recip_input = ({37{recip_input_pick[0]}} & stream_a_m00)
                          | ({37{recip_input_pick[1]}} & stream_b_m00)
                          | ({37{recip_input_pick[2]}} & difference_0)
                          | ({37{recip_input_pick[3]}} & difference_1);

  wire [36:0] convert_point = ({37{convert_point_pick[0]}} & product_7)
                            | ({37{convert_point_pick[1]}} & difference_2)
                            | ({37{convert_point_pick[2]}} & difference_1);

  // ===========================================================================
  // Multiplier
  // ===========================================================================

  // Radix-4 Booth digits of mantissa b, formed with the operand registers.
  wire [26:0] multiply_bits = {2'b00, multiply_b[23:0], 1'b0};
  reg  [12:0] booth_negative;
  reg  [12:0] booth_one;
  reg  [12:0] booth_two;
  reg  [2:0]  booth_digit;

  always @* begin
    for (digit = 0; digit < 13; digit = digit + 1) begin
      booth_digit           = multiply_bits[2 * digit +: 3];
      booth_negative[digit] = booth_digit[2];
      booth_one[digit]      = booth_digit[1] ^ booth_digit[0];
      booth_two[digit]      = (booth_digit == 3'b011) | (booth_digit == 3'b100);
    end
  end

  reg        operand_sign;
  reg [11:0] operand_exponent_a;
  reg [11:0] operand_exponent_b;
  reg [23:0] operand_mantissa;
  reg [12:0] operand_negative;
  reg [12:0] operand_one;
  reg [12:0] operand_two;

  always @(posedge clk) begin
    operand_sign       <= multiply_a[36] ^ multiply_b[36] ^ multiply_negate;
    operand_exponent_a <= multiply_a[35:24];
    operand_exponent_b <= multiply_b[35:24];
    operand_mantissa   <= multiply_a[23:0];
    operand_negative   <= booth_negative;
    operand_one        <= booth_one;
    operand_two        <= booth_two;
  end

  // Rows are kept modulo 2^48, which holds the product exactly. Each row
  // carries its inverted sign in place of the sign extension, and the extra
  // row holds the +1 of every inverted row and the constant that completes
  // the extension, the sum of -2^(25 + 2i) modulo 2^48.
  reg [47:0] booth_row [0:13];
  reg [24:0] booth_multiple;

  always @* begin
    booth_row[13] = 48'h555556000000;
    for (part = 0; part < 13; part = part + 1) begin
      if (operand_one[part])
        booth_multiple = {1'b0, operand_mantissa};
      else if (operand_two[part])
        booth_multiple = {operand_mantissa, 1'b0};
      else
        booth_multiple = 25'd0;
      booth_row[part] = {22'd0, ~operand_negative[part], operand_negative[part] ? ~booth_multiple : booth_multiple} << (2 * part);
      booth_row[13][2 * part] = operand_negative[part];
    end
  end

  function automatic [95:0] compress;
    input [47:0] x;
    input [47:0] y;
    input [47:0] z;
    begin
      compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    end
  endfunction

  // five carry-save levels, 14 rows to 3
  wire [95:0] level1_a = compress(booth_row[0], booth_row[1], booth_row[2]);
  wire [95:0] level1_b = compress(booth_row[3], booth_row[4], booth_row[5]);
  wire [95:0] level1_c = compress(booth_row[6], booth_row[7], booth_row[8]);
  wire [95:0] level1_d = compress(booth_row[9], booth_row[10], booth_row[11]);
  wire [95:0] level2_a = compress(level1_a[47:0], level1_a[95:48], level1_b[47:0]);
  wire [95:0] level2_b = compress(level1_b[95:48], level1_c[47:0], level1_c[95:48]);
  wire [95:0] level2_c = compress(level1_d[47:0], level1_d[95:48], booth_row[12]);
  wire [95:0] level3_a = compress(level2_a[47:0], level2_a[95:48], level2_b[47:0]);
  wire [95:0] level3_b = compress(level2_b[95:48], level2_c[47:0], level2_c[95:48]);
  wire [95:0] level4   = compress(level3_a[47:0], level3_a[95:48], level3_b[47:0]);
  wire [95:0] level5   = compress(level4[47:0], level4[95:48], level3_b[95:48]);

  reg [47:0] tree_0;
  reg [47:0] tree_1;
  reg [47:0] tree_2;
  reg        tree_sign;
  reg [11:0] tree_exponent;

  always @(posedge clk) begin
    tree_0        <= level5[47:0];
    tree_1        <= level5[95:48];
    tree_2        <= booth_row[13];
    tree_sign     <= operand_sign;
    tree_exponent <= operand_exponent_a + operand_exponent_b;
  end

  // low half of the carry-propagate add
  wire [95:0] level6  = compress(tree_0, tree_1, tree_2);
  wire [47:0] final_sum   = level6[47:0];
  wire [47:0] final_carry = level6[95:48];
  wire [24:0] low_half    = {1'b0, final_sum[23:0]} + {1'b0, final_carry[23:0]};

  // A sum of two rows is zero in its low bits exactly when each bit of
  // their exclusive-or equals the or of the bits below, so the sticky bits
  // need no carry chain.
  wire [21:0] zero_test = (final_sum[21:0] ^ final_carry[21:0]) ^ {final_sum[20:0] | final_carry[20:0], 1'b0};

  reg        half_carry;
  reg [1:0]  half_bits;
  reg        half_sticky;
  reg [23:0] half_sum;
  reg [23:0] half_carry_row;
  reg        half_sign;
  reg [11:0] half_exponent;

  always @(posedge clk) begin
    half_carry       <= low_half[24];
    half_bits        <= low_half[23:22];
    half_sticky      <= |zero_test[21:0];
    half_sum         <= final_sum[47:24];
    half_carry_row   <= final_carry[47:24];
    half_sign        <= tree_sign;
    half_exponent    <= tree_exponent;
  end

  // The high half is formed with and without an added one, so rounding
  // only selects.
  reg [23:0] product_high;
  reg [24:0] product_high_next;
  reg [1:0]  product_low_bits;
  reg        product_sticky_bits;
  reg        product_sign;
  reg [11:0] product_exponent_23;
  reg [11:0] product_exponent_24;
  reg [11:0] product_exponent_25;

  always @(posedge clk) begin
    product_high        <= half_sum + half_carry_row + {23'd0, half_carry};
    product_high_next   <= {1'b0, half_sum} + {1'b0, half_carry_row} + {24'd0, half_carry} + 25'd1;
    product_low_bits    <= half_bits;
    product_sticky_bits <= half_sticky;
    product_sign        <= half_sign;
    product_exponent_23 <= half_exponent + 12'd23;
    product_exponent_24 <= half_exponent + 12'd24;
    product_exponent_25 <= half_exponent + 12'd25;
  end

  // round
  wire        product_top     = product_high[23];
  wire        product_up_high = product_low_bits[1] & (product_low_bits[0] | product_sticky_bits | product_high[0]);
  wire        product_up_low  = product_low_bits[0] & (product_sticky_bits | product_low_bits[1]);
  wire        product_carry   = product_top ? product_up_high & product_high_next[24]
                                            : product_up_low & product_low_bits[1] & product_high_next[23];
  wire [23:0] product_rounded_high = product_up_high ? product_high_next[23:0] : product_high;
  wire [23:0] product_rounded_low  = ~product_up_low ? {product_high[22:0], product_low_bits[1]}
                                   : product_low_bits[1] ? {product_high_next[22:0], 1'b0}
                                   : {product_high[22:0], 1'b1};
  wire [23:0] product_rounded = product_carry ? 24'h800000 : product_top ? product_rounded_high : product_rounded_low;
  wire [11:0] product_scale   = product_top ? (product_carry ? product_exponent_25 : product_exponent_24)
                                            : (product_carry ? product_exponent_24 : product_exponent_23);

  assign multiply_result = {product_sign, product_scale, product_rounded};

  // ===========================================================================
  // Subtractor
  // ===========================================================================

  reg        subtract_sign_a;
  reg        subtract_sign_b;
  reg [11:0] subtract_exponent_a;
  reg [11:0] subtract_exponent_b;
  reg [23:0] subtract_mantissa_a;
  reg [23:0] subtract_mantissa_b;
  reg [12:0] subtract_gap_ab;
  reg [12:0] subtract_gap_ba;

  always @(posedge clk) begin
    subtract_sign_a     <= subtract_a[36];
    subtract_sign_b     <= ~subtract_b[36];
    subtract_exponent_a <= subtract_a[35:24];
    subtract_exponent_b <= subtract_b[35:24];
    subtract_mantissa_a <= subtract_a[23:0];
    subtract_mantissa_b <= subtract_b[23:0];
    subtract_gap_ab     <= {subtract_a[35], subtract_a[35:24]} - {subtract_b[35], subtract_b[35:24]};
    subtract_gap_ba     <= {subtract_b[35], subtract_b[35:24]} - {subtract_a[35], subtract_a[35:24]};
  end

  // align
  wire        swap      = ~subtract_mantissa_a[23] | (subtract_mantissa_b[23] & subtract_gap_ab[12]);
  wire [12:0] gap       = subtract_gap_ab[12] ? subtract_gap_ba : subtract_gap_ab;
  wire [4:0]  gap_shift = (|gap[12:5]) ? 5'd31 : gap[4:0];

  wire        big_sign       = swap ? subtract_sign_b : subtract_sign_a;
  wire        small_sign     = swap ? subtract_sign_a : subtract_sign_b;
  wire [11:0] big_exponent   = swap ? subtract_exponent_b : subtract_exponent_a;
  wire [23:0] big_mantissa   = swap ? subtract_mantissa_b : subtract_mantissa_a;
  wire [23:0] small_mantissa = swap ? subtract_mantissa_a : subtract_mantissa_b;
  wire [57:0] small_shifted  = {small_mantissa, 34'd0} >> gap_shift;

  reg        align_sign;
  reg        align_subtract;
  reg [11:0] align_exponent;
  reg [23:0] align_big;
  reg [26:0] align_small;

  always @(posedge clk) begin
    align_sign     <= big_sign;
    align_subtract <= big_sign ^ small_sign;
    align_exponent <= big_exponent;
    align_big      <= big_mantissa;
    align_small    <= {small_shifted[57:32], small_shifted[31] | (|small_shifted[30:0])};
  end

  // add, low half
  wire [27:0] add_big   = {1'b0, align_big, 3'd0};
  wire [27:0] add_small = {1'b0, align_small};
  wire [14:0] low_total    = {1'b0, add_big[13:0]} + {1'b0, add_small[13:0]};
  wire [14:0] low_forward  = {1'b0, add_big[13:0]} + {1'b0, ~add_small[13:0]} + 15'd1;
  wire [14:0] low_backward = {1'b0, add_small[13:0]} + {1'b0, ~add_big[13:0]} + 15'd1;

  reg        early_sign;
  reg        early_subtract;
  reg [11:0] early_exponent;
  reg [13:0] early_big;
  reg [13:0] early_small;
  reg [13:0] early_total;
  reg [13:0] early_forward;
  reg [13:0] early_backward;
  reg [2:0]  early_carry;

  always @(posedge clk) begin
    early_sign     <= align_sign;
    early_subtract <= align_subtract;
    early_exponent <= align_exponent;
    early_big      <= add_big[27:14];
    early_small    <= add_small[27:14];
    early_total    <= low_total[13:0];
    early_forward  <= low_forward[13:0];
    early_backward <= low_backward[13:0];
    early_carry    <= {low_backward[14], low_forward[14], low_total[14]};
  end

  // add, high half
  wire [13:0] high_total    = early_big + early_small + {13'd0, early_carry[0]};
  wire [13:0] high_forward  = early_big + ~early_small + {13'd0, early_carry[1]};
  wire [13:0] high_backward = early_small + ~early_big + {13'd0, early_carry[2]};
  wire        add_negative  = early_subtract & high_forward[13];
  wire [27:0] add_result    = early_subtract ? (high_forward[13] ? {high_backward, early_backward} : {high_forward, early_forward})
                                             : {high_total, early_total};

  reg        sum_sign;
  reg [11:0] sum_exponent;
  reg [27:0] sum_value;

  always @(posedge clk) begin
    sum_sign     <= early_sign ^ add_negative;
    sum_exponent <= early_exponent;
    sum_value    <= add_result;
  end

  // leading zero count over 32 bits, as a tree of pairs
  wire [31:0] count_input = {sum_value, 4'd0};
  wire [15:0] pair_any;
  wire [15:0] pair_count;
  wire [7:0]  quad_any;
  wire [15:0] quad_count;
  wire [3:0]  octet_any;
  wire [11:0] octet_count;
  wire [1:0]  half_any;
  wire [7:0]  half_count;

  genvar node;

  generate
    for (node = 0; node < 16; node = node + 1) begin : count_pair
      assign pair_any[node]   = count_input[2 * node + 1] | count_input[2 * node];
      assign pair_count[node] = ~count_input[2 * node + 1];
    end
    for (node = 0; node < 8; node = node + 1) begin : count_quad
      assign quad_any[node] = pair_any[2 * node + 1] | pair_any[2 * node];
      assign quad_count[2 * node + 1 : 2 * node] = pair_any[2 * node + 1] ? {1'b0, pair_count[2 * node + 1]}
                                                                          : {1'b1, pair_count[2 * node]};
    end
    for (node = 0; node < 4; node = node + 1) begin : count_octet
      assign octet_any[node] = quad_any[2 * node + 1] | quad_any[2 * node];
      assign octet_count[3 * node + 2 : 3 * node] = quad_any[2 * node + 1] ? {1'b0, quad_count[4 * node + 3 : 4 * node + 2]}
                                                                          : {1'b1, quad_count[4 * node + 1 : 4 * node]};
    end
    for (node = 0; node < 2; node = node + 1) begin : count_half
      assign half_any[node] = octet_any[2 * node + 1] | octet_any[2 * node];
      assign half_count[4 * node + 3 : 4 * node] = octet_any[2 * node + 1] ? {1'b0, octet_count[6 * node + 5 : 6 * node + 3]}
                                                                           : {1'b1, octet_count[6 * node + 2 : 6 * node]};
    end
  endgenerate

  wire [4:0] add_leading = half_any[1] ? {1'b0, half_count[7:4]} : {1'b1, half_count[3:0]};

  // normalize
  reg        normal_sum_sign;
  reg [11:0] normal_sum_scale_1;
  reg [11:0] normal_sum_scale_2;
  reg [27:0] normal_sum;

  always @(posedge clk) begin
    normal_sum_sign    <= sum_sign;
    normal_sum_scale_1 <= sum_exponent + 12'd1 - {7'd0, add_leading};
    normal_sum_scale_2 <= sum_exponent + 12'd2 - {7'd0, add_leading};
    normal_sum         <= sum_value << add_leading;
  end

  // round
  wire [23:0] sum_base     = normal_sum[27:4];
  wire        sum_up       = normal_sum[3] & ((|normal_sum[2:0]) | sum_base[0]);
  wire [24:0] sum_rounded  = {1'b0, sum_base} + {24'd0, sum_up};
  wire [11:0] sum_scale    = sum_rounded[24] ? normal_sum_scale_2 : normal_sum_scale_1;
  wire [23:0] sum_mantissa = sum_rounded[24] ? 24'h800000 : sum_rounded[23:0];

  assign subtract_result = {normal_sum_sign, sum_scale, sum_mantissa};

  // ===========================================================================
  // Reciprocal
  // ===========================================================================

  wire [23:0] recip_mantissa;
  wire [11:0] recip_exponent;

  tvu_recip recip (
    .clk             (clk),
    .mantissa        (recip_input[23:0]),
    .exponent        (recip_input[35:24]),
    .result_mantissa (recip_mantissa),
    .result_exponent (recip_exponent)
  );

  assign recip_result = {1'b0, recip_exponent, recip_mantissa};

  // The ok bit of each solve in flight, by age in slots, collects the signs
  // of m00, d2 and d3 as the reciprocal reads them at offsets 0, 18 and 38.
  wire recip_positive = ~recip_input[36] & recip_input[23];
  reg  ok_age [0:2];

  always @(posedge clk) begin
    if (slot_end | regrid) begin
      ok_age[0] <= 1'b1;
      ok_age[1] <= ok_age[0];
      ok_age[2] <= ok_age[1];
    end else begin
      if ((slot_phase == 5'd0) | (slot_phase == 5'd18))
        ok_age[0] <= ok_age[0] & recip_positive;
      if (slot_phase == 5'd14)
        ok_age[1] <= ok_age[1] & recip_positive;
    end
  end

  // ===========================================================================
  // Point conversion
  // ===========================================================================

  // The shift is -(exponent + 12). Zero or less saturates, because the
  // mantissa is at least 2^23.
  wire [12:0] point_shift_full = 13'd8180 - {convert_point[35], convert_point[35:24]};
  wire        point_large      = point_shift_full[12] | (point_shift_full == 13'd0);

  reg        point_sign;
  reg        point_zero;
  reg        point_saturate;
  reg [23:0] point_mantissa;
  reg [4:0]  point_shift;

  always @(posedge clk) begin
    point_sign     <= convert_point[36];
    point_zero     <= ~convert_point[23];
    point_saturate <= point_large;
    point_mantissa <= convert_point[23:0];
    point_shift    <= (|point_shift_full[11:5]) ? 5'd31 : point_shift_full[4:0];
  end

  // shift
  wire [55:0] point_wide = {point_mantissa, 32'd0} >> point_shift;

  reg        shift_sign;
  reg        shift_zero;
  reg        shift_saturate;
  reg [23:0] shift_value;
  reg        shift_guard;
  reg        shift_sticky;

  always @(posedge clk) begin
    shift_sign     <= point_sign;
    shift_zero     <= point_zero;
    shift_saturate <= point_saturate;
    shift_value    <= point_wide[55:32];
    shift_guard    <= point_wide[31];
    shift_sticky   <= |point_wide[30:0];
  end

  // Round and negate share one increment, because -(v + up) is ~v + ~up.
  wire        shift_up      = shift_guard & (shift_sticky | shift_value[0]);
  wire [23:0] shift_total   = (shift_value ^ {24{shift_sign}}) + {23'd0, shift_up ^ shift_sign};
  wire        shift_overflow = shift_value[23] | (&shift_value[22:0] & shift_up);
  reg  [23:0] point_value;

  always @* begin
    if (shift_zero)
      point_value = 24'd0;
    else if (shift_sign)
      point_value = shift_saturate ? 24'h800000 : shift_total;
    else
      point_value = (shift_saturate | shift_overflow) ? 24'h7fffff : shift_total;
  end

  reg [23:0] point_staging_y;
  reg [23:0] point_staging_z;

  always @(posedge clk) begin
    if (slot_phase == 5'd10)
      point_staging_y <= point_value;
    if (slot_phase == 5'd3)
      point_staging_z <= point_value;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  wire point_ready = (slot_phase == 5'd21) & (history_kind[2] != 2'd0);

  always @(posedge clk) begin
    if (rst)
      pt_valid <= 1'b0;
    else
      pt_valid <= point_ready;
    if (point_ready) begin
      pt_kind <= history_kind[2];
      pt_ok   <= ok_age[2];
      pt_x    <= ok_age[2] ? point_value : 24'd0;
      pt_y    <= ok_age[2] ? point_staging_y : 24'd0;
      pt_z    <= ok_age[2] ? point_staging_z : 24'd0;
    end
  end

endmodule
