// ===========================================================================
// tvu_reset_tb.v : four-state reset testbench for the control outputs
// ===========================================================================

`timescale 1ps / 1ps

module tvu_reset_tb;

  localparam CLK_HALF       = 470;
  localparam PCLK_HALF      = 5000;
  localparam CORE_RESET     = 6;
  localparam APB_RESET      = 5;
  localparam CHECK_FROM     = 4;
  localparam CORE_AFTER     = 1000;
  localparam APB_AFTER      = 100;
  localparam SYNC_STAGES    = 2;
  localparam SWEEP          = 256;
  localparam REPORT_LIMIT   = 10;

  // -------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // -------------------------------------------------------------------------

  reg clk  = 1'b0;
  reg pclk = 1'b0;

  // The odd clk half period is rounded to 470 ps and 471 ps.
  always begin
    #CLK_HALF clk = 1'b1;
    #(CLK_HALF + 1) clk = 1'b0;
  end

  always #PCLK_HALF pclk = ~pclk;

  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  wire         obs_ready;
  wire         pose_ready;
  wire         trk_valid;
  wire [127:0] trk_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  tvu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .obs_valid   (1'b0),
    .obs_ready   (obs_ready),
    .obs_data    (48'd0),
    .pose_valid  (1'b0),
    .pose_ready  (pose_ready),
    .pose_data   (64'd0),
    .trk_valid   (trk_valid),
    .trk_ready   (1'b1),
    .trk_data    (trk_data),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Cycle counts and reset release
  // -------------------------------------------------------------------------

  integer core_cycle = 0;
  integer apb_cycle  = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == CORE_RESET - 1)
      rst_n <= 1'b1;
  end

  always @(posedge pclk) begin
    apb_cycle <= apb_cycle + 1;
    if (apb_cycle == APB_RESET - 1)
      presetn <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Unknown values on the outputs
  // -------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their own clock, from
  // CHECK_FROM cycles into the reset to the end of the run.
  integer unknown_obs   = 0;
  integer unknown_pose  = 0;
  integer unknown_trk   = 0;
  integer unknown_scan  = 0;
  integer unknown_ready = 0;
  integer unknown_err   = 0;
  integer reports       = 0;

  task report_unknown;
    input [8*12-1:0] name;
    input [7:0]      value;
    input            bus;
    begin
      if (reports < REPORT_LIMIT && bus)
        $display("X %0s = %b at %0t ps", name, value, $time);
      else if (reports < REPORT_LIMIT)
        $display("X %0s = %b at %0t ps", name, value[0], $time);
      reports = reports + 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_cycle >= CHECK_FROM) begin
      if (^obs_ready === 1'bx) begin
        unknown_obs = unknown_obs + 1;
        report_unknown("obs_ready", {7'd0, obs_ready}, 1'b0);
      end
      if (^pose_ready === 1'bx) begin
        unknown_pose = unknown_pose + 1;
        report_unknown("pose_ready", {7'd0, pose_ready}, 1'b0);
      end
      if (^trk_valid === 1'bx) begin
        unknown_trk = unknown_trk + 1;
        report_unknown("trk_valid", {7'd0, trk_valid}, 1'b0);
      end
      if (^scan_out === 1'bx) begin
        unknown_scan = unknown_scan + 1;
        report_unknown("scan_out", scan_out, 1'b1);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_cycle >= CHECK_FROM) begin
      if (^apb_pready === 1'bx) begin
        unknown_ready = unknown_ready + 1;
        report_unknown("apb_pready", {7'd0, apb_pready}, 1'b0);
      end
      if (^apb_pslverr === 1'bx) begin
        unknown_err = unknown_err + 1;
        report_unknown("apb_pslverr", {7'd0, apb_pslverr}, 1'b0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Levels in reset and in the bank sweep
  // -------------------------------------------------------------------------

  // Both windows end SYNC_STAGES cycles late, because a released reset
  // reaches the units through the synchronizer.
  integer core_high    = 0;
  integer apb_high     = 0;
  integer obs_rise     = -1;
  integer pose_rise    = -1;

  always @(negedge clk) begin
    if (core_cycle >= CHECK_FROM && core_cycle < CORE_RESET + SYNC_STAGES + SWEEP) begin
      if (obs_ready !== 1'b0 || pose_ready !== 1'b0 || trk_valid !== 1'b0) begin
        core_high = core_high + 1;
        if (core_high <= REPORT_LIMIT)
          $display("links not low in reset or sweep at %0t ps", $time);
      end
    end
    if (obs_rise < 0 && obs_ready === 1'b1)
      obs_rise = core_cycle - CORE_RESET;
    if (pose_rise < 0 && pose_ready === 1'b1)
      pose_rise = core_cycle - CORE_RESET;
  end

  always @(negedge pclk) begin
    if (apb_cycle >= CHECK_FROM && apb_cycle < APB_RESET + SYNC_STAGES) begin
      if (apb_pready !== 1'b0) begin
        apb_high = apb_high + 1;
        $display("apb_pready not low in reset at %0t ps", $time);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------

  integer passed = 0;
  integer failed = 0;

  task result;
    input [8*40-1:0] name;
    input integer    count;
    begin
      if (count == 0) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: %0d samples", name, count);
      end
    end
  endtask

  initial begin
    wait (core_cycle >= CORE_RESET + CORE_AFTER && apb_cycle >= APB_RESET + APB_AFTER);
    @(negedge clk);
    $display("core checked for %0d clk cycles, APB for %0d pclk cycles", core_cycle - CHECK_FROM, apb_cycle - CHECK_FROM);
    $display("obs_ready rises %0d and pose_ready %0d clk cycles after rst_n", obs_rise, pose_rise);
    result("obs_ready known", unknown_obs);
    result("pose_ready known", unknown_pose);
    result("trk_valid known", unknown_trk);
    result("scan_out known", unknown_scan);
    result("apb_pready known", unknown_ready);
    result("apb_pslverr known", unknown_err);
    result("core links low in reset, sweep", core_high);
    result("apb_pready low in reset", apb_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
