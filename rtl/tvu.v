// ===========================================================================
// tvu.v : track verifier top level
// ===========================================================================

module tvu #(
  parameter LANES = 6
) (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,

  input          obs_valid,
  output         obs_ready,
  input  [47:0]  obs_data,

  input          pose_valid,
  output         pose_ready,
  input  [63:0]  pose_data,

  output         trk_valid,
  input          trk_ready,
  output [127:0] trk_data,

  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Lanes 0 to 3 form arm 0 and the rest arm 1.
  localparam ARM_SPLIT = 4;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  wire core_reset;
  wire apb_reset;

  tvu_reset_sync core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (core_reset)
  );

  tvu_reset_sync apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .rst     (apb_reset)
  );

  // Chains are stitched after placement.
  assign scan_out = 8'd0;
  wire unused_scan = &{1'b0, scan_in};

  // -------------------------------------------------------------------------
  // Configuration and status
  // -------------------------------------------------------------------------

  wire [34:0] apb_cfg;
  wire [87:0] apb_status;
  wire        apb_status_load;
  wire [87:0] core_status;
  wire        cfg_valid;
  wire [34:0] cfg_shadow;

  tvu_apb #(.LANES(LANES)) apb (
    .pclk        (pclk),
    .rst         (apb_reset),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_word    (apb_cfg),
    .status_word (apb_status),
    .status_load (apb_status_load)
  );

  tvu_cfg_sync cfg_sync (
    .pclk          (pclk),
    .prst          (apb_reset),
    .p_cfg         (apb_cfg),
    .p_status      (apb_status),
    .p_status_load (apb_status_load),
    .clk           (clk),
    .crst          (core_reset),
    .c_status      (core_status),
    .c_cfg_valid   (cfg_valid),
    .c_cfg         (cfg_shadow)
  );

  // -------------------------------------------------------------------------
  // Input links
  // -------------------------------------------------------------------------

  wire        win_start;
  wire [3:0]  m;
  wire        drop_frame;
  wire        drop_pose;
  wire        frame_end;
  wire [3:0]  frame_tag;
  wire        sweep_all;
  wire        in_busy;
  wire        pose_done;
  wire [3:0]  pose_tag;

  wire        inc_we;
  wire [7:0]  inc_addr;
  wire [33:0] inc_wdata;
  wire        clr_we;
  wire [7:0]  clr_addr;
  wire        pw_we;
  wire [1:0]  pw_beat;
  wire [53:0] pw_data;

  tvu_obs_in obs_in (
    .clk        (clk),
    .rst        (core_reset),
    .obs_valid  (obs_valid),
    .obs_ready  (obs_ready),
    .obs_data   (obs_data),
    .win_start  (win_start),
    .drop_frame (drop_frame),
    .frame_end  (frame_end),
    .frame_tag  (frame_tag),
    .sweep_all  (sweep_all),
    .busy       (in_busy),
    .inc_we     (inc_we),
    .inc_addr   (inc_addr),
    .inc_wdata  (inc_wdata),
    .clr_we     (clr_we),
    .clr_addr   (clr_addr)
  );

  tvu_pose_in pose_in (
    .clk        (clk),
    .rst        (core_reset),
    .pose_valid (pose_valid),
    .pose_ready (pose_ready),
    .pose_data  (pose_data),
    .hold       (sweep_all),
    .win_start  (win_start),
    .drop_pose  (drop_pose),
    .pose_done  (pose_done),
    .pose_tag   (pose_tag),
    .pw_we      (pw_we),
    .pw_beat    (pw_beat),
    .pw_data    (pw_data)
  );

  // -------------------------------------------------------------------------
  // Sequencer and record FIFO
  // -------------------------------------------------------------------------

  wire [15:0]      cfg_thresh;
  wire [15:0]      cfg_min_depth;
  wire             trk_start;
  wire [7:0]       trk_id;
  wire             seg_valid;
  wire [LANES-1:0] seg_a;
  wire [LANES-1:0] seg_b;
  wire             fin_valid;
  wire             fin_keep;
  wire [LANES-1:0] fin_member;
  wire             rec_valid;
  wire [127:0]     rec_data;
  wire [4:0]       fifo_free;

  wire             pt_valid;
  wire [1:0]       pt_kind;
  wire [23:0]      pt_x;
  wire [23:0]      pt_y;
  wire [23:0]      pt_z;
  wire             pt_ok;

  (* keep *) reg [LANES-1:0] seq_present;
  (* keep *) reg [LANES-1:0] seq_stored_flag;
  (* keep *) reg [LANES-1:0] seq_flag1;
  (* keep *) reg [LANES-1:0] seq_flag2;

  tvu_seq #(.LANES(LANES)) seq (
    .clk           (clk),
    .rst           (core_reset),
    .frame_end     (frame_end),
    .frame_tag     (frame_tag),
    .pose_done     (pose_done),
    .pose_tag      (pose_tag),
    .in_busy       (in_busy),
    .win_start     (win_start),
    .m             (m),
    .drop_frame    (drop_frame),
    .drop_pose     (drop_pose),
    .cfg_valid     (cfg_valid),
    .cfg_shadow    (cfg_shadow),
    .cfg_thresh    (cfg_thresh),
    .cfg_min_depth (cfg_min_depth),
    .trk_start     (trk_start),
    .trk_id        (trk_id),
    .present       (seq_present),
    .stored_flag   (seq_stored_flag),
    .flag1         (seq_flag1),
    .flag2         (seq_flag2),
    .seg_valid     (seg_valid),
    .seg_a         (seg_a),
    .seg_b         (seg_b),
    .fin_valid     (fin_valid),
    .fin_keep      (fin_keep),
    .fin_member    (fin_member),
    .pt_valid      (pt_valid),
    .pt_kind       (pt_kind),
    .pt_x          (pt_x),
    .pt_y          (pt_y),
    .pt_z          (pt_z),
    .pt_ok         (pt_ok),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .fifo_free     (fifo_free),
    .status        (core_status)
  );

  tvu_out out (
    .clk       (clk),
    .rst       (core_reset),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .free      (fifo_free),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_data  (trk_data)
  );

  // -------------------------------------------------------------------------
  // Broadcast registers, one copy per arm
  // -------------------------------------------------------------------------

  // Each arm keeps its own copy of these registers to keep the fanout local.
  // The keep attribute sits on the always blocks as well, because identical
  // flip-flops would otherwise be merged in synthesis.
  (* keep *) reg        arm0_win_start;
  (* keep *) reg [3:0]  arm0_m;
  (* keep *) reg        arm0_trk_start;
  (* keep *) reg [7:0]  arm0_trk_id;
  (* keep *) reg [15:0] arm0_cfg_thresh;
  (* keep *) reg [15:0] arm0_cfg_min_depth;
  (* keep *) reg        arm0_seg_valid;
  (* keep *) reg        arm0_fin_valid;
  (* keep *) reg        arm0_fin_keep;
  (* keep *) reg        arm0_pt_valid;
  (* keep *) reg [1:0]  arm0_pt_kind;
  (* keep *) reg [23:0] arm0_pt_x;
  (* keep *) reg [23:0] arm0_pt_y;
  (* keep *) reg [23:0] arm0_pt_z;
  (* keep *) reg        arm0_pt_ok;

  (* keep *) reg        arm1_win_start;
  (* keep *) reg [3:0]  arm1_m;
  (* keep *) reg        arm1_trk_start;
  (* keep *) reg [7:0]  arm1_trk_id;
  (* keep *) reg [15:0] arm1_cfg_thresh;
  (* keep *) reg [15:0] arm1_cfg_min_depth;
  (* keep *) reg        arm1_seg_valid;
  (* keep *) reg        arm1_fin_valid;
  (* keep *) reg        arm1_fin_keep;
  (* keep *) reg        arm1_pt_valid;
  (* keep *) reg [1:0]  arm1_pt_kind;
  (* keep *) reg [23:0] arm1_pt_x;
  (* keep *) reg [23:0] arm1_pt_y;
  (* keep *) reg [23:0] arm1_pt_z;
  (* keep *) reg        arm1_pt_ok;

  (* keep *) reg [LANES-1:0] lane_seg_a;
  (* keep *) reg [LANES-1:0] lane_seg_b;
  (* keep *) reg [LANES-1:0] lane_fin_member;

  // sequencer to arm 0
  (* keep *)
  always @(posedge clk) begin
    if (core_reset) begin
      arm0_win_start <= 1'b0;
      arm0_m         <= 4'd0;
      arm0_trk_start <= 1'b0;
      arm0_seg_valid <= 1'b0;
      arm0_fin_valid <= 1'b0;
    end else begin
      arm0_win_start <= win_start;
      arm0_m         <= m;
      arm0_trk_start <= trk_start;
      arm0_seg_valid <= seg_valid;
      arm0_fin_valid <= fin_valid;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    arm0_trk_id        <= trk_id;
    arm0_cfg_thresh    <= cfg_thresh;
    arm0_cfg_min_depth <= cfg_min_depth;
    arm0_fin_keep      <= fin_keep;
  end

  // sequencer to arm 1
  (* keep *)
  always @(posedge clk) begin
    if (core_reset) begin
      arm1_win_start <= 1'b0;
      arm1_m         <= 4'd0;
      arm1_trk_start <= 1'b0;
      arm1_seg_valid <= 1'b0;
      arm1_fin_valid <= 1'b0;
    end else begin
      arm1_win_start <= win_start;
      arm1_m         <= m;
      arm1_trk_start <= trk_start;
      arm1_seg_valid <= seg_valid;
      arm1_fin_valid <= fin_valid;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    arm1_trk_id        <= trk_id;
    arm1_cfg_thresh    <= cfg_thresh;
    arm1_cfg_min_depth <= cfg_min_depth;
    arm1_fin_keep      <= fin_keep;
  end

  // sequencer to each lane
  (* keep *)
  always @(posedge clk) begin
    lane_seg_a      <= seg_a;
    lane_seg_b      <= seg_b;
    lane_fin_member <= fin_member;
  end

  // solver to arm 0
  (* keep *)
  always @(posedge clk) begin
    if (core_reset)
      arm0_pt_valid <= 1'b0;
    else
      arm0_pt_valid <= pt_valid;
  end

  (* keep *)
  always @(posedge clk) begin
    arm0_pt_kind <= pt_kind;
    arm0_pt_x    <= pt_x;
    arm0_pt_y    <= pt_y;
    arm0_pt_z    <= pt_z;
    arm0_pt_ok   <= pt_ok;
  end

  // solver to arm 1
  (* keep *)
  always @(posedge clk) begin
    if (core_reset)
      arm1_pt_valid <= 1'b0;
    else
      arm1_pt_valid <= pt_valid;
  end

  (* keep *)
  always @(posedge clk) begin
    arm1_pt_kind <= pt_kind;
    arm1_pt_x    <= pt_x;
    arm1_pt_y    <= pt_y;
    arm1_pt_z    <= pt_z;
    arm1_pt_ok   <= pt_ok;
  end

  // -------------------------------------------------------------------------
  // Lanes and banks
  // -------------------------------------------------------------------------

  wire [LANES-1:0]        lane_bank_ce;
  wire [LANES-1:0]        lane_bank_we;
  wire [LANES*8-1:0]      lane_bank_addr;
  wire [LANES*34-1:0]     lane_bank_wdata;
  wire [LANES*4-1:0]      lane_pose_idx_a;
  wire [LANES*4-1:0]      lane_pose_idx_b;
  wire [LANES-1:0]        lane_present;
  wire [LANES-1:0]        lane_stored_flag;
  wire [LANES-1:0]        lane_flag1;
  wire [LANES-1:0]        lane_flag2;
  wire [LANES*37-1:0]     lane_term;
  wire [LANES-1:0]        lane_term_valid;
  wire [LANES*4-1:0]      lane_term_k;
  wire [LANES-1:0]        lane_term_pass2;
  wire [LANES-1:0]        lane_term_mask_a;
  wire [LANES-1:0]        lane_term_mask_b;

  wire [(LANES+1)*34-1:0] bank_rdata;
  wire [(LANES+1)*18-1:0] bank_pose_a;
  wire [(LANES+1)*18-1:0] bank_pose_b;

  // lanes to sequencer
  (* keep *)
  always @(posedge clk) begin
    if (core_reset) begin
      seq_present     <= {LANES{1'b0}};
      seq_stored_flag <= {LANES{1'b0}};
      seq_flag1       <= {LANES{1'b0}};
      seq_flag2       <= {LANES{1'b0}};
    end else begin
      seq_present     <= lane_present;
      seq_stored_flag <= lane_stored_flag;
      seq_flag1       <= lane_flag1;
      seq_flag2       <= lane_flag2;
    end
  end

  genvar lane;
  genvar bank;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      localparam NEAR = lane < ARM_SPLIT;

      wire        win_start_copy     = NEAR ? arm0_win_start : arm1_win_start;
      wire [3:0]  m_copy             = NEAR ? arm0_m : arm1_m;
      wire        trk_start_copy     = NEAR ? arm0_trk_start : arm1_trk_start;
      wire [7:0]  trk_id_copy        = NEAR ? arm0_trk_id : arm1_trk_id;
      wire [15:0] cfg_thresh_copy    = NEAR ? arm0_cfg_thresh : arm1_cfg_thresh;
      wire [15:0] cfg_min_depth_copy = NEAR ? arm0_cfg_min_depth : arm1_cfg_min_depth;
      wire        seg_valid_copy     = NEAR ? arm0_seg_valid : arm1_seg_valid;
      wire        fin_valid_copy     = NEAR ? arm0_fin_valid : arm1_fin_valid;
      wire        fin_keep_copy      = NEAR ? arm0_fin_keep : arm1_fin_keep;
      wire        pt_valid_copy      = NEAR ? arm0_pt_valid : arm1_pt_valid;
      wire [1:0]  pt_kind_copy       = NEAR ? arm0_pt_kind : arm1_pt_kind;
      wire [23:0] pt_x_copy          = NEAR ? arm0_pt_x : arm1_pt_x;
      wire [23:0] pt_y_copy          = NEAR ? arm0_pt_y : arm1_pt_y;
      wire [23:0] pt_z_copy          = NEAR ? arm0_pt_z : arm1_pt_z;
      wire        pt_ok_copy         = NEAR ? arm0_pt_ok : arm1_pt_ok;

      tvu_lane #(.INDEX(lane), .LANES(LANES)) unit (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .win_start     (win_start_copy),
        .m             (m_copy),
        .trk_start     (trk_start_copy),
        .trk_id        (trk_id_copy),
        .cfg_thresh    (cfg_thresh_copy),
        .cfg_min_depth (cfg_min_depth_copy),
        .bank_ce       (lane_bank_ce[lane]),
        .bank_we       (lane_bank_we[lane]),
        .bank_addr     (lane_bank_addr[lane*8 +: 8]),
        .bank_wdata    (lane_bank_wdata[lane*34 +: 34]),
        .pose_idx_a    (lane_pose_idx_a[lane*4 +: 4]),
        .pose_idx_b    (lane_pose_idx_b[lane*4 +: 4]),
        .lo_rdata      (bank_rdata[lane*34 +: 34]),
        .hi_rdata      (bank_rdata[(lane+1)*34 +: 34]),
        .lo_pose_a     (bank_pose_a[lane*18 +: 18]),
        .hi_pose_a     (bank_pose_a[(lane+1)*18 +: 18]),
        .lo_pose_b     (bank_pose_b[lane*18 +: 18]),
        .hi_pose_b     (bank_pose_b[(lane+1)*18 +: 18]),
        .present       (lane_present[lane]),
        .stored_flag   (lane_stored_flag[lane]),
        .term          (lane_term[lane*37 +: 37]),
        .term_valid    (lane_term_valid[lane]),
        .term_k        (lane_term_k[lane*4 +: 4]),
        .term_pass2    (lane_term_pass2[lane]),
        .term_mask_a   (lane_term_mask_a[lane]),
        .term_mask_b   (lane_term_mask_b[lane]),
        .pt_valid      (pt_valid_copy),
        .pt_kind       (pt_kind_copy),
        .pt_x          (pt_x_copy),
        .pt_y          (pt_y_copy),
        .pt_z          (pt_z_copy),
        .pt_ok         (pt_ok_copy),
        .flag1         (lane_flag1[lane]),
        .seg_valid     (seg_valid_copy),
        .seg_a         (lane_seg_a[lane]),
        .seg_b         (lane_seg_b[lane]),
        .flag2         (lane_flag2[lane]),
        .fin_valid     (fin_valid_copy),
        .fin_keep      (fin_keep_copy),
        .fin_member    (lane_fin_member[lane])
      );
    end
  endgenerate

  // Bank INDEX takes lane INDEX as lo and lane INDEX - 1 as hi. The missing
  // neighbours of bank 0 and bank LANES are tied off by the zero padding.
  wire [LANES:0]          lo_ce    = {1'b0, lane_bank_ce};
  wire [LANES:0]          lo_we    = {1'b0, lane_bank_we};
  wire [(LANES+1)*8-1:0]  lo_addr  = {8'd0, lane_bank_addr};
  wire [(LANES+1)*34-1:0] lo_wdata = {34'd0, lane_bank_wdata};
  wire [(LANES+1)*4-1:0]  lo_idx_a = {4'd0, lane_pose_idx_a};
  wire [(LANES+1)*4-1:0]  lo_idx_b = {4'd0, lane_pose_idx_b};
  wire [LANES:0]          hi_ce    = {lane_bank_ce, 1'b0};
  wire [LANES:0]          hi_we    = {lane_bank_we, 1'b0};
  wire [(LANES+1)*8-1:0]  hi_addr  = {lane_bank_addr, 8'd0};
  wire [(LANES+1)*34-1:0] hi_wdata = {lane_bank_wdata, 34'd0};
  wire [(LANES+1)*4-1:0]  hi_idx_a = {lane_pose_idx_a, 4'd0};
  wire [(LANES+1)*4-1:0]  hi_idx_b = {lane_pose_idx_b, 4'd0};

  generate
    for (bank = 0; bank <= LANES; bank = bank + 1) begin : banks
      localparam NEAR = bank < ARM_SPLIT;

      wire [3:0] m_copy = NEAR ? arm0_m : arm1_m;

      tvu_bank #(.INDEX(bank), .LANES(LANES)) unit (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .m             (m_copy),
        .lo_ce         (lo_ce[bank]),
        .lo_we         (lo_we[bank]),
        .lo_addr       (lo_addr[bank*8 +: 8]),
        .lo_wdata      (lo_wdata[bank*34 +: 34]),
        .lo_pose_idx_a (lo_idx_a[bank*4 +: 4]),
        .lo_pose_idx_b (lo_idx_b[bank*4 +: 4]),
        .hi_ce         (hi_ce[bank]),
        .hi_we         (hi_we[bank]),
        .hi_addr       (hi_addr[bank*8 +: 8]),
        .hi_wdata      (hi_wdata[bank*34 +: 34]),
        .hi_pose_idx_a (hi_idx_a[bank*4 +: 4]),
        .hi_pose_idx_b (hi_idx_b[bank*4 +: 4]),
        .inc_we        (inc_we),
        .inc_addr      (inc_addr),
        .inc_wdata     (inc_wdata),
        .pw_we         (pw_we),
        .pw_beat       (pw_beat),
        .pw_data       (pw_data),
        .clr_we        (clr_we),
        .clr_addr      (clr_addr),
        .rdata         (bank_rdata[bank*34 +: 34]),
        .pose_a        (bank_pose_a[bank*18 +: 18]),
        .pose_b        (bank_pose_b[bank*18 +: 18])
      );
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Tree and solver
  // -------------------------------------------------------------------------

  wire        sum_valid;
  wire [3:0]  sum_k;
  wire        sum_pass2;
  wire [39:0] sum_a;
  wire [39:0] sum_b;

  // Only lane 0 supplies the term control, the other lanes send identical copies.
  wire unused_term_control = &{1'b0, lane_term_valid[LANES-1:1], lane_term_k[LANES*4-1:4], lane_term_pass2[LANES-1:1]};

  tvu_tree #(.LANES(LANES)) tree (
    .clk        (clk),
    .rst        (core_reset),
    .term       (lane_term),
    .mask_a     (lane_term_mask_a),
    .mask_b     (lane_term_mask_b),
    .term_valid (lane_term_valid[0]),
    .term_k     (lane_term_k[3:0]),
    .term_pass2 (lane_term_pass2[0]),
    .sum_valid  (sum_valid),
    .sum_k      (sum_k),
    .sum_pass2  (sum_pass2),
    .sum_a      (sum_a),
    .sum_b      (sum_b)
  );

  tvu_solver solver (
    .clk       (clk),
    .rst       (core_reset),
    .sum_valid (sum_valid),
    .sum_k     (sum_k),
    .sum_pass2 (sum_pass2),
    .sum_a     (sum_a),
    .sum_b     (sum_b),
    .pt_valid  (pt_valid),
    .pt_kind   (pt_kind),
    .pt_x      (pt_x),
    .pt_y      (pt_y),
    .pt_z      (pt_z),
    .pt_ok     (pt_ok)
  );

endmodule
