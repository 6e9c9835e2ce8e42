// ===========================================================================
// tvu_lane.v : one lane, bank select, rows, terms and gate
// ===========================================================================

module tvu_lane #(
  parameter INDEX = 0,
  parameter LANES = 8
) (
  input             clk,
  input             rst,
  input             scan_en,

  input             win_start,
  input      [3:0]  m,
  input             trk_start,
  input      [7:0]  trk_id,
  input      [15:0] cfg_thresh,
  input      [15:0] cfg_min_depth,

  output reg        bank_ce,
  output reg        bank_we,
  output reg [7:0]  bank_addr,
  output reg [33:0] bank_wdata,
  output reg [3:0]  pose_idx_a,
  output reg [3:0]  pose_idx_b,
  input      [33:0] lo_rdata,
  input      [33:0] hi_rdata,
  input      [17:0] lo_pose_a,
  input      [17:0] hi_pose_a,
  input      [17:0] lo_pose_b,
  input      [17:0] hi_pose_b,

  output            present,
  output            stored_flag,

  output     [36:0] term,
  output reg        term_valid,
  output reg [3:0]  term_k,
  output reg        term_pass2,
  output reg        term_mask_a,
  output reg        term_mask_b,

  input             pt_valid,
  input      [1:0]  pt_kind,
  input      [23:0] pt_x,
  input      [23:0] pt_y,
  input      [23:0] pt_z,
  input             pt_ok,

  output reg        flag1,
  input             seg_valid,
  input             seg_a,
  input             seg_b,
  output reg        flag2,
  input             fin_valid,
  input             fin_keep,
  input             fin_member
);

  // Phases name the residue of a cycle within the 72-cycle grid. Five tracks
  // are in flight, held in buckets 0 to 4 by age in grid periods.

  // -------------------------------------------------------------------------
  // Window and phase
  // -------------------------------------------------------------------------
  reg       running;
  reg [6:0] phase;
  reg       use_high;
  reg       slot_zero;

  always @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      phase     <= 7'd0;
      use_high  <= 1'b0;
      slot_zero <= 1'b0;
    end else if (win_start) begin
      running   <= 1'b1;
      phase     <= 7'd70;
      use_high  <= (m <= INDEX);
      slot_zero <= (m == INDEX) | (m == INDEX + LANES);
    end else if (phase == 7'd71) begin
      phase <= 7'd0;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  wire grid_edge = running & ~win_start & (phase == 7'd71);

  wire [33:0] rdata  = use_high ? hi_rdata : lo_rdata;
  wire [17:0] pose_a = use_high ? hi_pose_a : lo_pose_a;

  // -------------------------------------------------------------------------
  // Track buckets
  // -------------------------------------------------------------------------
  reg [4:0] live;
  reg [4:0] grid;
  reg [4:0] word_present;
  reg [4:0] word_flag;
  reg [4:0] in_seg_a;
  reg [4:0] in_seg_b;
  reg [7:0] id [0:4];

  integer bucket;

  always @(posedge clk) begin
    if (rst | win_start) begin
      live         <= 5'd0;
      grid         <= 5'd0;
      word_present <= 5'd0;
      word_flag    <= 5'd0;
      in_seg_a     <= 5'd0;
      in_seg_b     <= 5'd0;
    end else if (grid_edge) begin
      live         <= {live[3:0], trk_start};
      grid         <= {grid[3:0], 1'b1};
      word_present <= {word_present[3:0], 1'b0};
      word_flag    <= {word_flag[3:0], 1'b0};
      in_seg_a     <= {in_seg_a[3:0], 1'b0};
      in_seg_b     <= {in_seg_b[3:0], 1'b0};
    end else begin
      if (phase == 7'd1) begin
        word_present[0] <= live[0] & rdata[1];
        word_flag[0]    <= live[0] & rdata[0];
      end
      if (phase == 7'd45 && seg_valid) begin
        in_seg_a[1] <= live[1] & seg_a;
        in_seg_b[1] <= live[1] & seg_b;
      end
    end
  end


  assign present     = word_present[0];
  assign stored_flag = word_flag[0];

  // -------------------------------------------------------------------------
  // Bank port
  // -------------------------------------------------------------------------
  // The word is read again at cycle 297 for the write-back, so only its ID
  // is held for the fifth track in flight.
  always @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      if (grid_edge & trk_start) begin
        bank_ce <= 1'b1;
      end
      if (running & live[4] & (phase == 7'd8)) begin
        bank_ce <= 1'b1;
      end
      if (running & live[4] & (phase == 7'd10)) begin
        bank_ce <= 1'b1;
        bank_we <= 1'b1;
      end
    end
  end

  wire fin_flag = (fin_valid & fin_keep & rdata[1]) ? ~fin_member : rdata[0];

  always @(posedge clk) begin
    if (grid_edge) begin
      bank_addr <= trk_id;
    end else if (phase == 7'd8) begin
      bank_addr <= id[4];
    end
    bank_wdata <= slot_zero ? 34'd0 : {rdata[33:1], fin_flag};
  end

  // -------------------------------------------------------------------------
  // Pose indices
  // -------------------------------------------------------------------------
  // The addend entry is registered once more in the lane, so its index leads
  // the operand index by one cycle.
  reg [17:0] pose_b;

  always @(posedge clk) begin
    pose_b <= use_high ? hi_pose_b : lo_pose_b;
  end

  always @(posedge clk) begin
    case (phase)
      7'd71, 7'd0:  pose_idx_a <= 4'd8;
      7'd1,  7'd2:  pose_idx_a <= 4'd9;
      7'd3,  7'd4:  pose_idx_a <= 4'd10;
      7'd5,  7'd6:  pose_idx_a <= 4'd11;
      7'd25, 7'd61: pose_idx_a <= 4'd8;
      7'd26, 7'd62: pose_idx_a <= 4'd9;
      7'd27, 7'd63: pose_idx_a <= 4'd10;
      default:      pose_idx_a <= pose_idx_a;
    endcase
    case (phase)
      7'd1:         pose_idx_b <= 4'd0;
      7'd2:         pose_idx_b <= 4'd4;
      7'd3:         pose_idx_b <= 4'd1;
      7'd4:         pose_idx_b <= 4'd5;
      7'd5:         pose_idx_b <= 4'd2;
      7'd6:         pose_idx_b <= 4'd6;
      7'd7:         pose_idx_b <= 4'd3;
      7'd8:         pose_idx_b <= 4'd7;
      7'd26, 7'd62: pose_idx_b <= 4'd11;
      default:      pose_idx_b <= pose_idx_b;
    endcase
  end

  // -------------------------------------------------------------------------
  // Observation word
  // -------------------------------------------------------------------------
  wire [15:0] read_u = live[0] ? rdata[33:18] : 16'd0;
  wire [15:0] read_v = live[0] ? rdata[17:2]  : 16'd0;

  reg  [15:0] word_u;
  reg  [15:0] word_v;
  wire        word_clk;

  tvu_clock_gate word_gate (
    .clk         (clk),
    .enable      (phase == 7'd1),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word_u <= read_u;
    word_v <= read_v;
  end

  // -------------------------------------------------------------------------
  // Row store
  // -------------------------------------------------------------------------
  // Entry e of a slot holds a_e for e < 4 and b_(e-4) above. Slot 0 takes the
  // rows of the newest track and the slots shift by one at every grid point,
  // so the gates and the second pass read fixed slots.
  wire [17:0]  row_value;
  wire [143:0] slot0;
  reg  [143:0] slot1;
  reg  [143:0] slot2;
  reg  [143:0] slot3;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      // issue 2 + 2j writes a_j at phase 5 + 2j, issue 3 + 2j writes b_j
      localparam [6:0] LOAD_PHASE = (e < 4) ? 7'd5 + 2 * e : 7'd6 + 2 * (e - 4);

      wire       gated_clk;
      reg [17:0] value;

      tvu_clock_gate gate (
        .clk         (clk),
        .enable      (phase == LOAD_PHASE),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= row_value;
      end

      assign slot0[18*e +: 18] = value;
    end
  endgenerate

  wire shift_clk;

  tvu_clock_gate slot_gate (
    .clk         (clk),
    .enable      (grid_edge),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk) begin
    slot1 <= slot0;
    slot2 <= slot1;
    slot3 <= slot2;
    id[0] <= trk_id;
    for (bucket = 1; bucket < 5; bucket = bucket + 1) begin
      id[bucket] <= id[bucket-1];
    end
  end

  // -------------------------------------------------------------------------
  // Gate point
  // -------------------------------------------------------------------------
  // Points are taken only in their own cycle of a grid point of this window,
  // so a late point of the previous window cannot reach a gate.
  wire point_take = pt_valid & (
                      ((pt_kind == 2'd1) & (phase == 7'd20) & grid[1]) |
                      ((pt_kind == 2'd2) & (phase == 7'd68) & grid[2]) |
                      ((pt_kind == 2'd3) & (phase == 7'd44) & grid[3]));

  wire        point_clk;
  reg  [23:0] point_x;
  reg  [23:0] point_y;
  reg  [23:0] point_z;
  reg         point_ok;

  tvu_clock_gate point_gate (
    .clk         (clk),
    .enable      (point_take),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always @(posedge point_clk) begin
    point_x  <= pt_x;
    point_y  <= pt_y;
    point_z  <= pt_z;
    point_ok <= pt_ok;
  end

  // scale exponent k
  reg [1:0] scale_kind;
  reg [1:0] round_kind;
  reg [2:0] scale;

  wire [23:0] magnitude_x = point_x[23] ? -point_x : point_x;
  wire [23:0] magnitude_y = point_y[23] ? -point_y : point_y;
  wire [23:0] magnitude_z = point_z[23] ? -point_z : point_z;
  wire [23:0] magnitude   = magnitude_x | magnitude_y | magnitude_z;

  reg [2:0] scale_next;

  always @(*) begin
    if (magnitude[23:17] == 7'd0) begin
      scale_next = 3'd0;
    end else if (magnitude[23:18] == 6'd0) begin
      scale_next = 3'd1;
    end else if (magnitude[23:19] == 5'd0) begin
      scale_next = 3'd2;
    end else if (magnitude[23:20] == 4'd0) begin
      scale_next = 3'd3;
    end else if (magnitude[23:21] == 3'd0) begin
      scale_next = 3'd4;
    end else if (magnitude[23:22] == 2'd0) begin
      scale_next = 3'd5;
    end else begin
      scale_next = 3'd6;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      scale_kind <= 2'd0;
      round_kind <= 2'd0;
    end else begin
      scale_kind <= point_take ? pt_kind : 2'd0;
      round_kind <= scale_kind;
    end
    scale <= scale_next;
  end

  // Xs = sat(rne(X, k), 18). The quotient always fits 18 bits for the chosen
  // k, so the only saturation is a round-up from 2^17 - 1, which is skipped.
  function automatic [17:0] scale_round;
    input [23:0] value;
    input [2:0]  shift;
    reg   [24:0] extended;
    reg   [24:0] shifted;
    reg          sticky;
    reg          round_up;
    begin
      extended    = {value, 1'b0};
      shifted     = $signed(extended) >>> shift;
      sticky      = |(extended & ~({25{1'b1}} << shift) & ~25'd1);
      round_up    = shifted[0] & (sticky | shifted[1]) & (shifted[18:1] != 18'h1FFFF);
      scale_round = shifted[18:1] + {17'd0, round_up};
    end
  endfunction

  wire [57:0] point_scaled = {point_ok, scale,
                              scale_round(point_z, scale),
                              scale_round(point_y, scale),
                              scale_round(point_x, scale)};

  // point A waits for point B, the gate reads gate_point
  reg  [57:0] point_a;
  reg  [57:0] gate_point;
  wire        point_a_clk;
  wire        gate_point_clk;

  tvu_clock_gate point_a_gate (
    .clk         (clk),
    .enable      (round_kind == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (point_a_clk)
  );

  tvu_clock_gate gate_point_gate (
    .clk         (clk),
    .enable      ((round_kind == 2'd1) | (round_kind == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (gate_point_clk)
  );

  always @(posedge point_a_clk) begin
    point_a <= point_scaled;
  end

  always @(posedge gate_point_clk) begin
    if (round_kind == 2'd3 && in_seg_a[3]) begin
      gate_point <= point_a;
    end else begin
      gate_point <= point_scaled;
    end
  end

  wire [17:0] gate_x     = gate_point[17:0];
  wire [17:0] gate_y     = gate_point[35:18];
  wire [17:0] gate_z     = gate_point[53:36];
  wire [2:0]  gate_scale = gate_point[56:54];
  wire        gate_ok    = gate_point[57];

  // -------------------------------------------------------------------------
  // Gate sequence
  // -------------------------------------------------------------------------
  // Step 0 loads the first operands (cycle 99 or 279), step 13 loads the flag.
  reg       gate_on;
  reg       gate_two;
  reg [3:0] gate_step;

  always @(posedge clk) begin
    if (rst | win_start) begin
      gate_on   <= 1'b0;
      gate_two  <= 1'b0;
      gate_step <= 4'd0;
    end else if (running & ((phase == 7'd26) | (phase == 7'd62))) begin
      gate_on   <= 1'b1;
      gate_two  <= (phase == 7'd62);
      gate_step <= 4'd0;
    end else if (gate_on) begin
      gate_on   <= (gate_step != 4'd13);
      gate_step <= gate_step + 4'd1;
    end
  end

  wire gate_load = gate_on & (gate_step <= 4'd9);

  // -------------------------------------------------------------------------
  // Operand select
  // -------------------------------------------------------------------------
  localparam SOURCE_RING   = 3'd0;
  localparam SOURCE_READ_U = 3'd1;
  localparam SOURCE_U      = 3'd2;
  localparam SOURCE_V      = 3'd3;
  localparam SOURCE_POSE   = 3'd4;
  localparam SOURCE_THRESH = 3'd5;
  localparam SOURCE_POINT  = 3'd6;
  localparam SOURCE_DEPTH  = 3'd7;

  // term k uses rows i and l
  function automatic [1:0] pair_i;
    input [3:0] k;
    case (k)
      4'd0, 4'd6:        pair_i = 2'd0;
      4'd1, 4'd2, 4'd7:  pair_i = 2'd1;
      default:           pair_i = 2'd2;
    endcase
  endfunction

  function automatic [1:0] pair_l;
    input [3:0] k;
    case (k)
      4'd0, 4'd1, 4'd3:  pair_l = 2'd0;
      4'd2, 4'd4:        pair_l = 2'd1;
      4'd5:              pair_l = 2'd2;
      default:           pair_l = 2'd3;
    endcase
  endfunction

  reg [2:0] x_source;
  reg [2:0] y_source;
  reg [1:0] x_slot;
  reg [1:0] y_slot;
  reg [2:0] x_entry;
  reg [2:0] y_entry;
  reg [1:0] y_point;
  reg [4:0] term_step;
  reg [3:0] term_index;

  always @(*) begin
    x_source   = SOURCE_RING;
    y_source   = SOURCE_RING;
    x_slot     = 2'd0;
    y_slot     = 2'd0;
    x_entry    = 3'd0;
    y_entry    = 3'd0;
    y_point    = 2'd0;
    term_step  = 5'd0;
    term_index = 4'd0;

    if (gate_load) begin
      x_slot = gate_two ? 2'd2 : 2'd1;
      case (gate_step)
        4'd0, 4'd1, 4'd2: begin
          x_source = SOURCE_POSE;
          y_source = SOURCE_POINT;
          y_point  = gate_step[1:0];
        end
        4'd3, 4'd4, 4'd5: begin
          x_entry  = gate_step[2:0] - 3'd3;
          y_source = SOURCE_POINT;
          y_point  = gate_step[1:0] + 2'd1;
        end
        4'd6, 4'd7, 4'd8: begin
          x_entry  = gate_step[2:0] - 3'd2;
          y_source = SOURCE_POINT;
          y_point  = gate_step[1:0] + 2'd2;
        end
        default: begin
          x_source = SOURCE_THRESH;
          y_source = SOURCE_DEPTH;
        end
      endcase
    end else if (phase >= 7'd1 && phase <= 7'd8) begin
      x_source = (phase == 7'd1) ? SOURCE_READ_U : phase[0] ? SOURCE_U : SOURCE_V;
      y_source = SOURCE_POSE;
    end else if ((phase >= 7'd9 && phase <= 7'd26) || (phase >= 7'd45 && phase <= 7'd62)) begin
      term_step  = (phase <= 7'd26) ? phase[4:0] - 5'd9 : phase[4:0] - 5'd13;
      term_index = term_step[4:1];
      x_slot     = (phase <= 7'd26) ? 2'd0 : 2'd1;
      y_slot     = x_slot;
      x_entry    = {term_step[0], pair_i(term_index)};
      y_entry    = {term_step[0], pair_l(term_index)};
    end
  end

  // ring read, slot code 2 is slot 3
  function automatic [17:0] ring;
    input [1:0]   slot;
    input [2:0]   index;
    input [143:0] newest;
    input [143:0] second;
    input [143:0] fourth;
    reg   [143:0] chosen;
    begin
      chosen = (slot == 2'd0) ? newest : (slot == 2'd1) ? second : fourth;
      ring   = chosen[18*index +: 18];
    end
  endfunction

  wire [17:0] x_ring = ring(x_slot, x_entry, slot0, slot1, slot3);
  wire [17:0] y_ring = y_slot[0] ? slot1[18*y_entry +: 18] : slot0[18*y_entry +: 18];

  reg  [16:0] depth_round;
  reg  [17:0] x_next;
  reg  [17:0] y_next;

  always @(*) begin
    case (x_source)
      SOURCE_READ_U: x_next = {{2{read_u[15]}}, read_u};
      SOURCE_U:      x_next = {{2{word_u[15]}}, word_u};
      SOURCE_V:      x_next = {{2{word_v[15]}}, word_v};
      SOURCE_POSE:   x_next = pose_a;
      SOURCE_THRESH: x_next = {2'b00, cfg_thresh};
      default:       x_next = x_ring;
    endcase
    case (y_source)
      SOURCE_POSE:   y_next = pose_a;
      SOURCE_POINT:  y_next = (y_point == 2'd0) ? gate_x : (y_point == 2'd1) ? gate_y : gate_z;
      SOURCE_DEPTH:  y_next = {1'b0, depth_round};
      default:       y_next = y_ring;
    endcase
  end

  reg  [17:0] operand_x;
  reg  [17:0] operand_y;
  wire [35:0] product;

  always @(posedge clk) begin
    operand_x <= x_next;
    operand_y <= y_next;
  end

  tvu_mul18 multiplier (
    .clk (clk),
    .a   (operand_x),
    .b   (operand_y),
    .p   (product)
  );

  // -------------------------------------------------------------------------
  // Rows
  // -------------------------------------------------------------------------
  // a_j = sat(rne(u * P[2][j] - (P[0][j] << 14), 16), 18), b_j likewise
  reg  [34:0] row_difference;

  always @(posedge clk) begin
    row_difference <= product[34:0] - {{3{pose_b[17]}}, pose_b, 14'd0};
  end

  wire [18:0] row_quotient = row_difference[34:16];
  wire        row_up       = row_difference[15] & ((|row_difference[14:0]) | row_quotient[0]);
  wire [19:0] row_rounded  = {row_quotient[18], row_quotient} + {19'd0, row_up};

  assign row_value = (!row_rounded[19] && row_rounded[18:17] != 2'b00) ? 18'h1FFFF :
                     ( row_rounded[19] && row_rounded[18:17] != 2'b11) ? 18'h20000 :
                     row_rounded[17:0];

  // -------------------------------------------------------------------------
  // Accumulator
  // -------------------------------------------------------------------------
  // Terms are two products, the gate sums three products onto a shifted
  // addend. The accumulator drives the term port directly.
  wire [4:0]  gate_shift = 5'd12 - {2'b00, gate_scale};
  reg  [17:0] addend_source;
  reg         addend_load;
  reg  [36:0] addend;
  reg  [36:0] accumulator;

  always @(*) begin
    addend_load   = gate_on & ((gate_step == 4'd2) | (gate_step == 4'd5) | (gate_step == 4'd8));
    addend_source = pose_b;
    if (gate_step == 4'd5) begin
      addend_source = gate_two ? slot3[18*3 +: 18] : slot1[18*3 +: 18];
    end else if (gate_step == 4'd8) begin
      addend_source = gate_two ? slot3[18*7 +: 18] : slot1[18*7 +: 18];
    end
  end

  always @(posedge clk) begin
    if (addend_load) begin
      addend <= {{19{addend_source[17]}}, addend_source} << gate_shift;
    end else begin
      addend <= 37'd0;
    end
  end

  // first product of a term or of a gate sum, decoded a cycle ahead
  wire term_first_next = ((phase >= 7'd11) && (phase <= 7'd27) && phase[0]) ||
                         ((phase >= 7'd47) && (phase <= 7'd63) && phase[0]);
  wire gate_first_next = gate_on & ((gate_step == 4'd2) | (gate_step == 4'd5) | (gate_step == 4'd8));
  reg  first;

  always @(posedge clk) begin
    first       <= term_first_next | gate_first_next;
    accumulator <= (first ? addend : accumulator) + {product[35], product};
  end

  assign term = accumulator;

  // -------------------------------------------------------------------------
  // Term outputs
  // -------------------------------------------------------------------------
  wire term_one = (phase >= 7'd13) && (phase <= 7'd29) && phase[0];
  wire term_two = (phase >= 7'd49) && (phase <= 7'd65) && phase[0];

  always @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= (term_one & grid[0]) | (term_two & grid[1]);
    end
    term_k      <= term_one ? phase[4:1] - 4'd6 : phase[4:1] - 4'd8;
    term_pass2  <= term_two;
    term_mask_a <= term_one ? (live[0] & word_present[0] & ~word_flag[0]) : in_seg_a[1];
    term_mask_b <= term_two & in_seg_b[1];
  end

  // -------------------------------------------------------------------------
  // Gate arithmetic
  // -------------------------------------------------------------------------
  // D at step 6, ra at step 9, rb and T at step 12, flag at step 13
  reg  [29:0] depth_limit;
  reg  [35:0] depth_hold;
  reg  [4:0]  depth_shift;
  reg         depth_bad;
  reg  [15:0] depth_quotient;
  reg         depth_up;
  reg  [36:0] residual_a;
  reg  [36:0] residual_b;
  reg  [33:0] thresh_scaled;

  always @(posedge clk) begin
    depth_limit <= {14'd0, cfg_min_depth} << (5'd14 - {2'b00, gate_scale});
  end

  // n = max(0, bitlength(D) - 16)
  reg [5:0] depth_length;
  integer   bit_index;

  always @(*) begin
    depth_length = 6'd0;
    for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin
      if (accumulator[bit_index]) begin
        depth_length = bit_index[5:0] + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    depth_hold <= accumulator[35:0];
    if (gate_on && gate_step == 4'd6) begin
      depth_shift <= (depth_length > 6'd16) ? depth_length[4:0] - 5'd16 : 5'd0;
      depth_bad   <= accumulator[36] | (accumulator[35:0] == 36'd0) | (accumulator[35:0] < {6'd0, depth_limit});
    end
  end

  // D17 = rne(D, n), the extra low bit is the round bit when n > 0
  wire [36:0] depth_extended = {depth_hold, 1'b0};
  wire [36:0] depth_shifted  = depth_extended >> depth_shift;
  wire        depth_sticky   = |(depth_extended & ~({37{1'b1}} << depth_shift) & ~37'd1);

  always @(posedge clk) begin
    depth_quotient <= depth_shifted[16:1];
    depth_up       <= depth_shifted[0] & (depth_sticky | depth_shifted[1]);
    depth_round    <= {1'b0, depth_quotient} + {16'd0, depth_up};
  end

  wire [36:0] accumulator_magnitude = accumulator[36] ? -accumulator : accumulator;
  wire [51:0] thresh_wide           = {20'd0, product[31:0]} << depth_shift;

  wire residual_clk;

  tvu_clock_gate residual_gate (
    .clk         (clk),
    .enable      (gate_on & (gate_step == 4'd9)),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always @(posedge residual_clk) begin
    residual_a <= accumulator_magnitude;
  end

  always @(posedge clk) begin
    residual_b    <= accumulator_magnitude;
    thresh_scaled <= thresh_wide[51:18];
  end

  wire outlier = ~gate_ok | depth_bad |
                 (residual_a > {3'd0, thresh_scaled}) |
                 (residual_b > {3'd0, thresh_scaled});

  always @(posedge clk) begin
    if (rst) begin
      flag1 <= 1'b1;
      flag2 <= 1'b1;
    end else if (gate_on && gate_step == 4'd13) begin
      if (gate_two) begin
        flag2 <= ~(live[4] & word_present[4]) | ~(in_seg_a[4] | in_seg_b[4]) | outlier;
      end else begin
        flag1 <= ~(live[1] & word_present[1]) | outlier;
      end
    end
  end

endmodule
