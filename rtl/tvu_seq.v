// ===========================================================================
// tvu_seq.v : window control, track schedule, segment rules, records
// ===========================================================================

module tvu_seq #(
  parameter LANES = 8
) (
  input                  clk,
  input                  rst,

  input                  frame_end,
  input      [3:0]       frame_tag,
  input                  pose_done,
  input      [3:0]       pose_tag,
  input                  in_busy,
  output reg             win_start,
  output reg [3:0]       m,
  output reg             drop_frame,
  output reg             drop_pose,

  input                  cfg_valid,
  input      [34:0]      cfg_shadow,
  output reg [15:0]      cfg_thresh,
  output reg [15:0]      cfg_min_depth,

  output reg             trk_start,
  output reg [7:0]       trk_id,
  input      [LANES-1:0] present,
  input      [LANES-1:0] stored_flag,
  input      [LANES-1:0] flag1,
  input      [LANES-1:0] flag2,
  output reg             seg_valid,
  output reg [LANES-1:0] seg_a,
  output reg [LANES-1:0] seg_b,
  output reg             fin_valid,
  output reg             fin_keep,
  output reg [LANES-1:0] fin_member,

  input                  pt_valid,
  input      [1:0]       pt_kind,
  input      [23:0]      pt_x,
  input      [23:0]      pt_y,
  input      [23:0]      pt_z,
  input                  pt_ok,

  output reg             rec_valid,
  output reg [127:0]     rec_data,
  input      [4:0]       fifo_free,

  output     [87:0]      status
);

  // Grid phases, counted from the grid point of the track in the stage named
  localparam [6:0] PHASE_PRESENT  = 7'd3;   // stage 0, cycle 3
  localparam [6:0] PHASE_RUNS     = 7'd4;   // stage 1, cycle 76
  localparam [6:0] PHASE_FLAG1    = 7'd42;  // stage 1, cycle 114
  localparam [6:0] PHASE_SEGMENT  = 7'd43;  // stage 1, cycle 115
  localparam [6:0] PHASE_COPY_A   = 7'd64;  // stage 3, cycle 280
  localparam [6:0] PHASE_FLAG2    = 7'd6;   // stage 4, cycle 294
  localparam [6:0] PHASE_COUNT    = 7'd7;   // stage 4, cycle 295
  localparam [6:0] PHASE_KEEP     = 7'd8;   // stage 4, cycle 296
  localparam [6:0] PHASE_RECORD_B = 7'd9;   // stage 4, cycle 297
  localparam [6:0] PHASE_FINISH   = 7'd11;  // stage 4, cycle 299
  localparam [6:0] PHASE_WINDOW   = 7'd68;  // phase in the win_start cycle
  localparam [6:0] PHASE_ADMIT    = 7'd69;  // cycle -3 of the next grid point
  localparam [6:0] PHASE_LAST     = 7'd71;

  localparam [1:0] KIND_A = 2'd2;
  localparam [1:0] KIND_B = 2'd3;

  // -------------------------------------------------------------------------
  // Slot order helpers
  // -------------------------------------------------------------------------

  // The rotation is held one-hot, so a rotation is one AND-OR level.
  function automatic [LANES-1:0] to_slots;
    input [LANES-1:0] lanes;
    input [LANES-1:0] rotation;
    integer           s;
    integer           r;
    begin
      to_slots = {LANES{1'b0}};
      for (s = 0; s < LANES; s = s + 1)
        for (r = 0; r < LANES; r = r + 1)
          to_slots[s] = to_slots[s] | (rotation[r] & lanes[(s + r) % LANES]);
    end
  endfunction

  function automatic [LANES-1:0] to_lanes;
    input [LANES-1:0] slots;
    input [LANES-1:0] rotation;
    integer           i;
    integer           r;
    begin
      to_lanes = {LANES{1'b0}};
      for (i = 0; i < LANES; i = i + 1)
        for (r = 0; r < LANES; r = r + 1)
          to_lanes[i] = to_lanes[i] | (rotation[r] & slots[(i + LANES - r) % LANES]);
    end
  endfunction

  function automatic [3:0] population;
    input [LANES-1:0] bits;
    integer           b;
    begin
      population = 4'd0;
      for (b = 0; b < LANES; b = b + 1)
        population = population + {3'd0, bits[b]};
    end
  endfunction

  // Unused by the rules: gate one already covers stored flags, and a
  // singular pass-two solve shows up as gate-two outliers.
  wire unused_inputs = &{1'b0, stored_flag, pt_ok};

  // -------------------------------------------------------------------------
  // Pairing and window start
  // -------------------------------------------------------------------------

  reg        frame_waiting;
  reg        pose_waiting;
  reg  [3:0] waiting_frame_tag;
  reg  [3:0] waiting_pose_tag;
  reg  [3:0] window_tag;
  reg  [LANES-1:0] rotation;
  reg  [2:0] split;
  reg        running;
  reg  [7:0] frames_dropped;
  reg  [7:0] poses_dropped;
  reg [15:0] windows;
  reg [15:0] records;
  reg [15:0] tracks_split;
  reg [15:0] segments_dropped;

  reg  [6:0] phase;
  reg        at_present;
  reg        at_runs;
  reg        at_flag1;
  reg        at_segment;
  reg        at_copy_a;
  reg        at_flag2;
  reg        at_count;
  reg        at_keep;
  reg        at_record_b;
  reg        at_finish;
  reg        at_admit;
  reg        at_last;
  reg  [4:0] stage_valid;
  reg [39:0] stage_id;
  reg  [8:0] next_id;
  reg        start_pending;

  wire       both_waiting = frame_waiting & pose_waiting;
  wire       tags_equal   = waiting_frame_tag == waiting_pose_tag;
  wire [3:0] tag_distance = waiting_pose_tag - waiting_frame_tag;

  // The last track finishes in this cycle, so the next window may start with
  // win_start in the following one.
  wire       finishing    = at_finish & stage_valid[4] & stage_id[39:32] == 8'd255;
  wire       window_open  = ~running | finishing;

  wire       start_now    = both_waiting & tags_equal & window_open & cfg_valid & ~in_busy;
  wire       drop_frame_now = both_waiting & ~tags_equal & tag_distance < 4'd8;
  wire       drop_pose_now  = both_waiting & ~tags_equal & tag_distance >= 4'd8;

  always @(posedge clk) begin
    if (rst) begin
      win_start         <= 1'b0;
      drop_frame        <= 1'b0;
      drop_pose         <= 1'b0;
      frame_waiting     <= 1'b0;
      pose_waiting      <= 1'b0;
      waiting_frame_tag <= 4'd0;
      waiting_pose_tag  <= 4'd0;
      window_tag        <= 4'd0;
      m                 <= 4'd0;
      rotation          <= {{(LANES-1){1'b0}}, 1'b1};
      split             <= 3'd0;
      cfg_thresh        <= 16'd0;
      cfg_min_depth     <= 16'd0;
      running           <= 1'b0;
      frames_dropped    <= 8'd0;
      poses_dropped     <= 8'd0;
      windows           <= 16'd0;
    end else begin
      win_start  <= start_now;
      drop_frame <= drop_frame_now;
      drop_pose  <= drop_pose_now;

      if (start_now | drop_frame_now)
        frame_waiting <= 1'b0;
      if (start_now | drop_pose_now)
        pose_waiting <= 1'b0;

      if (frame_end) begin
        frame_waiting     <= 1'b1;
        waiting_frame_tag <= frame_tag;
      end
      if (pose_done) begin
        pose_waiting     <= 1'b1;
        waiting_pose_tag <= pose_tag;
      end

      if (drop_frame_now)
        frames_dropped <= frames_dropped + 8'd1;
      if (drop_pose_now)
        poses_dropped <= poses_dropped + 8'd1;

      // window end
      if (finishing) begin
        running <= 1'b0;
        windows <= windows + 16'd1;
      end

      // new window
      if (start_now) begin
        running       <= 1'b1;
        window_tag    <= waiting_frame_tag;
        cfg_thresh    <= cfg_shadow[15:0];
        cfg_min_depth <= cfg_shadow[31:16];
        split         <= cfg_shadow[34:32];
        if (m == LANES)
          m <= 4'd0;
        else
          m <= m + 4'd1;
        if (m == LANES | m == LANES - 1)
          rotation <= {{(LANES-1){1'b0}}, 1'b1};
        else
          rotation <= {rotation[LANES-2:0], 1'b0};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Grid and admission
  // -------------------------------------------------------------------------

  wire [2:0] in_flight = {2'd0, stage_valid[0]} + {2'd0, stage_valid[1]} +
                         {2'd0, stage_valid[2]} + {2'd0, stage_valid[3]};
  wire [4:0] free_needed = {1'b0, in_flight + 3'd1, 1'b0};
  wire       admit = at_admit & running & ~next_id[8] & fifo_free >= free_needed;

  // Phase strobes are decoded a cycle ahead, so their wide fanout starts at a
  // flip-flop.
  wire [6:0] phase_next = start_now ? PHASE_WINDOW :
                          at_last ? 7'd0 :
                          phase + 7'd1;

  always @(posedge clk) begin
    if (rst) begin
      phase       <= 7'd0;
      at_present  <= 1'b0;
      at_runs     <= 1'b0;
      at_flag1    <= 1'b0;
      at_segment  <= 1'b0;
      at_copy_a   <= 1'b0;
      at_flag2    <= 1'b0;
      at_count    <= 1'b0;
      at_keep     <= 1'b0;
      at_record_b <= 1'b0;
      at_finish   <= 1'b0;
      at_admit    <= 1'b0;
      at_last     <= 1'b0;
    end else begin
      phase       <= phase_next;
      at_present  <= phase_next == PHASE_PRESENT;
      at_runs     <= phase_next == PHASE_RUNS;
      at_flag1    <= phase_next == PHASE_FLAG1;
      at_segment  <= phase_next == PHASE_SEGMENT;
      at_copy_a   <= phase_next == PHASE_COPY_A;
      at_flag2    <= phase_next == PHASE_FLAG2;
      at_count    <= phase_next == PHASE_COUNT;
      at_keep     <= phase_next == PHASE_KEEP;
      at_record_b <= phase_next == PHASE_RECORD_B;
      at_finish   <= phase_next == PHASE_FINISH;
      at_admit    <= phase_next == PHASE_ADMIT;
      at_last     <= phase_next == PHASE_LAST;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stage_valid   <= 5'd0;
      next_id       <= 9'd0;
      start_pending <= 1'b0;
      trk_start     <= 1'b0;
      trk_id        <= 8'd0;
    end else begin
      trk_start <= admit;
      if (at_admit)
        start_pending <= admit;
      if (admit) begin
        trk_id  <= next_id[7:0];
        next_id <= next_id + 9'd1;
      end
      if (start_now)
        next_id <= 9'd0;

      if (at_last)
        stage_valid <= {stage_valid[3:0], start_pending};
    end
  end

  always @(posedge clk) begin
    if (at_last)
      stage_id <= {stage_id[31:0], trk_id};
  end

  // -------------------------------------------------------------------------
  // Segment rules
  // -------------------------------------------------------------------------

  reg  [LANES-1:0]       present_new;
  reg  [LANES-1:0]       present_slots;
  reg  [LANES*LANES-1:0] run_qualifies;
  reg  [LANES*LANES-1:0] run_qualifies_next;
  reg  [LANES-1:0]       inlier;
  reg  [LANES-1:0]       inlier_next;
  reg  [LANES-1:0]       after_run;
  reg  [LANES-1:0]       after_run_next;
  reg  [LANES-1:0]       segment_a;
  reg  [LANES-1:0]       segment_b;
  reg  [LANES*4-1:0]     held_a;
  reg  [LANES*4-1:0]     held_b;

  integer first;
  integer last;
  integer middle;
  integer gap;
  integer closing;
  integer opening;
  integer between;
  reg     clear;
  integer slot;
  reg     earlier_run;
  reg     later_run;
  reg     any_run;
  reg     short_a;
  reg     short_b;

  // run length thresholds from the present pattern
  always @* begin
    for (first = 0; first < LANES; first = first + 1) begin
      for (last = 0; last < LANES; last = last + 1) begin
        gap = 0;
        for (middle = first + 1; middle < last; middle = middle + 1)
          gap = gap + present_slots[middle];
        run_qualifies_next[first*LANES+last] = first < last && split != 3'd0 && gap >= split;
      end
    end
  end

  // inliers that close a qualifying run
  always @* begin
    inlier_next = present_slots & ~to_slots(flag1, rotation);
    for (closing = 0; closing < LANES; closing = closing + 1) begin
      after_run_next[closing] = 1'b0;
      for (opening = 0; opening < closing; opening = opening + 1) begin
        clear = 1'b1;
        for (between = opening + 1; between < closing; between = between + 1)
          clear = clear & ~inlier_next[between];
        after_run_next[closing] = after_run_next[closing] |
                                  (inlier_next[opening] & clear & run_qualifies[opening*LANES+closing]);
      end
      after_run_next[closing] = after_run_next[closing] & inlier_next[closing];
    end
  end

  // segments A and B with the drop rule
  always @* begin
    any_run = |after_run;
    earlier_run = 1'b0;
    for (slot = 0; slot < LANES; slot = slot + 1) begin
      earlier_run     = earlier_run | after_run[slot];
      segment_a[slot] = inlier[slot] & ~earlier_run;
    end
    later_run = 1'b0;
    for (slot = LANES - 1; slot >= 0; slot = slot - 1) begin
      segment_b[slot] = inlier[slot] & any_run & ~later_run;
      later_run       = later_run | after_run[slot];
    end
    short_a = |segment_a & population(segment_a) < 4'd3;
    short_b = |segment_b & population(segment_b) < 4'd3;
    if (population(segment_a) < 4'd3)
      segment_a = {LANES{1'b0}};
    if (population(segment_b) < 4'd3)
      segment_b = {LANES{1'b0}};
  end

  always @(posedge clk) begin
    if (at_present)
      present_new <= present;
    if (at_last)
      present_slots <= to_slots(present_new, rotation);
    if (at_runs)
      run_qualifies <= run_qualifies_next;
    if (at_flag1) begin
      inlier    <= inlier_next;
      after_run <= after_run_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg_a     <= {LANES{1'b0}};
      seg_b     <= {LANES{1'b0}};
    end else if (at_segment & stage_valid[1]) begin
      seg_valid <= 1'b1;
      seg_a     <= to_lanes(segment_a, rotation);
      seg_b     <= to_lanes(segment_b, rotation);
    end else begin
      seg_valid <= 1'b0;
      seg_a     <= {LANES{1'b0}};
      seg_b     <= {LANES{1'b0}};
    end
  end

  // segment masks follow the track to stage 4
  always @(posedge clk) begin
    if (at_segment) begin
      held_a[LANES-1:0] <= stage_valid[1] ? to_lanes(segment_a, rotation) : {LANES{1'b0}};
      held_b[LANES-1:0] <= stage_valid[1] ? to_lanes(segment_b, rotation) : {LANES{1'b0}};
    end
    if (at_last) begin
      held_a[LANES*4-1:LANES] <= held_a[LANES*3-1:0];
      held_b[LANES*4-1:LANES] <= held_b[LANES*3-1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Points
  // -------------------------------------------------------------------------

  reg [71:0] point_a_new;
  reg [71:0] point_a;
  reg [71:0] point_b;

  // Point A of the next track arrives at cycle 283, before record A of this
  // one leaves, so it is copied aside at cycle 280.
  always @(posedge clk) begin
    if (pt_valid & pt_kind == KIND_A)
      point_a_new <= {pt_z, pt_y, pt_x};
    if (at_copy_a)
      point_a <= point_a_new;
    if (pt_valid & pt_kind == KIND_B)
      point_b <= {pt_z, pt_y, pt_x};
  end

  // -------------------------------------------------------------------------
  // Gate two, flags and records
  // -------------------------------------------------------------------------

  reg [LANES-1:0] kept_a;
  reg [LANES-1:0] kept_b;
  reg [LANES-1:0] mask_a;
  reg [LANES-1:0] mask_b;
  reg [3:0]       count_a;
  reg [3:0]       count_b;
  reg             keep_b;

  wire            keep_a_now = stage_valid[4] & count_a >= 4'd3;
  wire            keep_b_now = stage_valid[4] & count_b >= 4'd3;
  wire [8:0]      field_a = {{(9-LANES){1'b0}}, mask_a};
  wire [8:0]      field_b = {{(9-LANES){1'b0}}, mask_b};

  always @(posedge clk) begin
    if (at_flag2) begin
      kept_a <= held_a[LANES*4-1:LANES*3] & ~flag2;
      kept_b <= held_b[LANES*4-1:LANES*3] & ~flag2;
    end
    if (at_count) begin
      count_a <= population(kept_a);
      count_b <= population(kept_b);
      mask_a  <= to_slots(kept_a, rotation);
      mask_b  <= to_slots(kept_b, rotation);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fin_valid  <= 1'b0;
      fin_keep   <= 1'b0;
      fin_member <= {LANES{1'b0}};
      keep_b     <= 1'b0;
      rec_valid  <= 1'b0;
      records    <= 16'd0;
    end else begin
      fin_valid  <= 1'b0;
      fin_keep   <= 1'b0;
      fin_member <= {LANES{1'b0}};
      rec_valid  <= 1'b0;

      // flag write-back
      if (at_keep) begin
        fin_valid  <= stage_valid[4];
        fin_keep   <= keep_a_now | keep_b_now;
        fin_member <= (kept_a & {LANES{keep_a_now}}) | (kept_b & {LANES{keep_b_now}});
        keep_b     <= keep_b_now;
      end

      // record A, then record B
      if (at_keep & keep_a_now) begin
        rec_valid <= 1'b1;
        records   <= records + 16'd1;
      end
      if (at_record_b & keep_b) begin
        rec_valid <= 1'b1;
        records   <= records + 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (at_keep)
      rec_data <= {30'd0, count_a, 1'b0, stage_id[39:32], window_tag, field_a, point_a};
    if (at_record_b)
      rec_data <= {30'd0, count_b, 1'b1, stage_id[39:32], window_tag, field_b, point_b};
  end

  // -------------------------------------------------------------------------
  // Segment counters
  // -------------------------------------------------------------------------

  // A segment that leaves pass one with inliers and keeps fewer than three
  // members after gate two gives no record.
  wire       entered_a = |held_a[LANES*4-1:LANES*3];
  wire       entered_b = |held_b[LANES*4-1:LANES*3];
  wire       pass_one  = at_segment & stage_valid[1];
  wire       pass_two  = at_keep & stage_valid[4];
  wire [1:0] dropped_one = {1'b0, short_a} + {1'b0, short_b};
  wire [1:0] dropped_two = {1'b0, entered_a & count_a < 4'd3} + {1'b0, entered_b & count_b < 4'd3};

  always @(posedge clk) begin
    if (rst) begin
      tracks_split     <= 16'd0;
      segments_dropped <= 16'd0;
    end else begin
      if (pass_one) begin
        tracks_split     <= tracks_split + {15'd0, any_run};
        segments_dropped <= segments_dropped + {14'd0, dropped_one};
      end
      if (pass_two)
        segments_dropped <= segments_dropped + {14'd0, dropped_two};
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  assign status = {segments_dropped, tracks_split, records, windows, poses_dropped, frames_dropped,
                   4'd0, pose_waiting, frame_waiting, running, cfg_valid};

endmodule
