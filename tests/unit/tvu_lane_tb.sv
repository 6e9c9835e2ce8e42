// ===========================================================================
// tvu_lane_tb.sv : lane testbench driven by timed event vectors
// ===========================================================================

`timescale 1ns / 1ps

module tvu_lane_tb;

  parameter INDEX = 3;
  parameter LANES = 8;

  localparam WIN         = 1;
  localparam TRK         = 2;
  localparam PNT         = 3;
  localparam SEG         = 4;
  localparam FIN         = 5;
  localparam MEM         = 6;
  localparam POSE        = 7;
  localparam CHK_TERM    = 10;
  localparam CHK_PRESENT = 11;
  localparam CHK_FLAG1   = 12;
  localparam CHK_FLAG2   = 13;
  localparam CHK_WRITE   = 14;
  localparam CHK_READ    = 15;
  localparam IGN_TERM    = 16;
  localparam DONE        = 99;

  // -------------------------------------------------------------------------
  // Clock, reset, lane inputs
  // -------------------------------------------------------------------------
  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  reg        win_start     = 1'b0;
  reg [3:0]  m             = 4'd0;
  reg        trk_start     = 1'b0;
  reg [7:0]  trk_id        = 8'd0;
  reg [15:0] cfg_thresh    = 16'd0;
  reg [15:0] cfg_min_depth = 16'd0;
  reg        pt_valid      = 1'b0;
  reg [1:0]  pt_kind       = 2'd0;
  reg [23:0] pt_x          = 24'd0;
  reg [23:0] pt_y          = 24'd0;
  reg [23:0] pt_z          = 24'd0;
  reg        pt_ok         = 1'b0;
  reg        seg_valid     = 1'b0;
  reg        seg_a         = 1'b0;
  reg        seg_b         = 1'b0;
  reg        fin_valid     = 1'b0;
  reg        fin_keep      = 1'b0;
  reg        fin_member    = 1'b0;

  wire        bank_ce;
  wire        bank_we;
  wire [7:0]  bank_addr;
  wire [33:0] bank_wdata;
  wire [3:0]  pose_idx_a;
  wire [3:0]  pose_idx_b;
  wire [33:0] lo_rdata;
  wire [33:0] hi_rdata;
  reg  [17:0] lo_pose_a;
  reg  [17:0] hi_pose_a;
  reg  [17:0] lo_pose_b;
  reg  [17:0] hi_pose_b;
  wire        present;
  wire        stored_flag;
  wire [36:0] term;
  wire        term_valid;
  wire [3:0]  term_k;
  wire        term_pass2;
  wire        term_mask_a;
  wire        term_mask_b;
  wire        flag1;
  wire        flag2;

  tvu_lane #(.INDEX(INDEX), .LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .win_start     (win_start),
    .m             (m),
    .trk_start     (trk_start),
    .trk_id        (trk_id),
    .cfg_thresh    (cfg_thresh),
    .cfg_min_depth (cfg_min_depth),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .pose_idx_a    (pose_idx_a),
    .pose_idx_b    (pose_idx_b),
    .lo_rdata      (lo_rdata),
    .hi_rdata      (hi_rdata),
    .lo_pose_a     (lo_pose_a),
    .hi_pose_a     (hi_pose_a),
    .lo_pose_b     (lo_pose_b),
    .hi_pose_b     (hi_pose_b),
    .present       (present),
    .stored_flag   (stored_flag),
    .term          (term),
    .term_valid    (term_valid),
    .term_k        (term_k),
    .term_pass2    (term_pass2),
    .term_mask_a   (term_mask_a),
    .term_mask_b   (term_mask_b),
    .pt_valid      (pt_valid),
    .pt_kind       (pt_kind),
    .pt_x          (pt_x),
    .pt_y          (pt_y),
    .pt_z          (pt_z),
    .pt_ok         (pt_ok),
    .flag1         (flag1),
    .seg_valid     (seg_valid),
    .seg_a         (seg_a),
    .seg_b         (seg_b),
    .flag2         (flag2),
    .fin_valid     (fin_valid),
    .fin_keep      (fin_keep),
    .fin_member    (fin_member)
  );

  // -------------------------------------------------------------------------
  // Bank stand-ins
  // -------------------------------------------------------------------------
  // lo is bank INDEX and hi is bank INDEX + 1. The testbench loads words
  // through the same port in cycles without a lane access.
  reg        load_ce   = 1'b0;
  reg        load_high = 1'b0;
  reg [7:0]  load_addr = 8'd0;
  reg [33:0] load_data = 34'd0;

  wire lane_high = (m <= INDEX);
  wire lo_ce     = load_ce ? ~load_high : (bank_ce & ~lane_high);
  wire hi_ce     = load_ce ?  load_high : (bank_ce &  lane_high);

  tvu_sram bank_lo (
    .clk   (clk),
    .ce    (lo_ce),
    .we    (load_ce | bank_we),
    .addr  (load_ce ? load_addr : bank_addr),
    .wdata (load_ce ? load_data : bank_wdata),
    .rdata (lo_rdata)
  );

  tvu_sram bank_hi (
    .clk   (clk),
    .ce    (hi_ce),
    .we    (load_ce | bank_we),
    .addr  (load_ce ? load_addr : bank_addr),
    .wdata (load_ce ? load_data : bank_wdata),
    .rdata (hi_rdata)
  );

  reg [17:0] pose_lo [0:11];
  reg [17:0] pose_hi [0:11];
  integer    entry;

  initial begin
    for (entry = 0; entry < 12; entry = entry + 1) begin
      pose_lo[entry] = 18'd0;
      pose_hi[entry] = 18'd0;
    end
  end

  always @(posedge clk) begin
    lo_pose_a <= (pose_idx_a < 12) ? pose_lo[pose_idx_a] : 18'd0;
    lo_pose_b <= (pose_idx_b < 12) ? pose_lo[pose_idx_b] : 18'd0;
    hi_pose_a <= (pose_idx_a < 12) ? pose_hi[pose_idx_a] : 18'd0;
    hi_pose_b <= (pose_idx_b < 12) ? pose_hi[pose_idx_b] : 18'd0;
  end

  // -------------------------------------------------------------------------
  // Event player and checks
  // -------------------------------------------------------------------------
  integer     file;
  integer     status;
  string      line;
  integer     event_cycle;
  integer     event_code;
  reg [63:0]  field [0:4];
  reg         have_event;
  integer     cycle;
  integer     passed;
  integer     failed;
  integer     reported;
  reg         done;

  reg         expect_term;
  reg         ignore_term;
  reg [63:0]  expect_term_value;
  reg [3:0]   expect_term_k;
  reg         expect_term_pass2;
  reg         expect_term_mask_a;
  reg         expect_term_mask_b;
  reg         expect_write;
  reg [7:0]   expect_write_addr;
  reg [33:0]  expect_write_data;

  task automatic next_event;
    begin
      have_event = 1'b0;
      while (!have_event && !$feof(file)) begin
        status = $fgets(line, file);
        if (status > 0 && line[0] != "#") begin
          status = $sscanf(line, "%d %d %h %h %h %h %h", event_cycle, event_code,
                           field[0], field[1], field[2], field[3], field[4]);
          have_event = (status == 7);
        end
      end
    end
  endtask

  task automatic check(input reg condition, input [8*24-1:0] name);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (reported < 20) begin
          reported = reported + 1;
          $display("FAIL cycle %0d: %0s", cycle, name);
        end
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("events=%s", path)) begin
      path = "tests/cases/lane/lane_events.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %0s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    passed   = 0;
    failed   = 0;
    reported = 0;
    cycle    = 0;
    done     = 1'b0;
    next_event();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
  end

  always @(negedge clk) begin
    win_start    = 1'b0;
    trk_start    = 1'b0;
    pt_valid     = 1'b0;
    seg_valid    = 1'b0;
    fin_valid    = 1'b0;
    load_ce      = 1'b0;
    expect_term  = 1'b0;
    ignore_term  = 1'b0;
    expect_write = 1'b0;

    while (have_event && event_cycle == cycle) begin
      case (event_code)
        WIN: begin
          win_start     = 1'b1;
          m             = field[0][3:0];
          cfg_thresh    = field[1][15:0];
          cfg_min_depth = field[2][15:0];
        end
        TRK: begin
          trk_start = 1'b1;
          trk_id    = field[0][7:0];
        end
        PNT: begin
          pt_valid = 1'b1;
          pt_kind  = field[0][1:0];
          pt_x     = field[1][23:0];
          pt_y     = field[2][23:0];
          pt_z     = field[3][23:0];
          pt_ok    = field[4][0];
        end
        SEG: begin
          seg_valid = 1'b1;
          seg_a     = field[0][0];
          seg_b     = field[1][0];
        end
        FIN: begin
          fin_valid  = 1'b1;
          fin_keep   = field[0][0];
          fin_member = field[1][0];
        end
        MEM: begin
          load_ce   = 1'b1;
          load_high = field[0][0];
          load_addr = field[1][7:0];
          load_data = field[2][33:0];
        end
        POSE: begin
          if (field[0][0]) begin
            pose_hi[field[1][3:0]] = field[2][17:0];
          end else begin
            pose_lo[field[1][3:0]] = field[2][17:0];
          end
        end
        CHK_TERM: begin
          expect_term        = 1'b1;
          expect_term_value  = field[0];
          expect_term_k      = field[1][3:0];
          expect_term_pass2  = field[2][0];
          expect_term_mask_a = field[3][0];
          expect_term_mask_b = field[4][0];
        end
        IGN_TERM: begin
          ignore_term = 1'b1;
        end
        CHK_PRESENT: begin
          check(present === field[0][0] && stored_flag === field[1][0], "present/stored_flag");
        end
        CHK_FLAG1: begin
          check(flag1 === field[0][0], "flag1");
        end
        CHK_FLAG2: begin
          check(flag2 === field[0][0], "flag2");
        end
        CHK_WRITE: begin
          expect_write      = 1'b1;
          expect_write_addr = field[0][7:0];
          expect_write_data = field[1][33:0];
        end
        CHK_READ: begin
          check(bank_ce === 1'b1 && bank_we === 1'b0 && bank_addr === field[0][7:0], "bank read");
        end
        DONE: begin
          done = 1'b1;
        end
        default: begin
          check(1'b0, "unknown event");
        end
      endcase
      next_event();
    end

    if (!rst) begin
      if (expect_term) begin
        check(term_valid === 1'b1 && term_k === expect_term_k && term_pass2 === expect_term_pass2 &&
              term_mask_a === expect_term_mask_a && term_mask_b === expect_term_mask_b, "term control");
        if (!expect_term_value[40]) begin
          check(term === expect_term_value[36:0], "term value");
        end
      end else if (!ignore_term && term_valid !== 1'b0) begin
        check(1'b0, "unexpected term_valid");
      end
      if (expect_write) begin
        check(bank_ce === 1'b1 && bank_we === 1'b1 && bank_addr === expect_write_addr &&
              bank_wdata === expect_write_data, "write-back");
      end else if (bank_we !== 1'b0 || bank_ce === 1'bx) begin
        check(1'b0, "unexpected bank write");
      end
    end

    if (done || (!have_event && $feof(file))) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

endmodule
