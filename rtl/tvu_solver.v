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

  integer index;

  // ===========================================================================
  // Sum conversion
  // ===========================================================================

  // Both sums of a pass-two beat share one converter, so sum B waits a cycle.
  // Beats are two cycles apart, which leaves the converter free for it.
  reg        hold_valid;
  reg [3:0]  hold_k;
  reg [39:0] hold_sum;

  always @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= sum_valid & sum_pass2;
    hold_k   <= sum_k;
    hold_sum <= sum_b;
  end

  wire        convert_from_b = hold_valid & ~sum_valid;
  wire [39:0] convert_input  = convert_from_b ? hold_sum : sum_a;

  // magnitude
  reg        magnitude_valid;
  reg        magnitude_to_b;
  reg [3:0]  magnitude_k;
  reg        magnitude_sign;
  reg [39:0] magnitude;

  always @(posedge clk) begin
    if (rst)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= sum_valid | hold_valid;
    magnitude_to_b <= convert_from_b;
    magnitude_k    <= convert_from_b ? hold_k : sum_k;
    magnitude_sign <= convert_input[39];
    magnitude      <= convert_input[39] ? 40'd0 - convert_input : convert_input;
  end

  // normalize
  wire        lead_32 = ~|magnitude[39:8];
  wire [39:0] step_32 = lead_32 ? {magnitude[7:0], 32'd0} : magnitude;
  wire        lead_16 = ~|step_32[39:24];
  wire [39:0] step_16 = lead_16 ? {step_32[23:0], 16'd0} : step_32;
  wire        lead_8  = ~|step_16[39:32];
  wire [39:0] step_8  = lead_8 ? {step_16[31:0], 8'd0} : step_16;
  wire        lead_4  = ~|step_8[39:36];
  wire [39:0] step_4  = lead_4 ? {step_8[35:0], 4'd0} : step_8;
  wire        lead_2  = ~|step_4[39:38];
  wire [39:0] step_2  = lead_2 ? {step_4[37:0], 2'd0} : step_4;
  wire        lead_1  = ~step_2[39];
  wire [39:0] step_1  = lead_1 ? {step_2[38:0], 1'b0} : step_2;

  reg        normal_valid;
  reg        normal_to_b;
  reg [3:0]  normal_k;
  reg        normal_sign;
  reg [5:0]  normal_shift;
  reg [39:0] normal_value;

  always @(posedge clk) begin
    if (rst)
      normal_valid <= 1'b0;
    else
      normal_valid <= magnitude_valid;
    normal_to_b  <= magnitude_to_b;
    normal_k     <= magnitude_k;
    normal_sign  <= magnitude_sign;
    normal_shift <= {lead_32, lead_16, lead_8, lead_4, lead_2, lead_1};
    normal_value <= step_1;
  end

  // round
  wire [23:0] convert_base   = normal_value[39:16];
  wire        convert_up     = normal_value[15] & ((|normal_value[14:0]) | convert_base[0]);
  wire [24:0] convert_sum    = {1'b0, convert_base} + {24'd0, convert_up};
  wire [5:0]  convert_scale  = 6'd16 - normal_shift + {5'd0, convert_sum[24]};
  wire [23:0] convert_mantissa = convert_sum[24] ? 24'h800000 : convert_sum[23:0];
  wire [30:0] convert_float  = {normal_sign, convert_scale, convert_mantissa};
  wire        convert_store  = normal_valid & (normal_k <= 4'd8);

  // Sum floats keep a 6-bit exponent, enough for 40-bit sums.
  reg [30:0] stream_a_float  [0:8];
  reg [30:0] stream_b_float  [0:8];
  reg [30:0] segment_b_float [0:8];

  always @(posedge clk) begin
    if (convert_store & ~normal_to_b)
      stream_a_float[normal_k] <= convert_float;
    if (convert_store & normal_to_b)
      stream_b_float[normal_k] <= convert_float;
  end

  // ===========================================================================
  // Issue control
  // ===========================================================================

  // Pass one issues two cycles after its last sum, segment A 14 cycles and
  // segment B 62 cycles after the last pass-two sum. Issues fall on a grid of
  // 24 cycles. A pass-one issue off that grid restarts the grid and drops the
  // solves in flight, which only happens when a new window moves the track
  // grid. Other issues off the grid are dropped.
  wire       last_sum  = sum_valid & (sum_k == 4'd8);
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
      first_wait <= 1'b0;
      a_wait     <= 1'b0;
      a_count    <= 4'd0;
      b_wait     <= 1'b0;
      b_count    <= 6'd0;
    end else begin
      first_wait <= last_sum & ~sum_pass2;
      if (last_sum & sum_pass2) begin
        a_wait  <= 1'b1;
        a_count <= 4'd12;
        b_wait  <= 1'b1;
        b_count <= 6'd60;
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

  // Segment B sums are copied when segment A issues, before the next track's
  // pass-two sums overwrite them.
  always @(posedge clk) begin
    if (slot_end & ~regrid & (issue_kind == 2'd2)) begin
      for (index = 0; index < 9; index = index + 1)
        segment_b_float[index] <= stream_b_float[index];
    end
  end

  // ===========================================================================
  // Solve inputs
  // ===========================================================================

  // Every input is read within 23 cycles of issue, so the newest solve owns them.
  wire        read_segment_b = (history_kind[0] == 2'd3);
  wire [30:0] sum_float [0:8];

  genvar term;

  generate
    for (term = 0; term < 9; term = term + 1) begin : solve_input
      assign sum_float[term] = read_segment_b ? segment_b_float[term] : stream_a_float[term];
    end
  endgenerate

  // Floats below are {sign, exponent[11:0], mantissa[23:0]}; mantissa zero is zero.
  wire [36:0] in_m00 = {sum_float[0][30], {6{sum_float[0][29]}}, sum_float[0][29:0]};
  wire [36:0] in_m10 = {sum_float[1][30], {6{sum_float[1][29]}}, sum_float[1][29:0]};
  wire [36:0] in_m11 = {sum_float[2][30], {6{sum_float[2][29]}}, sum_float[2][29:0]};
  wire [36:0] in_m20 = {sum_float[3][30], {6{sum_float[3][29]}}, sum_float[3][29:0]};
  wire [36:0] in_m21 = {sum_float[4][30], {6{sum_float[4][29]}}, sum_float[4][29:0]};
  wire [36:0] in_m22 = {sum_float[5][30], {6{sum_float[5][29]}}, sum_float[5][29:0]};
  wire [36:0] in_r0  = {sum_float[6][30], {6{sum_float[6][29]}}, sum_float[6][29:0]};
  wire [36:0] in_r1  = {sum_float[7][30], {6{sum_float[7][29]}}, sum_float[7][29:0]};
  wire [36:0] in_r2  = {sum_float[8][30], {6{sum_float[8][29]}}, sum_float[8][29:0]};

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // One solve issues every 24 cycles and every unit runs the same table at
  // the slot phase, so up to three solves share the units. Offset is the
  // cycle after issue at which an operation reads its operands. Results are
  // in their register from offset + 4 (multiply, subtract), + 6 (reciprocal)
  // and + 3 (point conversion).
  //
  //   offset  phase  unit        operation                  result
  //   0       0      reciprocal  i1  = recip(m00)           recip output
  //   1       1      multiply    q10 = m10 * m10            product3
  //   3       3      multiply    p21 = m20 * m10            product3
  //   5       5      multiply    q20 = m20 * m20            product3
  //   6       6      multiply    u1  = q10 * i1             product1
  //   7       7      multiply    l10 = m10 * i1             product0
  //   8       8      multiply    u2  = p21 * i1             product3
  //   10      10     multiply    u3  = q20 * i1             product3
  //   10      10     subtract    d2  = m11 - u1             difference0
  //   11      11     multiply    l20 = m20 * i1             product4
  //   11      11     copy        i1                         recip copy
  //   12      12     subtract    t21 = m21 - u2             difference1
  //   14      14     multiply    z0  = -r0 * i1             product2
  //   14      14     subtract    e3  = m22 - u3             difference0
  //   14      14     reciprocal  i2  = recip(d2)            recip output
  //   15      15     multiply    u5  = l10 * r0             product5
  //   17      17     multiply    s2  = t21 * t21            product5
  //   18      18     multiply    u6  = l20 * r0             product1
  //   19      19     subtract    y1  = u5 - r1              difference1
  //   20      20     multiply    l21 = t21 * i2             product1
  //   22      22     multiply    u4  = s2 * i2              product3
  //   22      22     subtract    y2a = u6 - r2              difference1
  //   23      23     multiply    z1  = y1 * i2              product5
  //   24      0      multiply    u7  = l21 * y1             product3
  //   26      2      subtract    d3  = e3 - u4              difference0
  //   28      4      subtract    y2  = y2a - u7             difference0
  //   30      6      reciprocal  i3  = recip(d3)            recip output
  //   33      9      multiply    w1  = l21 * y2             product3
  //   34      10     copy        l10                        product1
  //   36      12     multiply    x2  = y2 * i3              product6
  //   37      13     multiply    u8  = w1 * i3              product3
  //   38      14     copy        l20                        product3
  //   40      16     multiply    u9  = l20 * x2             product6
  //   40      16     convert     Z   = point(x2)            z staging
  //   41      17     subtract    x1  = z1 - u8              difference1
  //   41      17     copy        z0                         product3
  //   45      21     multiply    u10 = l10 * x1             product3
  //   45      21     subtract    x0a = z0 - u9              difference1
  //   45      21     convert     Y   = point(x1)            y staging
  //   49      1      subtract    x0  = x0a - u10            difference0
  //   53      5      convert     X   = point(x0)            output register
  //   55      7      output      point, ok and kind         output register
  //
  // The ok bit collects the signs of m00, d2 and d3 as the reciprocal reads
  // them at offsets 0, 14 and 30, and is copied once more at offset 40.

  reg [36:0] product0;
  reg [36:0] product1;
  reg [36:0] product2;
  reg [36:0] product3;
  reg [36:0] product4;
  reg [36:0] product5;
  reg [36:0] product6;
  reg [36:0] difference0;
  reg [36:0] difference1;
  reg [35:0] recip_copy;

  wire [23:0] recip_mantissa;
  wire [11:0] recip_exponent;
  wire [36:0] recip_output = {1'b0, recip_exponent, recip_mantissa};

  // multiply table
  reg [3:0] multiply_pick_a;
  reg [2:0] multiply_pick_b;
  reg [2:0] multiply_target;
  reg       multiply_negate;

  always @* begin
    multiply_pick_a = 4'd0;
    multiply_pick_b = 3'd0;
    multiply_target = 3'd7;
    multiply_negate = 1'b0;
    case (slot_phase)
      5'd1:  begin multiply_pick_a = 4'd0; multiply_pick_b = 3'd0; multiply_target = 3'd3; end
      5'd3:  begin multiply_pick_a = 4'd1; multiply_pick_b = 3'd0; multiply_target = 3'd3; end
      5'd5:  begin multiply_pick_a = 4'd1; multiply_pick_b = 3'd1; multiply_target = 3'd3; end
      5'd6:  begin multiply_pick_a = 4'd5; multiply_pick_b = 3'd2; multiply_target = 3'd1; end
      5'd7:  begin multiply_pick_a = 4'd0; multiply_pick_b = 3'd2; multiply_target = 3'd0; end
      5'd8:  begin multiply_pick_a = 4'd5; multiply_pick_b = 3'd2; multiply_target = 3'd3; end
      5'd10: begin multiply_pick_a = 4'd5; multiply_pick_b = 3'd2; multiply_target = 3'd3; end
      5'd11: begin multiply_pick_a = 4'd1; multiply_pick_b = 3'd2; multiply_target = 3'd4; end
      5'd14: begin multiply_pick_a = 4'd2; multiply_pick_b = 3'd3; multiply_target = 3'd2; multiply_negate = 1'b1; end
      5'd15: begin multiply_pick_a = 4'd3; multiply_pick_b = 3'd3; multiply_target = 3'd5; end
      5'd17: begin multiply_pick_a = 4'd9; multiply_pick_b = 3'd5; multiply_target = 3'd5; end
      5'd18: begin multiply_pick_a = 4'd6; multiply_pick_b = 3'd3; multiply_target = 3'd1; end
      5'd20: begin multiply_pick_a = 4'd9; multiply_pick_b = 3'd2; multiply_target = 3'd1; end
      5'd22: begin multiply_pick_a = 4'd7; multiply_pick_b = 3'd2; multiply_target = 3'd3; end
      5'd23: begin multiply_pick_a = 4'd9; multiply_pick_b = 3'd2; multiply_target = 3'd5; end
      5'd0:  begin multiply_pick_a = 4'd4; multiply_pick_b = 3'd5; multiply_target = 3'd3; end
      5'd9:  begin multiply_pick_a = 4'd4; multiply_pick_b = 3'd4; multiply_target = 3'd3; end
      5'd12: begin multiply_pick_a = 4'd8; multiply_pick_b = 3'd2; multiply_target = 3'd6; end
      5'd13: begin multiply_pick_a = 4'd5; multiply_pick_b = 3'd2; multiply_target = 3'd3; end
      5'd16: begin multiply_pick_a = 4'd5; multiply_pick_b = 3'd6; multiply_target = 3'd6; end
      5'd21: begin multiply_pick_a = 4'd4; multiply_pick_b = 3'd5; multiply_target = 3'd3; end
      default: begin end
    endcase
  end

  // multiply operands
  reg [36:0] multiply_a;
  reg [36:0] multiply_b;

  always @* begin
    case (multiply_pick_a)
      4'd0:    multiply_a = in_m10;
      4'd1:    multiply_a = in_m20;
      4'd2:    multiply_a = {1'b0, recip_copy};
      4'd3:    multiply_a = product0;
      4'd4:    multiply_a = product1;
      4'd5:    multiply_a = product3;
      4'd6:    multiply_a = product4;
      4'd7:    multiply_a = product5;
      4'd8:    multiply_a = difference0;
      default: multiply_a = difference1;
    endcase
    case (multiply_pick_b)
      3'd0:    multiply_b = in_m10;
      3'd1:    multiply_b = in_m20;
      3'd2:    multiply_b = recip_output;
      3'd3:    multiply_b = in_r0;
      3'd4:    multiply_b = difference0;
      3'd5:    multiply_b = difference1;
      default: multiply_b = product6;
    endcase
  end

  // subtract table
  reg [2:0] subtract_pick_a;
  reg [2:0] subtract_pick_b;
  reg [1:0] subtract_target;

  always @* begin
    subtract_pick_a = 3'd0;
    subtract_pick_b = 3'd0;
    subtract_target = 2'd3;
    case (slot_phase)
      5'd10: begin subtract_pick_a = 3'd0; subtract_pick_b = 3'd0; subtract_target = 2'd0; end
      5'd12: begin subtract_pick_a = 3'd1; subtract_pick_b = 3'd1; subtract_target = 2'd1; end
      5'd14: begin subtract_pick_a = 3'd2; subtract_pick_b = 3'd1; subtract_target = 2'd0; end
      5'd19: begin subtract_pick_a = 3'd3; subtract_pick_b = 3'd2; subtract_target = 2'd1; end
      5'd22: begin subtract_pick_a = 3'd4; subtract_pick_b = 3'd3; subtract_target = 2'd1; end
      5'd2:  begin subtract_pick_a = 3'd5; subtract_pick_b = 3'd1; subtract_target = 2'd0; end
      5'd4:  begin subtract_pick_a = 3'd6; subtract_pick_b = 3'd1; subtract_target = 2'd0; end
      5'd17: begin subtract_pick_a = 3'd3; subtract_pick_b = 3'd1; subtract_target = 2'd1; end
      5'd21: begin subtract_pick_a = 3'd7; subtract_pick_b = 3'd4; subtract_target = 2'd1; end
      5'd1:  begin subtract_pick_a = 3'd6; subtract_pick_b = 3'd1; subtract_target = 2'd0; end
      default: begin end
    endcase
  end

  // subtract operands
  reg [36:0] subtract_a;
  reg [36:0] subtract_b;

  always @* begin
    case (subtract_pick_a)
      3'd0:    subtract_a = in_m11;
      3'd1:    subtract_a = in_m21;
      3'd2:    subtract_a = in_m22;
      3'd3:    subtract_a = product5;
      3'd4:    subtract_a = product1;
      3'd5:    subtract_a = difference0;
      3'd6:    subtract_a = difference1;
      default: subtract_a = product3;
    endcase
    case (subtract_pick_b)
      3'd0:    subtract_b = product1;
      3'd1:    subtract_b = product3;
      3'd2:    subtract_b = in_r1;
      3'd3:    subtract_b = in_r2;
      default: subtract_b = product6;
    endcase
  end

  // reciprocal operand
  wire [36:0] recip_input = (slot_phase == 5'd0) ? in_m00 : difference0;
  wire        recip_start = (slot_phase == 5'd0) | (slot_phase == 5'd6) | (slot_phase == 5'd14);

  // point conversion table
  reg [36:0] convert_point;
  reg [1:0]  convert_target;

  always @* begin
    case (slot_phase)
      5'd16:   begin convert_point = product6;    convert_target = 2'd2; end
      5'd21:   begin convert_point = difference1; convert_target = 2'd1; end
      default: begin convert_point = difference0; convert_target = 2'd0; end
    endcase
  end

  // ===========================================================================
  // Multiplier
  // ===========================================================================

  reg        multiply_sign;
  reg [11:0] multiply_exponent_a;
  reg [11:0] multiply_exponent_b;
  reg [23:0] multiply_mantissa_a;
  reg [23:0] multiply_mantissa_b;
  reg [2:0]  multiply_target_0;

  always @(posedge clk) begin
    multiply_sign       <= multiply_a[36] ^ multiply_b[36] ^ multiply_negate;
    multiply_exponent_a <= multiply_a[35:24];
    multiply_exponent_b <= multiply_b[35:24];
    multiply_mantissa_a <= multiply_a[23:0];
    multiply_mantissa_b <= multiply_b[23:0];
    multiply_target_0   <= multiply_target;
  end

  // partial products
  reg [31:0] partial_low;
  reg [31:0] partial_middle;
  reg [31:0] partial_high;
  reg        partial_sign;
  reg [11:0] partial_exponent;
  reg [2:0]  multiply_target_1;

  always @(posedge clk) begin
    partial_low       <= multiply_mantissa_a * multiply_mantissa_b[7:0];
    partial_middle    <= multiply_mantissa_a * multiply_mantissa_b[15:8];
    partial_high      <= multiply_mantissa_a * multiply_mantissa_b[23:16];
    partial_sign      <= multiply_sign;
    partial_exponent  <= multiply_exponent_a + multiply_exponent_b;
    multiply_target_1 <= multiply_target_0;
  end

  // product
  reg [47:0] product;
  reg        product_sign;
  reg [11:0] product_exponent;
  reg [2:0]  multiply_target_2;

  always @(posedge clk) begin
    product           <= {16'd0, partial_low} + {8'd0, partial_middle, 8'd0} + {partial_high, 16'd0};
    product_sign      <= partial_sign;
    product_exponent  <= partial_exponent;
    multiply_target_2 <= multiply_target_1;
  end

  // round
  wire        product_top     = product[47];
  wire [23:0] product_base    = product_top ? product[47:24] : product[46:23];
  wire        product_guard   = product_top ? product[23] : product[22];
  wire        product_sticky  = product_top ? (|product[22:0]) : (|product[21:0]);
  wire        product_up      = product_guard & (product_sticky | product_base[0]);
  wire [24:0] product_sum     = {1'b0, product_base} + {24'd0, product_up};
  wire [11:0] product_scale   = product_exponent + (product_top ? 12'd24 : 12'd23) + {11'd0, product_sum[24]};
  wire [23:0] product_rounded = product_sum[24] ? 24'h800000 : product_sum[23:0];
  wire [36:0] multiply_result = {product_sign, product_scale, product_rounded};

  // ===========================================================================
  // Subtractor
  // ===========================================================================

  reg        subtract_sign_a;
  reg        subtract_sign_b;
  reg [11:0] subtract_exponent_a;
  reg [11:0] subtract_exponent_b;
  reg [23:0] subtract_mantissa_a;
  reg [23:0] subtract_mantissa_b;
  reg [1:0]  subtract_target_0;

  always @(posedge clk) begin
    subtract_sign_a     <= subtract_a[36];
    subtract_sign_b     <= ~subtract_b[36];
    subtract_exponent_a <= subtract_a[35:24];
    subtract_exponent_b <= subtract_b[35:24];
    subtract_mantissa_a <= subtract_a[23:0];
    subtract_mantissa_b <= subtract_b[23:0];
    subtract_target_0   <= subtract_target;
  end

  // align
  wire [12:0] gap_ab = {subtract_exponent_a[11], subtract_exponent_a} - {subtract_exponent_b[11], subtract_exponent_b};
  wire [12:0] gap_ba = {subtract_exponent_b[11], subtract_exponent_b} - {subtract_exponent_a[11], subtract_exponent_a};
  wire        swap   = ~subtract_mantissa_a[23] | (subtract_mantissa_b[23] & gap_ab[12]);
  wire [12:0] gap    = gap_ab[12] ? gap_ba : gap_ab;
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
  reg [1:0]  subtract_target_1;

  always @(posedge clk) begin
    align_sign        <= big_sign;
    align_subtract    <= big_sign ^ small_sign;
    align_exponent    <= big_exponent;
    align_big         <= big_mantissa;
    align_small       <= {small_shifted[57:32], small_shifted[31] | (|small_shifted[30:0])};
    subtract_target_1 <= subtract_target_0;
  end

  // add
  wire [27:0] add_big      = {1'b0, align_big, 3'd0};
  wire [27:0] add_small    = {1'b0, align_small};
  wire [27:0] add_total    = add_big + add_small;
  wire [27:0] add_forward  = add_big - add_small;
  wire [27:0] add_backward = add_small - add_big;
  wire        add_negative = align_subtract & add_forward[27];
  wire [27:0] add_result   = align_subtract ? (add_forward[27] ? add_backward : add_forward) : add_total;

  // leading zero count over 32 bits, as a tree of pairs
  wire [31:0] count_input = {add_result, 4'd0};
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

  reg        sum_sign;
  reg [11:0] sum_exponent;
  reg [27:0] sum_value;
  reg [4:0]  sum_leading;
  reg [1:0]  subtract_target_2;

  always @(posedge clk) begin
    sum_sign          <= align_sign ^ add_negative;
    sum_exponent      <= align_exponent;
    sum_value         <= add_result;
    sum_leading       <= add_leading;
    subtract_target_2 <= subtract_target_1;
  end

  // normalize and round
  wire [27:0] sum_normal   = sum_value << sum_leading;
  wire [23:0] sum_base     = sum_normal[27:4];
  wire        sum_up       = sum_normal[3] & ((|sum_normal[2:0]) | sum_base[0]);
  wire [24:0] sum_rounded  = {1'b0, sum_base} + {24'd0, sum_up};
  wire [11:0] sum_scale    = sum_exponent + 12'd1 - {7'd0, sum_leading} + {11'd0, sum_rounded[24]};
  wire [23:0] sum_mantissa = sum_rounded[24] ? 24'h800000 : sum_rounded[23:0];
  wire [36:0] subtract_result = {sum_sign, sum_scale, sum_mantissa};

  // ===========================================================================
  // Reciprocal
  // ===========================================================================

  tvu_recip recip (
    .clk             (clk),
    .rst             (rst),
    .start           (recip_start),
    .mantissa        (recip_input[23:0]),
    .exponent        (recip_input[35:24]),
    .result_mantissa (recip_mantissa),
    .result_exponent (recip_exponent)
  );

  // ===========================================================================
  // Result registers
  // ===========================================================================

  always @(posedge clk) begin
    if (multiply_target_2 == 3'd0)
      product0 <= multiply_result;
    if (multiply_target_2 == 3'd1)
      product1 <= multiply_result;
    else if (slot_phase == 5'd10)
      product1 <= product0;
    if (multiply_target_2 == 3'd2)
      product2 <= multiply_result;
    if (multiply_target_2 == 3'd3)
      product3 <= multiply_result;
    else if (slot_phase == 5'd14)
      product3 <= product4;
    else if (slot_phase == 5'd17)
      product3 <= product2;
    if (multiply_target_2 == 3'd4)
      product4 <= multiply_result;
    if (multiply_target_2 == 3'd5)
      product5 <= multiply_result;
    if (multiply_target_2 == 3'd6)
      product6 <= multiply_result;
    if (subtract_target_2 == 2'd0)
      difference0 <= subtract_result;
    if (subtract_target_2 == 2'd1)
      difference1 <= subtract_result;
    if (slot_phase == 5'd11)
      recip_copy <= recip_output[35:0];
  end

  // ok bit
  wire recip_positive = ~recip_input[36] & recip_input[23];
  reg  ok_first;
  reg  ok_second;
  reg  ok_third;
  reg  ok_final;

  always @(posedge clk) begin
    if (slot_phase == 5'd0)
      ok_first <= recip_positive;
    if (slot_phase == 5'd14)
      ok_second <= ok_first & recip_positive;
    if (slot_phase == 5'd6)
      ok_third <= ok_second & recip_positive;
    if (slot_phase == 5'd16)
      ok_final <= ok_third;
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
  reg [1:0]  point_target_0;

  always @(posedge clk) begin
    point_sign     <= convert_point[36];
    point_zero     <= ~convert_point[23];
    point_saturate <= point_large;
    point_mantissa <= convert_point[23:0];
    point_shift    <= (|point_shift_full[11:5]) ? 5'd31 : point_shift_full[4:0];
    point_target_0 <= convert_target;
  end

  // shift
  wire [55:0] point_wide = {point_mantissa, 32'd0} >> point_shift;

  reg        shift_sign;
  reg        shift_zero;
  reg        shift_saturate;
  reg [23:0] shift_value;
  reg        shift_guard;
  reg        shift_sticky;
  reg [1:0]  point_target_1;

  always @(posedge clk) begin
    shift_sign     <= point_sign;
    shift_zero     <= point_zero;
    shift_saturate <= point_saturate;
    shift_value    <= point_wide[55:32];
    shift_guard    <= point_wide[31];
    shift_sticky   <= |point_wide[30:0];
    point_target_1 <= point_target_0;
  end

  // round and clamp
  wire        shift_up    = shift_guard & (shift_sticky | shift_value[0]);
  wire [23:0] shift_total = shift_value + {23'd0, shift_up};
  reg  [23:0] point_value;

  always @* begin
    if (shift_zero)
      point_value = 24'd0;
    else if (shift_sign)
      point_value = shift_saturate ? 24'h800000 : 24'd0 - shift_total;
    else
      point_value = (shift_saturate | shift_total[23]) ? 24'h7fffff : shift_total;
  end

  reg [23:0] point_staging_y;
  reg [23:0] point_staging_z;

  always @(posedge clk) begin
    if (point_target_1 == 2'd1)
      point_staging_y <= point_value;
    if (point_target_1 == 2'd2)
      point_staging_z <= point_value;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  wire point_ready = (slot_phase == 5'd7) & (history_kind[2] != 2'd0);

  always @(posedge clk) begin
    if (rst)
      pt_valid <= 1'b0;
    else
      pt_valid <= point_ready;
    if (point_ready) begin
      pt_kind <= history_kind[2];
      pt_ok   <= ok_final;
      pt_x    <= ok_final ? point_value : 24'd0;
      pt_y    <= ok_final ? point_staging_y : 24'd0;
      pt_z    <= ok_final ? point_staging_z : 24'd0;
    end
  end

endmodule
