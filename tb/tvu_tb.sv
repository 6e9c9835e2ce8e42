`timescale 1ns/1ps
// ===========================================================================
// tvu_tb.sv : self-checking testbench of the track verifier
// ===========================================================================

module tvu_tb;

  localparam int MAX_OBS     = 65536;
  localparam int MAX_POSE    = 16384;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_FRAMES  = 8192;
  localparam int MAX_ERRORS  = 200;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_THRESH    = 12'h004;
  localparam logic [11:0] ADDR_MIN_DEPTH = 12'h008;
  localparam logic [11:0] ADDR_SPLIT     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_COUNTS    = 12'h014;
  localparam logic [11:0] ADDR_SEGMENTS  = 12'h018;

  localparam logic [31:0] RESET_ID        = 32'h5456_0602;
  localparam logic [31:0] RESET_THRESH    = 32'h0000_0148;
  localparam logic [31:0] RESET_MIN_DEPTH = 32'h0000_0100;
  localparam logic [31:0] RESET_SPLIT     = 32'h0000_0002;

  localparam int PCLK_PS      = 10000;
  localparam int SWEEP_CYCLES = 256;
  localparam int TRACK_GRID   = 72;
  localparam int RECORD_DELAY = 302;
  localparam int QUIET_CYCLES = 2 + SWEEP_CYCLES;

  // ---------------------------------------------------------------------------
  // Pins and design
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         obs_valid;
  wire          obs_ready;
  logic [47:0]  obs_data;
  logic         pose_valid;
  wire          pose_ready;
  logic [63:0]  pose_data;
  wire          trk_valid;
  logic         trk_ready;
  wire  [127:0] trk_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  tvu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .obs_valid   (obs_valid),
    .obs_ready   (obs_ready),
    .obs_data    (obs_data),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .trk_valid   (trk_valid),
    .trk_ready   (trk_ready),
    .trk_data    (trk_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name;
  string       case_dir;
  string       case_name;
  string       second_case;
  string       case_list;
  int          seed;
  bit          check_timing;
  int          frame_drop_rounds;
  real         period_ns;
  int          period_ps;
  int          pclk_phase_ps;
  longint      max_cycles;

  int          errors;
  longint      cycle;
  longint      pclk_cycle;
  longint      last_progress;
  bit          finished;

  int unsigned random_flow;
  int unsigned random_obs;
  int unsigned random_pose;
  int unsigned random_sink;
  int unsigned random_junk;

  // strobes sample the pins 1 ps before each rising edge
  logic        strobe;
  logic        pstrobe;

  function automatic int unsigned step_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = step_random(state);
    return low + int'(value % unsigned'(high - low + 1));
  endfunction

  function automatic logic [63:0] junk64();
    logic [63:0] value;
    value[31:0]  = step_random(random_junk);
    value[63:32] = step_random(random_junk);
    return value;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 60)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (errors == 61)
      $display("ERROR further messages suppressed");
  endfunction

  function automatic string describe(input logic [127:0] word);
    return $sformatf("track %0d seg %s tag %0d inliers %0d mask %03h X %0d Y %0d Z %0d upper %08h",
                     word[92:85], word[93] ? "B" : "A", word[84:81], word[97:94], word[80:72],
                     $signed(word[23:0]), $signed(word[47:24]), $signed(word[71:48]), word[127:98]);
  endfunction

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  logic [47:0]  obs_beat        [0:MAX_OBS-1];
  logic [63:0]  pose_beat       [0:MAX_POSE-1];
  logic [127:0] record_expected [0:MAX_RECORDS-1];
  logic [31:0]  record_predicted[0:MAX_RECORDS-1];
  longint       record_cycle    [0:MAX_RECORDS-1];
  logic [31:0]  count_word      [0:2];
  logic [31:0]  cfg_word        [0:2];
  logic [3:0]   frame_tags      [0:MAX_FRAMES-1];
  int           frame_end_index [0:MAX_FRAMES-1];
  logic [3:0]   pose_tags       [0:MAX_FRAMES-1];
  int           pose_end_index  [0:MAX_FRAMES-1];
  logic [31:0]  segments_after  [0:MAX_FRAMES];

  int           obs_total;
  int           pose_total;
  int           record_total;
  bit           timing_loaded;
  bit           segments_loaded;

  // pairing outcome of the streams
  int           expect_windows;
  int           expect_frame_drops;
  int           expect_pose_drops;
  bit           expect_frame_waiting;
  bit           expect_pose_waiting;
  int           obs_required;
  int           pose_required;
  logic [31:0]  case_status;

  // Frames and poses pair by tag alone, so the outcome follows from the order of each stream.
  function automatic void pair_streams();
    int frames;
    int poses;
    int expected_beat;
    bit partial;
    logic [3:0] partial_tag;
    int f;
    int p;
    logic [3:0] distance;

    frames = 0;
    for (int i = 0; i < obs_total; i++) begin
      if (obs_beat[i][47]) begin
        if (frames < MAX_FRAMES) begin
          frame_tags[frames]      = obs_beat[i][3:0];
          frame_end_index[frames] = i;
        end
        frames = frames + 1;
      end
    end

    poses = 0;
    partial = 0;
    partial_tag = 0;
    expected_beat = 0;
    for (int i = 0; i < pose_total; i++) begin
      if (pose_beat[i][59:58] == 2'd0) begin
        partial       = 1;
        partial_tag   = pose_beat[i][57:54];
        expected_beat = 1;
      end else if (partial && pose_beat[i][59:58] == expected_beat[1:0] && pose_beat[i][57:54] == partial_tag) begin
        expected_beat = expected_beat + 1;
        if (expected_beat == 4) begin
          if (poses < MAX_FRAMES) begin
            pose_tags[poses]      = partial_tag;
            pose_end_index[poses] = i;
          end
          poses   = poses + 1;
          partial = 0;
        end
      end else begin
        partial = 0;
      end
    end

    if (frames > MAX_FRAMES || poses > MAX_FRAMES)
      fail($sformatf("case holds %0d frames and %0d poses, over the bench limit", frames, poses));

    expect_windows     = 0;
    expect_frame_drops = 0;
    expect_pose_drops  = 0;
    f = 0;
    p = 0;
    while (f < frames && p < poses && f < MAX_FRAMES && p < MAX_FRAMES) begin
      distance = pose_tags[p] - frame_tags[f];
      if (distance == 4'd0) begin
        expect_windows = expect_windows + 1;
        f = f + 1;
        p = p + 1;
      end else if (distance <= 4'd7) begin
        expect_frame_drops = expect_frame_drops + 1;
        f = f + 1;
      end else begin
        expect_pose_drops = expect_pose_drops + 1;
        p = p + 1;
      end
    end
    expect_frame_waiting = (f < frames);
    expect_pose_waiting  = (p < poses);
    obs_required  = expect_frame_waiting ? frame_end_index[f] + 1 : obs_total;
    pose_required = expect_pose_waiting ? pose_end_index[p] + 1 : pose_total;
  endfunction

  task automatic load_case(input string name);
    string base;

    base = {case_dir, "/", name};
    for (int i = 0; i < 3; i++) begin
      count_word[i] = 32'hFFFF_FFFF;
      cfg_word[i]   = 32'hFFFF_FFFF;
    end
    $readmemh({base, "/count.hex"}, count_word);
    $readmemh({base, "/cfg.hex"}, cfg_word);
    if (count_word[0] > MAX_OBS || count_word[1] > MAX_POSE || count_word[2] > MAX_RECORDS
        || cfg_word[2] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: count.hex or cfg.hex missing or over the bench limits", name));
      finish_run();
    end

    obs_total    = int'(count_word[0]);
    pose_total   = int'(count_word[1]);
    record_total = int'(count_word[2]);
    if (obs_total > 0)
      $readmemh({base, "/obs.hex"}, obs_beat, 0, obs_total - 1);
    if (pose_total > 0)
      $readmemh({base, "/pose.hex"}, pose_beat, 0, pose_total - 1);

    // a record can never have its upper bits set, so this marks a short file
    if (record_total > 0) begin
      record_expected[record_total - 1] = {128{1'b1}};
      $readmemh({base, "/rec.hex"}, record_expected, 0, record_total - 1);
      if (record_expected[record_total - 1] == {128{1'b1}})
        fail($sformatf("case %s: rec.hex is shorter than count.hex says", name));
    end

    timing_loaded = 0;
    if (check_timing && record_total > 0) begin
      record_predicted[record_total - 1] = 32'hFFFF_FFFF;
      $readmemh({base, "/cycle.hex"}, record_predicted, 0, record_total - 1);
      timing_loaded = (record_predicted[record_total - 1] != 32'hFFFF_FFFF);
      if (!timing_loaded)
        fail($sformatf("case %s: cycle.hex missing or short", name));
    end

    pair_streams();
    $display("case %s: %0d observation beats, %0d pose beats, %0d records, %0d windows, %0d frames and %0d poses dropped",
             name, obs_total, pose_total, record_total, expect_windows, expect_frame_drops, expect_pose_drops);

    // SEGMENTS after each window, one line a window
    segments_loaded = 0;
    if (expect_windows > 0 && expect_windows < MAX_FRAMES) begin
      segments_after[expect_windows - 1] = 32'hFFFF_FFFF;
      segments_after[expect_windows]     = 32'hFFFF_FFFF;
      $readmemh({case_dir, "/segments_windows/", name, ".hex"}, segments_after);
      segments_loaded = (segments_after[expect_windows - 1] != 32'hFFFF_FFFF)
                        && (segments_after[expect_windows] == 32'hFFFF_FFFF);
      if (!segments_loaded)
        fail($sformatf("case %s: segments_windows/%s.hex missing or not %0d lines", name, name, expect_windows));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset tracking at the pins
  // ---------------------------------------------------------------------------

  // Each reset passes two synchronizer stages, so its domain is in reset from the third low
  // sample until two samples after release. The bank sweep then keeps the core links low
  // for another 256 cycles.
  int     core_low_run;
  longint core_last_reset;
  bit     core_reset_seen;
  bit     core_quiet;
  bit     core_disturbed;
  int     core_recent_low;

  int     apb_low_run;
  longint apb_last_reset;
  bit     apb_reset_seen;
  bit     apb_quiet;

  // ---------------------------------------------------------------------------
  // Link drivers and their bookkeeping
  // ---------------------------------------------------------------------------

  bit          obs_enable;
  bit          obs_restart;
  int          obs_next;
  int          obs_gap_percent;
  int          obs_gap_left;
  bit          obs_taken;
  longint      obs_frame_end_cycle;
  longint      obs_first_cycle;
  logic [3:0]  obs_frame_end_tag;
  bit          obs_watch;

  bit          pose_enable;
  bit          pose_restart;
  int          pose_next;
  int          pose_gap_percent;
  int          pose_gap_left;
  bit          pose_taken;

  int          sink_mode;
  int          sink_stall_left;
  longint      sink_last_take;
  int          record_next;
  bit          trk_stalled;
  logic [127:0] trk_stalled_data;

  // window starts seen at the pins
  longint      rise_cycle [0:MAX_FRAMES-1];
  logic [3:0]  rise_tag   [0:MAX_FRAMES-1];
  int          rise_count;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_RATE   = 2;
  localparam int SINK_RATE_CYCLES = 60;

  // trk_valid in each cycle of a case, for the admission reference
  localparam int LINK_LOG = 1 << 21;
  bit           link_log [0:LINK_LOG-1];
  bit           link_logging;
  longint       link_log_base;
  longint       link_log_cycles;

  always @(negedge clk) begin
    if (obs_restart || !(obs_valid && !obs_taken && obs_enable)) begin
      if (obs_gap_left > 0) begin
        obs_gap_left = obs_gap_left - 1;
      end else if (obs_gap_percent > 0 && pick(random_obs, 0, 499) == 0) begin
        obs_gap_left = pick(random_obs, 20, 400);
      end
      if (obs_enable && obs_next < obs_total && obs_gap_left == 0
          && pick(random_obs, 0, 99) >= obs_gap_percent) begin
        obs_valid = 1'b1;
        obs_data  = obs_beat[obs_next];
      end else begin
        obs_valid = 1'b0;
        obs_data  = junk64();
      end
      obs_restart = 0;
    end
    obs_taken = 0;

    if (pose_restart || !(pose_valid && !pose_taken && pose_enable)) begin
      if (pose_gap_left > 0) begin
        pose_gap_left = pose_gap_left - 1;
      end else if (pose_gap_percent > 0 && pick(random_pose, 0, 499) == 0) begin
        pose_gap_left = pick(random_pose, 20, 400);
      end
      if (pose_enable && pose_next < pose_total && pose_gap_left == 0
          && pick(random_pose, 0, 99) >= pose_gap_percent) begin
        pose_valid = 1'b1;
        pose_data  = pose_beat[pose_next];
      end else begin
        pose_valid = 1'b0;
        pose_data  = junk64();
      end
      pose_restart = 0;
    end
    pose_taken = 0;

    case (sink_mode)
      SINK_RANDOM: begin
        if (sink_stall_left > 0) begin
          sink_stall_left = sink_stall_left - 1;
          trk_ready = 1'b0;
        end else if (pick(random_sink, 0, 999) < 3) begin
          sink_stall_left = pick(random_sink, 50, 1500);
          trk_ready = 1'b0;
        end else begin
          trk_ready = (pick(random_sink, 0, 99) < 60);
        end
      end
      SINK_RATE:
        trk_ready = (cycle >= sink_last_take + SINK_RATE_CYCLES);
      default:
        trk_ready = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Core monitors
  // ---------------------------------------------------------------------------

  always @(posedge strobe) begin

    // reset state
    if (!rst_n) begin
      core_low_run = core_low_run + 1;
      core_recent_low = 3;
    end else begin
      core_low_run = 0;
      if (core_recent_low > 0)
        core_recent_low = core_recent_low - 1;
    end
    if (core_low_run >= 3) begin
      core_reset_seen = 1;
      core_last_reset = cycle;
    end
    core_quiet     = core_reset_seen && (cycle - core_last_reset <= QUIET_CYCLES);
    core_disturbed = core_quiet || core_recent_low > 0;

    if (core_reset_seen) begin

      // outputs known and low in reset
      if ($isunknown({obs_ready, pose_ready, trk_valid}))
        fail("unknown value on obs_ready, pose_ready or trk_valid");
      if (trk_valid === 1'b1 && $isunknown(trk_data))
        fail("unknown bit in trk_data while trk_valid is high");
      if (core_quiet && (obs_ready !== 1'b0 || pose_ready !== 1'b0 || trk_valid !== 1'b0))
        fail($sformatf("core link output high in reset or bank sweep (obs_ready %b pose_ready %b trk_valid %b, %0d cycles after the last reset sample)",
                       obs_ready, pose_ready, trk_valid, cycle - core_last_reset));

      // record hold
      if (trk_stalled && !core_disturbed) begin
        if (trk_valid !== 1'b1)
          fail("trk_valid fell without a transfer");
        else if (trk_data !== trk_stalled_data)
          fail($sformatf("trk_data changed while stalled: was %032h now %032h", trk_stalled_data, trk_data));
      end
      trk_stalled      = (trk_valid === 1'b1) && !trk_ready;
      trk_stalled_data = trk_data;

      // observation link
      obs_taken = obs_valid && (obs_ready === 1'b1);
      if (obs_taken) begin
        last_progress = cycle;
        if (obs_next == 0)
          obs_first_cycle = cycle;
        if (obs_data[47]) begin
          obs_frame_end_cycle = cycle;
          obs_frame_end_tag   = obs_data[3:0];
          obs_watch           = 1;
        end
        obs_next = obs_next + 1;
      end
      if (obs_watch && cycle >= obs_frame_end_cycle + 2 && obs_ready === 1'b1) begin
        if (rise_count < MAX_FRAMES) begin
          rise_cycle[rise_count] = cycle;
          rise_tag[rise_count]   = obs_frame_end_tag;
        end
        rise_count = rise_count + 1;
        obs_watch  = 0;
      end

      // pose link
      pose_taken = pose_valid && (pose_ready === 1'b1);
      if (pose_taken) begin
        last_progress = cycle;
        pose_next = pose_next + 1;
      end

      // record link
      if (trk_valid === 1'b1 && trk_ready) begin
        last_progress  = cycle;
        sink_last_take = cycle;
        if (record_next >= record_total) begin
          fail($sformatf("unexpected record %0d (%0d expected): %032h = %s",
                         record_next, record_total, trk_data, describe(trk_data)));
        end else begin
          if (trk_data !== record_expected[record_next]) begin
            fail($sformatf("record %0d mismatch", record_next));
            if (errors <= 60) begin
              $display("      expected %032h = %s", record_expected[record_next], describe(record_expected[record_next]));
              $display("      got      %032h = %s", trk_data, describe(trk_data));
            end
          end
          record_cycle[record_next] = cycle;
        end
        record_next = record_next + 1;
      end

      if (link_logging) begin
        if (cycle - link_log_base < LINK_LOG)
          link_log[cycle - link_log_base] = (trk_valid === 1'b1);
        link_log_cycles = cycle - link_log_base + 1;
      end
    end

    // watchdog
    if (!finished && (cycle - last_progress > 60000 || cycle > max_cycles)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (observation %0d of %0d, pose %0d of %0d, record %0d of %0d)",
                     cycle - last_progress, obs_next, obs_total, pose_next, pose_total, record_next, record_total));
      finish_run();
    end
    if (!finished && errors > MAX_ERRORS)
      finish_run();
  end

  // ---------------------------------------------------------------------------
  // APB monitor and master
  // ---------------------------------------------------------------------------

  always @(posedge pstrobe) begin
    if (!presetn)
      apb_low_run = apb_low_run + 1;
    else
      apb_low_run = 0;
    if (apb_low_run >= 3) begin
      apb_reset_seen = 1;
      apb_last_reset = pclk_cycle;
    end
    apb_quiet = apb_reset_seen && (pclk_cycle - apb_last_reset <= 2);

    if (apb_reset_seen) begin
      if ($isunknown(apb_pready))
        fail("unknown value on apb_pready");
      if (apb_quiet && apb_pready !== 1'b0)
        fail("apb_pready high while the APB side is in reset");
      if (!apb_quiet && apb_psel && apb_penable && apb_pready !== 1'b1)
        fail($sformatf("apb_pready low in an access phase outside reset (address %03h)", apb_paddr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        fail("unknown value on apb_prdata or apb_pslverr");
      if (!apb_quiet && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %08h outside the access phase of a read", apb_prdata));
      if (!apb_quiet && !(apb_psel && apb_penable) && apb_pslverr !== 1'b0)
        fail("apb_pslverr high outside an access phase");
    end
  end

  bit apb_busy;
  int apb_waiting;

  // One transfer, setup and access phase driven at falling edges. A transfer that meets
  // presetn is abandoned and reported as aborted.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;

    // one transfer at a time, the SEGMENTS watch giving way to every other caller
    apb_waiting = apb_waiting + 1;
    while (apb_busy)
      @(negedge pclk);
    apb_waiting = apb_waiting - 1;
    apb_busy = 1;

    aborted   = 0;
    read_data = 0;
    error     = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pstrobe);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      if (!presetn) begin
        aborted = 1;
        break;
      end
      waits = waits + 1;
      if (waits > 16) begin
        fail($sformatf("APB transfer at %03h got no apb_pready", address));
        aborted = 1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = junk64();
    apb_pwdata  = junk64();
    apb_busy    = 0;
    if (!aborted && write && read_data !== 32'd0)
      fail($sformatf("apb_prdata %08h on a write to %03h, expected zero", read_data, address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;

    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (!aborted && error !== expect_error)
      fail($sformatf("write %08h to %03h: apb_pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    bit aborted;

    apb_transfer(1'b0, address, 32'd0, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %03h aborted", address));
    if (!aborted && error !== expect_error)
      fail($sformatf("read of %03h: apb_pslverr %b, expected %b", address, error, expect_error));
    if (!aborted && error && data !== 32'd0)
      fail($sformatf("read of %03h with apb_pslverr returned %08h, expected zero", address, data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    apb_read(address, data, 1'b0);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic write_cfg();
    apb_write(ADDR_THRESH,    cfg_word[0], 1'b0);
    apb_write(ADDR_MIN_DEPTH, cfg_word[1], 1'b0);
    apb_write(ADDR_SPLIT,     cfg_word[2], 1'b0);
    check_cfg("configuration read-back");
  endtask

  task automatic check_cfg(input string what);
    apb_expect(ADDR_THRESH,    {16'd0, cfg_word[0][15:0]}, what);
    apb_expect(ADDR_MIN_DEPTH, {16'd0, cfg_word[1][15:0]}, what);
    apb_expect(ADDR_SPLIT,     {29'd0, cfg_word[2][2:0]},  what);
  endtask

  task automatic check_reset_registers(input string what);
    apb_expect(ADDR_ID,        RESET_ID,        what);
    apb_expect(ADDR_THRESH,    RESET_THRESH,    what);
    apb_expect(ADDR_MIN_DEPTH, RESET_MIN_DEPTH, what);
    apb_expect(ADDR_SPLIT,     RESET_SPLIT,     what);
  endtask

  // ---------------------------------------------------------------------------
  // SEGMENTS watch
  // ---------------------------------------------------------------------------

  // SEGMENTS is read back to back while a case runs. The core holds the count of a finished
  // window from gate two of its last track to gate one of the next window's first track,
  // about 120 clk cycles, which is longer than a handshake round trip (about six pclk
  // cycles). Every window's model value must therefore show in some read. Both fields only
  // rise, since no case brings a counter near its wrap (the unit bench covers the wrap).
  bit          segments_watch;
  bit          segments_pause;
  bit          segments_blind;
  int          segments_epoch;
  int          segments_next;
  int          segments_missed;
  int          segments_reads;
  logic [31:0] segments_last;

  function automatic bit segments_within(input logic [31:0] value, input logic [31:0] limit);
    return value[15:0] <= limit[15:0] && value[31:16] <= limit[31:16];
  endfunction

  // model value after the given number of windows
  function automatic logic [31:0] segments_model(input int windows);
    return (windows == 0) ? 32'd0 : segments_after[windows - 1];
  endfunction

  // While blind (presetn nearby), zero reads are the cleared APB copy and windows may
  // end unseen.
  function automatic void check_segments(input logic [31:0] value, input string what);
    segments_reads = segments_reads + 1;
    if (segments_blind && value == 32'd0)
      return;
    if (!segments_within(segments_last, value))
      fail($sformatf("%s: SEGMENTS %08h after %08h, a count went back", what, value, segments_last));
    if (!segments_within(value, segments_model(expect_windows)))
      fail($sformatf("%s: SEGMENTS %08h beyond the model's %08h for the whole case", what, value,
                     segments_model(expect_windows)));
    while (segments_next < expect_windows && !segments_within(value, segments_after[segments_next])) begin
      if (segments_blind)
        segments_missed = segments_missed + 1;
      else
        fail($sformatf("%s: SEGMENTS went from %08h to %08h without the model's %08h after window %0d",
                       what, segments_last, value, segments_after[segments_next], segments_next + 1));
      segments_next = segments_next + 1;
    end
    if (!segments_within(segments_model(segments_next), value))
      fail($sformatf("%s: SEGMENTS %08h below the model's %08h after window %0d", what, value,
                     segments_model(segments_next), segments_next));
    while (segments_next < expect_windows && value == segments_after[segments_next])
      segments_next = segments_next + 1;
    segments_last = value;
  endfunction

  function automatic void segments_start();
    segments_epoch  = segments_epoch + 1;
    segments_watch  = segments_loaded;
    segments_pause  = 0;
    segments_blind  = 0;
    segments_next   = 0;
    segments_missed = 0;
    segments_reads  = 0;
    segments_last   = 32'd0;
  endfunction

  function automatic void segments_stop();
    segments_epoch = segments_epoch + 1;
    segments_watch = 0;
  endfunction

  task automatic watch_segments();
    logic [31:0] value;
    bit error;
    bit aborted;
    int epoch;

    forever begin
      while (!segments_watch || segments_pause || apb_busy || apb_waiting > 0)
        @(negedge pclk);
      epoch = segments_epoch;
      apb_transfer(1'b0, ADDR_SEGMENTS, 32'd0, value, error, aborted);
      if (epoch == segments_epoch && segments_watch && !aborted) begin
        if (error)
          fail("SEGMENTS read completed with apb_pslverr");
        else
          check_segments(value, "watch");
      end
    end
  endtask

  // Started from an initial of its own. Forked from the main initial, Verilator 5.046 turned
  // the stream random states into locals of their always block, and the streams stalled.
  initial watch_segments();

  // The core is idle and the handshake has carried its last status: the read must give the
  // model's final value, and every window's value must have shown.
  task automatic finish_segments(input string name);
    logic [31:0] value;

    if (!segments_watch) begin
      if (segments_loaded)
        fail($sformatf("case %s: SEGMENTS not watched", name));
      return;
    end
    segments_pause = 1;
    apb_read(ADDR_SEGMENTS, value, 1'b0);
    check_segments(value, {"case ", name, " end"});
    if (value !== segments_model(expect_windows))
      fail($sformatf("case %s: SEGMENTS %08h, model %08h", name, value, segments_model(expect_windows)));
    if (segments_next != expect_windows)
      fail($sformatf("case %s: SEGMENTS model values shown after %0d of %0d windows", name, segments_next, expect_windows));
    $display("case %s: SEGMENTS %08h, model value seen after %0d of %0d windows (%0d ended near presetn), %0d reads",
             name, value, expect_windows - segments_missed, expect_windows, segments_missed, segments_reads);
    segments_stop();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  task automatic run_clk();
    int high_ps;

    high_ps = period_ps / 2;
    forever begin
      cycle = cycle + 1;
      clk    = 1'b1;
      strobe = 1'b0;
      #(high_ps * 0.001);
      clk = 1'b0;
      #((period_ps - high_ps - 1) * 0.001);
      strobe = 1'b1;
      #0.001;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ps * 0.001);
    forever begin
      pclk_cycle  = pclk_cycle + 1;
      pclk    = 1'b1;
      pstrobe = 1'b0;
      #(PCLK_PS * 0.0005);
      pclk = 1'b0;
      #((PCLK_PS / 2 - 1) * 0.001);
      pstrobe = 1'b1;
      #0.001;
    end
  endtask

  // rst_n low for exactly the given number of clk samples, edges placed inside the low phase
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    #(pick(random_flow, 30, 400) * 0.001);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #(pick(random_flow, 30, 400) * 0.001);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    @(negedge pclk);
    #(pick(random_flow, 100, 4500) * 0.001);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    #(pick(random_flow, 100, 4500) * 0.001);
    presetn = 1'b1;
  endtask

  // Both resets, rst_n placed inside the presetn pulse so that the APB side is released last
  // and its first read comes before any handshake can complete.
  task automatic pulse_both(input int core_cycles, input int apb_cycles);
    int room_ps;
    int lead_ps;
    int fit;

    fit = ((apb_cycles - 1) * PCLK_PS - 2000) / period_ps - 2;
    if (core_cycles > fit)
      core_cycles = fit;
    room_ps = (apb_cycles - 1) * PCLK_PS - 1000 - (core_cycles + 2) * period_ps;
    lead_ps = pick(random_flow, 0, (room_ps > 0) ? room_ps : 0);
    fork
      pulse_apb_reset(apb_cycles);
      begin
        #(lead_ps * 0.001);
        pulse_core_reset(core_cycles);
      end
    join
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Case runs
  // ---------------------------------------------------------------------------

  task automatic start_streams(input int obs_gaps, input int pose_gaps, input int sink);
    @(posedge clk);
    obs_next         = 0;
    pose_next        = 0;
    record_next      = 0;
    rise_count       = 0;
    obs_watch        = 0;
    obs_gap_percent  = obs_gaps;
    pose_gap_percent = pose_gaps;
    obs_gap_left     = 0;
    pose_gap_left    = 0;
    sink_mode        = sink;
    sink_stall_left  = 0;
    sink_last_take   = cycle;
    obs_enable       = 1;
    pose_enable      = 1;
    obs_restart      = 1;
    pose_restart     = 1;
    last_progress    = cycle;
    link_log_base    = cycle;
    link_log_cycles  = 0;
    link_logging     = 1;
    segments_start();
  endtask

  task automatic stop_streams();
    segments_stop();
    link_logging = 0;
    @(posedge clk);
    obs_enable  = 0;
    pose_enable = 0;
  endtask

  // Wait until every record is in and the windows are counted, then drain and check the status.
  task automatic finish_case(input string name);
    logic [31:0] counts;
    logic [31:0] status;
    logic [31:0] expect_status;
    logic [31:0] expect_counts;
    bit done;
    int polls;

    done = 0;
    polls = 0;
    while (!done) begin
      wait_cycles(1024);
      if (record_next >= record_total) begin
        apb_read(ADDR_COUNTS, counts, 1'b0);
        done = (counts[15:0] == expect_windows[15:0]);
        polls = polls + 1;
        if (!done && polls > 40) begin
          fail($sformatf("case %s: COUNTS %08h long after the last record, %0d windows expected", name, counts, expect_windows));
          done = 1;
        end
      end
    end

    sink_mode = SINK_ALWAYS;
    wait_cycles(400);
    if (record_next != record_total)
      fail($sformatf("case %s: %0d records received, %0d expected", name, record_next, record_total));
    if (obs_next < obs_required || obs_next > obs_total)
      fail($sformatf("case %s: %0d observation beats taken, %0d expected", name, obs_next, obs_required));
    if (pose_next < pose_required || pose_next > pose_total)
      fail($sformatf("case %s: %0d pose beats taken, %0d expected", name, pose_next, pose_required));

    expect_status = {8'd0, expect_pose_drops[7:0], expect_frame_drops[7:0], 4'd0,
                     expect_pose_waiting, expect_frame_waiting, 1'b0, 1'b1};
    expect_counts = {record_total[15:0], expect_windows[15:0]};
    apb_read(ADDR_STATUS, status, 1'b0);
    apb_read(ADDR_COUNTS, counts, 1'b0);
    case_status = expect_status;
    if (status !== expect_status)
      fail($sformatf("case %s: STATUS %08h, expected %08h", name, status, expect_status));
    if (counts !== expect_counts)
      fail($sformatf("case %s: COUNTS %08h, expected %08h", name, counts, expect_counts));
    $display("case %s finished at cycle %0d: %0d records, STATUS %08h, COUNTS %08h", name, cycle, record_next, status, counts);
    finish_segments(name);
  endtask

  // Cycle of each record against the prediction, counted from the first window start.
  task automatic check_record_timing(input string name);
    longint start;
    int wrong;

    if (!timing_loaded || record_total == 0)
      return;
    start = record_cycle[0] - longint'(record_predicted[0]);
    wrong = 0;
    for (int i = 0; i < record_total; i++) begin
      if (record_cycle[i] - start != longint'(record_predicted[i])) begin
        wrong = wrong + 1;
        if (wrong <= 5)
          fail($sformatf("case %s: record %0d left at window cycle %0d, predicted %0d",
                         name, i, record_cycle[i] - start, record_predicted[i]));
      end
    end
    if (rise_count > 0 && rise_cycle[0] < start)
      fail($sformatf("case %s: obs_ready rose at cycle %0d, before the window start %0d", name, rise_cycle[0], start));
    $display("case %s: record timing checked, first window start at cycle %0d, %0d records off", name, start, wrong);
  endtask

  // Reset both domains, configure, and run one case to its end.
  task automatic run_case(input string name, input int obs_gaps, input int pose_gaps, input int sink);
    load_case(name);
    $display("case %s: gaps %0d%% on obs, %0d%% on pose, sink mode %0d", name, obs_gaps, pose_gaps, sink);
    stop_streams();
    pulse_both(pick(random_flow, 4, 24), pick(random_flow, 4, 8));
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after presetn");
    check_reset_registers("reset values");
    write_cfg();
    wait_cycles(400);
    start_streams(obs_gaps, pose_gaps, sink);
    finish_case(name);
    check_record_timing(name);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Window start is taken at the pins as the first cycle after the frame end's extra beat in
  // which obs_ready is high again, since obs_ready stays low from a frame end until its window
  // starts. That rise may lag the internal start, so the start of each window is also derived
  // from its first segment A record (track n leaves 302 + 72 n cycles after the start when no
  // start is held back), and the earlier of the two is used.
  task automatic test_workload();
    int     window;
    int     first;
    int     last;
    int     previous;
    longint start;
    longint derived;
    longint interval;
    longint worst_interval;
    longint worst_window;
    longint span;
    longint tracks;

    case_name = (case_name == "") ? "workload" : case_name;
    run_case(case_name, 0, 0, SINK_ALWAYS);
    if (expect_frame_drops != 0 || expect_pose_drops != 0)
      fail("workload case drops frames or poses");

    worst_interval = 0;
    worst_window   = 0;
    first = 0;
    for (window = 0; window < rise_count && window < MAX_FRAMES; window++) begin
      while (first < record_total && record_cycle[first] < rise_cycle[window])
        first = first + 1;
      last = first;
      while (last < record_total && (window + 1 >= rise_count || record_cycle[last] < rise_cycle[window + 1]))
        last = last + 1;
      if (last == first)
        continue;

      start = rise_cycle[window];
      derived = record_cycle[first] - RECORD_DELAY - TRACK_GRID * longint'(record_expected[first][92:85])
                - longint'(record_expected[first][93]);
      if (derived < start)
        start = derived;
      if (rise_cycle[window] < derived)
        fail($sformatf("window %0d: obs_ready rose at cycle %0d, before the start %0d that its records give",
                       window, rise_cycle[window], derived));
      if (rise_tag[window] !== record_expected[first][84:81])
        fail($sformatf("window %0d: frame tag %0d, records carry tag %0d", window, rise_tag[window], record_expected[first][84:81]));

      span = record_cycle[last - 1] - start;
      if (span > worst_window)
        worst_window = span;

      previous = -1;
      for (int i = first; i < last; i++) begin
        if (record_expected[i][93])
          continue;
        if (previous >= 0) begin
          tracks = longint'(record_expected[i][92:85]) - longint'(record_expected[previous][92:85]);
          if (tracks > 0) begin
            interval = (record_cycle[i] - record_cycle[previous] + tracks - 1) / tracks;
            if (interval > worst_interval)
              worst_interval = interval;
          end
        end
        previous = i;
      end
      $display("window %0d: start %0d (obs_ready rise %0d), records %0d to %0d, last at +%0d",
               window, start, rise_cycle[window], first, last - 1, record_cycle[last - 1] - start);
    end

    if (worst_interval == 0 || worst_window == 0)
      fail("workload gave no steady state to measure");
    $display("FIGURE track_interval_cycles %0d", worst_interval);
    $display("FIGURE window_cycles %0d", worst_window);
  endtask

  // every case of a comma-separated list, each from reset
  task automatic test_cases();
    string name;
    int start;
    int cases;

    start = 0;
    cases = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        name = case_list.substr(start, i - 1);
        start = i + 1;
        if (name.len() > 0) begin
          run_case(name, 0, 0, SINK_ALWAYS);
          cases = cases + 1;
        end
      end
    end
    if (cases == 0)
      fail("no case given");
  endtask

  // ---------------------------------------------------------------------------
  // Admission reference
  // ---------------------------------------------------------------------------

  // The rules of the Interface specification, section 4 (a track starts at a grid point only
  // when the record FIFO of 16 entries has two free entries for every track in flight, the
  // new one included, as it stands 4 cycles before the grid point), and of the Block
  // specification, section 6.3 (grid points at W + 4 + 72 g, records written at cycles 297
  // (A) and 298 (B) of their track and shown in the next cycle, the next window in the cycle
  // after the last write-back, cycle 300 of the last track). From the cycles in which the
  // sink took each record, the reference decides every admission and gives the cycle in
  // which each record must reach trk_valid: its own cycle, or the cycle after the previous
  // record's transfer if that is later. A track is in flight from its grid point until its
  // records are written, also when it has none; a record counts in the FIFO from the cycle
  // in which it is written to the cycle of its transfer, that cycle included. It needs
  // streams without gaps and a case without drops, so that each window starts as soon as
  // the previous one has finished, and the first record to leave an empty FIFO gives the
  // start of its window. It counts the grid points at which the free entries equal the
  // need and those at which they are one short, and fails unless both occur.
  longint rec_shown [0:MAX_RECORDS-1];
  int     admission_equal [0:4];
  int     admission_short [0:4];

  function automatic bit link_valid(input longint at);
    if (at < link_log_base || at - link_log_base >= link_log_cycles || at - link_log_base >= LINK_LOG)
      return 1'b0;
    return link_log[at - link_log_base];
  endfunction

  task automatic check_admission(input string name);
    int         track_first [0:255];
    int         track_count [0:255];
    bit         admitted [0:3];
    int         window;
    int         first_window;
    int         rec;
    int         assigned;
    int         written;
    int         taken;
    int         next_track;
    int         last_slot;
    int         slot;
    int         in_flight;
    int         free_entries;
    int         need;
    int         track;
    int         previous_track;
    int         wrong;
    int         equal_total;
    int         short_total;
    logic [3:0] tag;
    longint     start;
    longint     sample;
    longint     first_rise;
    longint     due;
    longint     rise;

    for (int k = 0; k < 5; k++) begin
      admission_equal[k] = 0;
      admission_short[k] = 0;
    end
    if (record_total == 0 || record_next != record_total) begin
      fail($sformatf("case %s: admission reference needs every record, %0d of %0d received", name, record_next, record_total));
      return;
    end
    if (expect_frame_drops != 0 || expect_pose_drops != 0 || expect_windows > MAX_FRAMES) begin
      fail($sformatf("case %s: admission reference needs a case without drops", name));
      return;
    end
    if (link_log_cycles == 0 || link_log_cycles > LINK_LOG) begin
      fail($sformatf("case %s: link log holds %0d cycles, outside 1 to %0d", name, link_log_cycles, LINK_LOG));
      return;
    end

    // the window of the first record, and its start from the first rise of trk_valid
    first_window = -1;
    for (int k = 0; k < expect_windows && first_window < 0; k++)
      if (frame_tags[k] == record_expected[0][84:81])
        first_window = k;
    first_rise = -1;
    for (longint c = 0; c < link_log_cycles && first_rise < 0; c++)
      if (link_log[c])
        first_rise = link_log_base + c;
    if (first_window < 0 || first_rise < 0) begin
      fail($sformatf("case %s: admission reference finds no window for record 0 or no rise of trk_valid", name));
      return;
    end
    start = first_rise - (4 + TRACK_GRID * longint'(record_expected[0][92:85]) + 298 + longint'(record_expected[0][93]));

    rec      = 0;
    assigned = 0;
    written  = 0;
    taken    = 0;
    for (window = first_window; window < expect_windows; window++) begin
      tag = frame_tags[window];
      if (window + 1 < expect_windows && frame_tags[window + 1] == tag) begin
        fail($sformatf("case %s: windows %0d and %0d share tag %0d, which the admission reference cannot tell apart", name, window, window + 1, tag));
        return;
      end

      // this window's records, in track order
      for (int t = 0; t < 256; t++) begin
        track_first[t] = -1;
        track_count[t] = 0;
      end
      previous_track = -1;
      while (rec < record_total && record_expected[rec][84:81] == tag) begin
        track = int'(record_expected[rec][92:85]);
        if (track < previous_track || (track == previous_track && !record_expected[rec][93])) begin
          fail($sformatf("case %s: record %0d out of track order, which the admission reference cannot follow", name, rec));
          return;
        end
        if (track_count[track] == 0)
          track_first[track] = rec;
        track_count[track] = track_count[track] + 1;
        previous_track = track;
        rec = rec + 1;
      end

      // one admission decision at each grid point
      for (int k = 0; k < 4; k++)
        admitted[k] = 0;
      next_track = 0;
      last_slot  = 0;
      slot       = 0;
      while (next_track < 256) begin
        sample = start + TRACK_GRID * longint'(slot);
        while (written < assigned && rec_shown[written] - 1 <= sample)
          written = written + 1;
        while (taken < record_total && record_cycle[taken] < sample)
          taken = taken + 1;
        in_flight    = int'(admitted[0]) + int'(admitted[1]) + int'(admitted[2]) + int'(admitted[3]);
        free_entries = 16 - (written - taken);
        need         = 2 * (in_flight + 1);
        if (free_entries < 0 || free_entries > 16) begin
          fail($sformatf("case %s: admission reference counts %0d free entries at window %0d grid point %0d", name, free_entries, window, slot));
          return;
        end
        if (free_entries == need)
          admission_equal[in_flight] = admission_equal[in_flight] + 1;
        if (free_entries == need - 1)
          admission_short[in_flight] = admission_short[in_flight] + 1;
        admitted[slot % 4] = (free_entries >= need);
        if (free_entries >= need) begin
          if (track_count[next_track] > 0) begin
            if (track_first[next_track] != assigned) begin
              fail($sformatf("case %s: admission reference lost the record order at track %0d of window %0d", name, next_track, window));
              return;
            end
            for (int j = track_first[next_track]; j < track_first[next_track] + track_count[next_track]; j++)
              rec_shown[j] = start + 4 + TRACK_GRID * longint'(slot) + 298 + longint'(record_expected[j][93]);
            assigned = assigned + track_count[next_track];
          end
          last_slot  = slot;
          next_track = next_track + 1;
        end
        slot = slot + 1;
        if (slot > 256 + 100000) begin
          fail($sformatf("case %s: admission reference finds window %0d unfinished after %0d grid points", name, window, slot));
          return;
        end
      end
      start = start + 4 + TRACK_GRID * longint'(last_slot) + 300;
    end
    if (rec != record_total || assigned != record_total) begin
      fail($sformatf("case %s: admission reference placed %0d of %0d records in windows", name, assigned, record_total));
      return;
    end

    // each record reaches trk_valid in the cycle that the reference gives
    wrong = 0;
    for (int i = 0; i < record_total; i++) begin
      due = rec_shown[i];
      if (i > 0 && record_cycle[i - 1] + 1 > due)
        due = record_cycle[i - 1] + 1;
      rise = (i > 0) ? record_cycle[i - 1] + 1 : link_log_base;
      while (rise <= record_cycle[i] && !link_valid(rise))
        rise = rise + 1;
      if (rise != due) begin
        wrong = wrong + 1;
        if (wrong <= 5)
          fail($sformatf("case %s: record %0d (%s) reached trk_valid at cycle %0d, the admission reference gives %0d",
                         name, i, describe(record_expected[i]), rise, due));
      end
    end

    equal_total = 0;
    short_total = 0;
    for (int k = 0; k < 5; k++) begin
      equal_total = equal_total + admission_equal[k];
      short_total = short_total + admission_short[k];
    end
    $display("case %s: admission reference, %0d records, %0d off; free entries equal to the need at %0d %0d %0d %0d %0d and one short at %0d %0d %0d %0d %0d grid points, 0 to 4 tracks in flight",
             name, record_total, wrong,
             admission_equal[0], admission_equal[1], admission_equal[2], admission_equal[3], admission_equal[4],
             admission_short[0], admission_short[1], admission_short[2], admission_short[3], admission_short[4]);
    if (equal_total == 0 || short_total == 0)
      fail($sformatf("case %s: the sink never brought the FIFO to the admission bound (%0d grid points at it, %0d one short)", name, equal_total, short_total));
  endtask

  // random gaps and stalls on every link, then a sink at one record every 60 cycles
  task automatic test_backpressure();
    run_case(case_name, pick(random_flow, 20, 50), pick(random_flow, 20, 50), SINK_RANDOM);
    run_case(case_name, 0, 0, SINK_RATE);
  endtask

  // Streams without gaps into a sink that stalls at random, each record's cycle held to the
  // admission reference.
  task automatic test_admission();
    run_case(case_name, 0, 0, SINK_RANDOM);
    check_admission(case_name);
  endtask

  task automatic test_random();
    run_case(case_name, pick(random_flow, 0, 60), pick(random_flow, 0, 60), pick(random_flow, 0, 1));
  endtask

  // Wait until records flow, then a random number of cycles more.
  task automatic wait_records(input int low, input int high);
    int settle;

    settle = pick(random_flow, low, high);
    while (record_next == 0)
      wait_cycles(16);
    wait_cycles(settle);
  endtask

  // rst_n alone in mid-traffic. The sources keep offering through the reset, and the next
  // case is offered from the first cycle after release. Its configuration is written while
  // rst_n is low. When it differs from the running one, poses are held back until the
  // handshake has carried it, since a window started earlier would rightly use the old one.
  // The reset comes once both SEGMENTS fields are above zero. Poses are also held back
  // until SEGMENTS has been read in the first status that the handshake brings after the
  // reset, which must give the model's value for no track.
  task automatic test_core_reset();
    logic [31:0] first_cfg [0:2];
    logic [31:0] next_cfg [0:2];
    logic [31:0] counts;
    logic [31:0] value;
    bit same_cfg;
    int low_cycles;
    int polls;
    longint release_cycle;

    run_case_start(case_name);
    wait_records(0, 6000);
    while (segments_last[15:0] == 16'd0 || segments_last[31:16] == 16'd0) begin
      if (!segments_watch || segments_next >= expect_windows) begin
        fail($sformatf("case %s: SEGMENTS %08h, no track split and segment dropped before rst_n", case_name, segments_last));
        break;
      end
      wait_cycles(256);
    end
    wait_cycles(pick(random_flow, 0, 6000));
    apb_read(ADDR_COUNTS, counts, 1'b0);
    if (counts == 32'd0)
      fail("COUNTS zero before rst_n, so the status after it cannot be told apart");
    second_case = (second_case == "") ? case_name : second_case;
    for (int i = 0; i < 3; i++) begin
      first_cfg[i] = cfg_word[i];
      next_cfg[i]  = 32'hFFFF_FFFF;
    end
    $readmemh({case_dir, "/", second_case, "/cfg.hex"}, next_cfg);
    same_cfg = (first_cfg[0] == next_cfg[0]) && (first_cfg[1] == next_cfg[1]) && (first_cfg[2] == next_cfg[2]);
    low_cycles = pick(random_flow, 4, 24);
    $display("rst_n asserted for %0d cycles at cycle %0d with %0d records in, SEGMENTS %08h",
             low_cycles, cycle, record_next, segments_last);
    segments_stop();

    fork
      begin
        @(negedge clk);
        #(pick(random_flow, 30, 400) * 0.001);
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        load_case(second_case);
        obs_next     = 0;
        pose_next    = 0;
        record_next  = 0;
        rise_count   = 0;
        obs_watch    = 0;
        obs_restart  = 1;
        pose_restart = 1;
        pose_enable  = 0;
        @(negedge clk);
        #(pick(random_flow, 30, 400) * 0.001);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        @(negedge rst_n);
        apb_expect(ADDR_THRESH, {16'd0, first_cfg[0][15:0]}, "THRESH kept across rst_n");
        apb_write(ADDR_THRESH,    next_cfg[0], 1'b0);
        apb_write(ADDR_MIN_DEPTH, next_cfg[1], 1'b0);
        apb_write(ADDR_SPLIT,     next_cfg[2], 1'b0);
      end
    join
    check_cfg_values(next_cfg, "configuration written across rst_n");

    // first status after the reset: COUNTS was above zero before it
    polls = 0;
    counts = 32'hFFFF_FFFF;
    while (counts !== 32'd0 && polls < 40) begin
      apb_read(ADDR_COUNTS, counts, 1'b0);
      polls = polls + 1;
    end
    apb_read(ADDR_SEGMENTS, value, 1'b0);
    if (counts !== 32'd0 || value !== segments_model(0))
      fail($sformatf("first status after rst_n: COUNTS %08h SEGMENTS %08h, model %08h", counts, value, segments_model(0)));
    $display("SEGMENTS %08h in the first status after rst_n, %0d COUNTS reads", value, polls);
    segments_start();
    check_segments(value, "after rst_n");

    if (!same_cfg)
      wait_cycles(200);
    pose_enable = 1;
    while (obs_next == 0)
      wait_cycles(1);
    $display("first observation beat taken %0d cycles after rst_n release", obs_first_cycle - release_cycle);
    finish_case(second_case);
  endtask

  task automatic check_cfg_values(input logic [31:0] values [0:2], input string what);
    apb_expect(ADDR_THRESH,    {16'd0, values[0][15:0]}, what);
    apb_expect(ADDR_MIN_DEPTH, {16'd0, values[1][15:0]}, what);
    apb_expect(ADDR_SPLIT,     {29'd0, values[2][2:0]},  what);
  endtask

  // start a case from reset without waiting for its end
  task automatic run_case_start(input string name);
    load_case(name);
    stop_streams();
    pulse_both(pick(random_flow, 4, 24), pick(random_flow, 4, 8));
    write_cfg();
    wait_cycles(400);
    start_streams(0, 0, SINK_ALWAYS);
  endtask

  // presetn alone in mid-traffic with a write racing it
  task automatic test_apb_reset();
    logic [31:0] status;
    logic [31:0] value;
    int delay_ps;
    int polls;

    run_case_start(case_name);
    wait_records(0, 9000);
    delay_ps = pick(random_flow, 0, 30000);
    $display("presetn asserted %0d ps into a write, cycle %0d, %0d records in", delay_ps, cycle, record_next);
    segments_blind = 1;
    segments_pause = 1;
    while (apb_busy)
      @(negedge pclk);
    fork
      apb_write(ADDR_THRESH, step_random(random_flow), 1'b0);
      begin
        #(delay_ps * 0.001);
        @(negedge pclk);
        #(pick(random_flow, 100, 4500) * 0.001);
        presetn = 1'b0;
        repeat (pick(random_flow, 4, 8)) @(posedge pclk);
        @(negedge pclk);
        #(pick(random_flow, 100, 4500) * 0.001);
        presetn = 1'b1;
      end
    join

    // first access right after release
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status !== 32'd0)
      fail($sformatf("STATUS %08h in the first access after presetn, expected zero", status));
    check_reset_registers("registers after presetn");
    write_cfg();

    // the core kept counting: the watch goes on once the copy is back
    polls = 0;
    value = 32'd0;
    while (value === 32'd0 && polls < 40) begin
      apb_read(ADDR_SEGMENTS, value, 1'b0);
      polls = polls + 1;
    end
    check_segments(value, "after presetn");
    $display("SEGMENTS %08h after presetn in mid-traffic", value);
    segments_blind = 0;
    segments_pause = 0;
    finish_case(case_name);

    // Presetn alone with the core idle, SEGMENTS first: zero until a handshake brings the
    // core's counts. A reset in mid-traffic would also hand the reset configuration to the
    // next window.
    pulse_apb_reset(pick(random_flow, 4, 8));
    apb_read(ADDR_SEGMENTS, value, 1'b0);
    if (value !== 32'd0)
      fail($sformatf("SEGMENTS %08h in the first access after presetn, expected zero", value));
    polls = 0;
    while (value === 32'd0 && polls < 40) begin
      apb_read(ADDR_SEGMENTS, value, 1'b0);
      polls = polls + 1;
    end
    if (value !== segments_model(expect_windows))
      fail($sformatf("SEGMENTS %08h after presetn and a handshake, model %08h", value, segments_model(expect_windows)));
    $display("SEGMENTS %08h after presetn with the core idle, %0d reads of zero before it", value, polls);
  endtask

  // Both resets at their minimum length from a random state, then each reset at every
  // cycle offset of the configuration handshake.
  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] value;
    int polls;

    // random start state
    run_case_start(case_name);
    wait_records(0, 20000);
    $display("minimum resets at cycle %0d with %0d records in", cycle, record_next);
    stop_streams();
    pulse_both(4, 4);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after presetn");
    check_reset_registers("reset values after minimum resets");
    write_cfg();
    wait_cycles(400);
    start_streams(0, 0, SINK_ALWAYS);
    finish_case(case_name);

    // presetn at each pclk offset after a presetn release
    stop_streams();
    for (int offset = 0; offset < 12; offset++) begin
      pulse_apb_reset(4);
      repeat (offset) @(posedge pclk);
      #(pick(random_flow, 0, 9000) * 0.001);
      pulse_apb_reset(4);
      apb_expect(ADDR_STATUS, 32'd0, "STATUS after presetn");
      check_reset_registers("reset values after presetn");
      polls = 0;
      status = 0;
      while (status[0] !== 1'b1 && polls < 40) begin
        apb_read(ADDR_STATUS, status, 1'b0);
        polls = polls + 1;
      end
      if (status !== case_status)
        fail($sformatf("handshake after presetn at offset %0d: STATUS %08h, expected %08h", offset, status, case_status));
      apb_expect(ADDR_SEGMENTS, segments_model(expect_windows), $sformatf("SEGMENTS kept across presetn at offset %0d", offset));
      last_progress = cycle;
    end

    // rst_n at each clk offset after a presetn release, with a write racing it. The write
    // waits two pclk cycles so that it races rst_n and not the APB reset.
    for (int offset = 0; offset < 96; offset++) begin
      pulse_apb_reset(4);
      value = step_random(random_flow) & 32'h0000_FFFF;
      fork
        begin
          repeat (offset) @(posedge clk);
          pulse_core_reset(4);
        end
        begin
          repeat (pick(random_flow, 2, 8)) @(posedge pclk);
          apb_write(ADDR_THRESH, value, 1'b0);
        end
      join
      apb_expect(ADDR_THRESH, value, "THRESH written across rst_n");
      polls = 0;
      status = 0;
      counts = 32'hFFFF_FFFF;
      while ((status !== 32'h0000_0001 || counts !== 32'd0) && polls < 40) begin
        apb_read(ADDR_STATUS, status, 1'b0);
        apb_read(ADDR_COUNTS, counts, 1'b0);
        polls = polls + 1;
      end
      if (status !== 32'h0000_0001 || counts !== 32'd0)
        fail($sformatf("handshake after rst_n at offset %0d: STATUS %08h COUNTS %08h, expected 00000001 and 0",
                       offset, status, counts));
      apb_expect(ADDR_SEGMENTS, 32'd0, $sformatf("SEGMENTS after rst_n at offset %0d", offset));
      last_progress = cycle;
    end

    // a case must still see its own configuration
    write_cfg();
    wait_cycles(400);
    start_streams(0, 0, SINK_ALWAYS);
    finish_case(case_name);
  endtask

  // rst_n between a frame end and its pose, twice. The case is cut into three parts at
  // the pulses. After the first pulse the source goes on with the next frame and the
  // late pose, which is dropped against it. After the second it sends the lost frame
  // again, which the late pose pairs with.
  task automatic test_pose_reset();
    string part;
    logic [31:0] status;
    logic [31:0] counts;
    int polls;
    int waited;

    part = {case_name, "1"};
    run_case_start(part);
    finish_case(part);
    for (int number = 2; number <= 3; number++) begin
      if (pose_next != pose_total || !expect_frame_waiting)
        fail($sformatf("case %s: no frame left waiting for its pose at rst_n", part));
      stop_streams();
      pulse_core_reset(pick(random_flow, 4, 24));

      // the waiting frame and the counters are gone, the copy comes back
      polls = 0;
      status = 0;
      counts = 32'hFFFF_FFFF;
      while ((status !== 32'h0000_0001 || counts !== 32'd0) && polls < 40) begin
        apb_read(ADDR_STATUS, status, 1'b0);
        apb_read(ADDR_COUNTS, counts, 1'b0);
        polls = polls + 1;
      end
      if (status !== 32'h0000_0001 || counts !== 32'd0)
        fail($sformatf("after rst_n with a frame waiting: STATUS %08h COUNTS %08h, expected 00000001 and 0", status, counts));
      apb_expect(ADDR_SEGMENTS, 32'd0, "SEGMENTS after rst_n with a frame waiting");

      part = $sformatf("%s%0d", case_name, number);
      load_case(part);
      start_streams(pick(random_flow, 0, 30), pick(random_flow, 0, 30), SINK_ALWAYS);
      waited = 0;
      while ((obs_next == 0 || pose_next == 0) && waited < QUIET_CYCLES + 1000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      if (obs_next == 0)
        fail($sformatf("case %s: no observation beat taken %0d cycles after rst_n", part, waited));
      if (pose_next == 0)
        fail($sformatf("case %s: no pose beat taken %0d cycles after rst_n", part, waited));
      finish_case(part);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register map and counters
  // ---------------------------------------------------------------------------

  function automatic void clear_streams();
    obs_total       = 0;
    pose_total      = 0;
    record_total    = 0;
    segments_loaded = 0;
  endfunction

  function automatic void add_observation(input logic [7:0] track, input logic [15:0] u, input logic [15:0] v);
    logic [63:0] reserved;

    reserved = junk64();
    obs_beat[obs_total] = {1'b0, reserved[6:0], track, u, v};
    obs_total = obs_total + 1;
  endfunction

  function automatic void add_frame_end(input logic [3:0] tag);
    logic [63:0] reserved;

    reserved = junk64();
    obs_beat[obs_total] = {1'b1, reserved[46:4], tag};
    obs_total = obs_total + 1;
  endfunction

  function automatic void add_pose_beat(input logic [1:0] beat, input logic [3:0] tag);
    logic [63:0] entries;

    entries = junk64();
    pose_beat[pose_total] = {entries[63:60], beat, tag, entries[53:0]};
    pose_total = pose_total + 1;
  endfunction

  function automatic void add_pose(input logic [3:0] tag);
    for (int beat = 0; beat < 4; beat++)
      add_pose_beat(beat[1:0], tag);
  endfunction

  task automatic wait_streams_idle();
    while (obs_next < obs_total || pose_next < pose_total)
      wait_cycles(16);
    wait_cycles(600);
  endtask

  task automatic test_registers();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [0:18];
    int polls;

    stop_streams();
    clear_streams();

    // reset values with the core held in reset, so no handshake completes
    rst_n = 1'b0;
    pulse_apb_reset(pick(random_flow, 4, 8));
    apb_expect(ADDR_STATUS,   32'd0, "STATUS reset value");
    apb_expect(ADDR_COUNTS,   32'd0, "COUNTS reset value");
    apb_expect(ADDR_SEGMENTS, 32'd0, "SEGMENTS reset value");
    check_reset_registers("reset values");

    // a write as the first access after release
    pulse_apb_reset(pick(random_flow, 4, 8));
    apb_write(ADDR_THRESH, 32'h0000_1234, 1'b0);
    apb_expect(ADDR_THRESH, 32'h0000_1234, "THRESH written in the first cycle after presetn");

    // read-write registers and their masks
    for (int round = 0; round < 6; round++) begin
      case (round)
        0: value = 32'hFFFF_FFFF;
        1: value = 32'h0000_0000;
        2: value = 32'hAAAA_AAAA;
        3: value = 32'h5555_5555;
        default: value = step_random(random_flow);
      endcase
      address = {10'd0, round[1:0]};
      apb_write(ADDR_THRESH | address,    value, 1'b0);
      apb_write(ADDR_MIN_DEPTH | address, ~value, 1'b0);
      apb_write(ADDR_SPLIT | address,     value ^ 32'h0000_0005, 1'b0);
      apb_expect(ADDR_THRESH | ~address & 12'h003,    {16'd0, value[15:0]}, "THRESH");
      apb_expect(ADDR_MIN_DEPTH | ~address & 12'h003, {16'd0, ~value[15:0]}, "MIN_DEPTH");
      apb_expect(ADDR_SPLIT,                          {29'd0, value[2:0] ^ 3'd5}, "SPLIT");
    end
    apb_write(ADDR_THRESH,    32'h0000_1234, 1'b0);
    apb_write(ADDR_MIN_DEPTH, 32'h0000_5678, 1'b0);
    apb_write(ADDR_SPLIT,     32'h0000_0003, 1'b0);

    // read-only registers
    apb_write(ADDR_ID,     32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_COUNTS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_SEGMENTS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_SEGMENTS | 12'h003, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID,       RESET_ID, "ID after a write");
    apb_expect(ADDR_STATUS,   32'd0,    "STATUS after a write");
    apb_expect(ADDR_COUNTS,   32'd0,    "COUNTS after a write");
    apb_expect(ADDR_SEGMENTS, 32'd0,    "SEGMENTS after a write");
    for (int low = 1; low < 4; low++)
      apb_expect(ADDR_SEGMENTS | low[11:0], 32'd0, "SEGMENTS at a byte address");

    // addresses outside the map, and aliases of the map
    unmapped[0]  = 12'h028;
    unmapped[1]  = 12'h01C;
    unmapped[2]  = 12'h020;
    unmapped[3]  = 12'h03C;
    unmapped[4]  = 12'hFFC;
    unmapped[5]  = 12'hFF4;
    unmapped[6]  = 12'h7FC;
    unmapped[7]  = 12'h024;
    unmapped[8]  = 12'h038;
    unmapped[9]  = 12'h01F;
    unmapped[10] = 12'h02C;
    for (int bit_index = 5; bit_index < 12; bit_index++)
      unmapped[6 + bit_index] = ADDR_THRESH | (12'd1 << bit_index);
    for (int i = 0; i < 18; i++) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], value, 1'b1);
    end
    apb_write(ADDR_MIN_DEPTH | 12'h040, 32'h0000_0000, 1'b1);
    apb_write(ADDR_SPLIT | 12'h100,     32'h0000_0000, 1'b1);
    apb_expect(ADDR_THRESH,    32'h0000_1234, "THRESH after stray writes");
    apb_expect(ADDR_MIN_DEPTH, 32'h0000_5678, "MIN_DEPTH after stray writes");
    apb_expect(ADDR_SPLIT,     32'h0000_0003, "SPLIT after stray writes");
    apb_expect(ADDR_ID,        RESET_ID,      "ID after stray writes");

    // core out of reset: the handshake gives a copy, nothing else is pending
    @(negedge clk);
    rst_n = 1'b1;
    polls = 0;
    status = 0;
    while (status[0] !== 1'b1 && polls < 60) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls = polls + 1;
    end
    wait_cycles(400);
    apb_expect(ADDR_STATUS, 32'h0000_0001, "STATUS after rst_n");
    apb_expect(ADDR_COUNTS, 32'd0,         "COUNTS after rst_n");

    // a waiting frame, then poses that are each dropped against it
    start_streams(0, 0, SINK_ALWAYS);
    clear_streams();
    for (int i = 0; i < 5; i++)
      add_observation(step_random(random_flow), step_random(random_flow), step_random(random_flow));
    add_frame_end(4'd5);
    wait_streams_idle();
    apb_expect(ADDR_STATUS, 32'h0000_0005, "STATUS with a frame waiting");

    for (int i = 0; i < 128; i++) begin
      if (i % 16 == 3) begin
        add_pose_beat(2'd0, 4'd4);
        add_pose_beat(2'd1, 4'd4);
      end
      if (i % 16 == 7) begin
        add_pose_beat(2'd0, 4'd4);
        add_pose_beat(2'd2, 4'd4);
      end
      if (i % 16 == 11) begin
        add_pose_beat(2'd0, 4'd4);
        add_pose_beat(2'd1, 4'd4);
        add_pose_beat(2'd2, 4'd3);
      end
      add_pose(4'd4);
    end
    add_pose_beat(2'd3, 4'd4);
    wait_streams_idle();
    apb_expect(ADDR_STATUS, 32'h0080_0005, "STATUS after 128 pose drops");
    for (int i = 0; i < 129; i++)
      add_pose(4'd4 - i[3:0] % 4'd8);
    wait_streams_idle();
    apb_expect(ADDR_STATUS, 32'h0001_0005, "STATUS after 257 pose drops");

    // frames dropped against a newer pose
    add_pose(4'd6);
    wait_streams_idle();
    apb_expect(ADDR_STATUS, 32'h0001_0109, "STATUS after a frame drop");
    for (int i = 1; i < frame_drop_rounds; i++) begin
      add_observation(step_random(random_flow), step_random(random_flow), step_random(random_flow));
      add_frame_end(4'd5 - i[3:0] % 4'd7);
      if (i == 127) begin
        wait_streams_idle();
        apb_expect(ADDR_STATUS, 32'h0001_8009, "STATUS after 128 frame drops");
      end
    end
    wait_streams_idle();
    value = {16'h0001, frame_drop_rounds[7:0], 8'h09};
    apb_expect(ADDR_STATUS, value, "STATUS after the frame drops");

    // one empty window
    add_frame_end(4'd6);
    polls = 0;
    status = 0;
    while (status[1] !== 1'b1 && polls < 200) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls = polls + 1;
    end
    if (status !== {value[31:4], 4'b0011})
      fail($sformatf("STATUS %08h while the window runs, expected %08h", status, {value[31:4], 4'b0011}));
    expect_windows = 1;
    polls = 0;
    status = 0;
    while (status[15:0] !== 16'd1 && polls < 40) begin
      wait_cycles(1024);
      apb_read(ADDR_COUNTS, status, 1'b0);
      polls = polls + 1;
    end
    wait_cycles(400);
    apb_expect(ADDR_COUNTS, 32'h0000_0001, "COUNTS after the empty window");
    apb_expect(ADDR_STATUS, {value[31:4], 4'b0001}, "STATUS after the empty window");
    apb_expect(ADDR_SEGMENTS, 32'd0, "SEGMENTS after the empty window");
    if (record_next != 0)
      fail($sformatf("%0d records from empty frames", record_next));

    // Both resets, rst_n released first, and a frame and a pose with one tag sent while
    // presetn is still low. The core loads its status in the cycle that it takes its
    // copy, so the first status after presetn still shows both waiting and no copy, and
    // only a later one shows the window.
    stop_streams();
    clear_streams();
    for (int i = 0; i < 4; i++)
      add_observation(step_random(random_flow), step_random(random_flow), step_random(random_flow));
    add_frame_end(4'd9);
    add_pose(4'd9);
    @(negedge pclk);
    #(pick(random_flow, 100, 4500) * 0.001);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    pulse_core_reset(pick(random_flow, 4, 24));
    wait_cycles(QUIET_CYCLES + 8);
    start_streams(0, 0, SINK_ALWAYS);
    wait_streams_idle();
    @(negedge pclk);
    #(pick(random_flow, 100, 4500) * 0.001);
    presetn = 1'b1;

    polls = 0;
    status = 0;
    while (status === 32'd0 && polls < 20) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls = polls + 1;
    end
    if (status !== 32'h0000_000C)
      fail($sformatf("first STATUS after presetn %08h, expected 0000000C (frame and pose waiting, no copy yet)", status));
    while (status === 32'h0000_000C && polls < 40) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls = polls + 1;
    end
    if (status !== 32'h0000_0003)
      fail($sformatf("STATUS %08h after the first handshake, expected 00000003 (window running)", status));

    expect_windows = 1;
    polls = 0;
    value = 0;
    while (value[15:0] !== 16'd1 && polls < 40) begin
      wait_cycles(1024);
      apb_read(ADDR_COUNTS, value, 1'b0);
      polls = polls + 1;
    end
    wait_cycles(400);
    apb_expect(ADDR_COUNTS, 32'h0000_0001, "COUNTS after the window that presetn held back");
    apb_expect(ADDR_STATUS, 32'h0000_0001, "STATUS after the window that presetn held back");
  endtask

  // ---------------------------------------------------------------------------
  // Transfers set up during presetn
  // ---------------------------------------------------------------------------

  // The master is not reset by presetn. Its setup phase falls in the given pclk cycle,
  // counted from the one in which presetn falls, and presetn rises in cycle hold. The
  // access phase must wait with apb_pready low while apb_reset holds (cycles 2 to hold + 1)
  // and complete in cycle hold + 2.
  task automatic apb_transfer_in_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input int setup_cycle, input int hold,
                                       output logic [31:0] read_data, output bit error);
    longint fall;
    longint offset;

    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;

    read_data = 0;
    error     = 0;
    @(negedge pclk);
    fall = pclk_cycle;
    fork
      begin
        #(pick(random_flow, 100, 4500) * 0.001);
        presetn = 1'b0;
        repeat (hold) @(negedge pclk);
        #(pick(random_flow, 100, 4500) * 0.001);
        presetn = 1'b1;
      end
      forever begin
        @(posedge pstrobe);
        offset = pclk_cycle - fall;
        if (offset >= 2 && offset <= hold + 1 && apb_pready !== 1'b0)
          fail($sformatf("apb_pready %b in cycle %0d of a presetn pulse of %0d cycles", apb_pready, offset, hold));
        if (apb_psel && apb_penable && apb_pready === 1'b1) begin
          read_data = apb_prdata;
          error     = apb_pslverr;
          if (offset != hold + 2)
            fail($sformatf("transfer at %03h completed in cycle %0d of a presetn pulse of %0d cycles, expected %0d",
                           address, offset, hold, hold + 2));
          break;
        end
        if (offset > hold + 4) begin
          fail($sformatf("transfer at %03h got no apb_pready after presetn", address));
          break;
        end

        @(negedge pclk);
        if (offset + 1 == setup_cycle) begin
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = write;
          apb_paddr   = address;
          apb_pwdata  = data;
        end else if (offset == setup_cycle) begin
          apb_penable = 1'b1;
        end
      end
    join

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = junk64();
    apb_pwdata  = junk64();
    apb_busy    = 0;
  endtask

  // Each transfer starts from values other than the reset ones, so that a response loaded
  // before apb_reset acted reads wrong.
  task automatic test_apb_setup_in_reset();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] read_data;
    logic [15:0] thresh;
    bit write;
    bit expect_error;
    bit error;
    int first_offset;
    int setup_cycle;
    int hold;
    int transfers;
    int failed;
    int errors_before;
    string what;

    stop_streams();
    clear_streams();
    rst_n = 1'b0;
    pulse_apb_reset(pick(random_flow, 4, 8));
    check_reset_registers("reset values");

    transfers = 0;
    failed = 0;
    first_offset = pick(random_flow, 0, 2);
    for (int round = 0; round < 5; round++) begin
      for (int kind = 0; kind < 9; kind++) begin
        errors_before = errors;

        // non-reset values
        thresh = step_random(random_flow);
        if (thresh == RESET_THRESH[15:0])
          thresh = ~thresh;
        apb_write(ADDR_THRESH,    {16'd0, thresh}, 1'b0);
        apb_write(ADDR_MIN_DEPTH, {16'd0, ~RESET_MIN_DEPTH[15:0] ^ thresh[7:0]}, 1'b0);
        apb_write(ADDR_SPLIT,     {29'd0, 1'b1, thresh[1:0]}, 1'b0);

        write        = 1'b0;
        data         = 32'd0;
        expect_error = 1'b0;
        case (kind)
          0: begin address = ADDR_ID;        expected = RESET_ID;        end
          1: begin address = ADDR_THRESH;    expected = RESET_THRESH;    end
          2: begin address = ADDR_MIN_DEPTH; expected = RESET_MIN_DEPTH; end
          3: begin address = ADDR_SPLIT;     expected = RESET_SPLIT;     end
          4: begin address = 12'h01C;        expect_error = 1'b1;        end
          5: begin address = 12'h400;        expect_error = 1'b1;        end
          6: begin address = ADDR_ID;        expect_error = 1'b1;        end
          7: begin address = ADDR_COUNTS;    expect_error = 1'b1;        end
          default: begin
            address = ADDR_THRESH;
            data    = step_random(random_flow) | 32'h0000_0001;
          end
        endcase
        if (kind >= 6)
          write = 1'b1;
        if (write || expect_error)
          expected = 32'd0;

        // rounds 0 to 2 set up early, round 3 in the cycle presetn rises, round 4 after it
        hold = pick(random_flow, 6, 15);
        if (round < 3)
          setup_cycle = 1 + (first_offset + round) % 3;
        else
          setup_cycle = hold + round - 3;
        what = write ? "write to" : "read of";
        what = $sformatf("%s %03h set up in cycle %0d of a presetn pulse of %0d cycles",
                         what, address, setup_cycle, hold);

        apb_transfer_in_reset(write, address, data, setup_cycle, hold, read_data, error);
        if (error !== expect_error)
          fail($sformatf("%s: apb_pslverr %b, expected %b", what, error, expect_error));
        if (read_data !== expected)
          fail($sformatf("%s: apb_prdata %08h, expected %08h", what, read_data, expected));

        // read back
        if (write && !expect_error) begin
          apb_expect(ADDR_THRESH,    {16'd0, data[15:0]}, {what, ", THRESH"});
          apb_expect(ADDR_MIN_DEPTH, RESET_MIN_DEPTH,     {what, ", MIN_DEPTH"});
          apb_expect(ADDR_SPLIT,     RESET_SPLIT,         {what, ", SPLIT"});
        end else if (write) begin
          check_reset_registers(what);
          apb_expect(ADDR_COUNTS, 32'd0, what);
        end

        transfers = transfers + 1;
        if (errors != errors_before)
          failed = failed + 1;
      end
    end
    $display("transfers set up during presetn: %0d passed, %0d failed", transfers - failed, failed);
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("checks failed: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Test dispatch
  // ---------------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "cases":        test_cases();
      "splits":       begin
                        case_list = (case_list == "") ? "splits1,splits2,splits3" : case_list;
                        test_cases();
                      end
      "limits":       begin
                        case_list = (case_list == "") ? "limits" : case_list;
                        test_cases();
                      end
      "tags":         begin
                        case_list = (case_list == "") ? "tags" : case_list;
                        test_cases();
                      end
      "backpressure": test_backpressure();
      "random":       test_random();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "resets":       test_resets();
      "registers":    test_registers();
      "pose_reset":   test_pose_reset();
      "apb_setup_in_reset": test_apb_setup_in_reset();
      "admission":    test_admission();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    clk          = 1'b0;
    pclk         = 1'b0;
    strobe       = 1'b0;
    pstrobe      = 1'b0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    obs_valid    = 1'b0;
    obs_data     = 48'd0;
    pose_valid   = 1'b0;
    pose_data    = 64'd0;
    trk_ready    = 1'b0;
    apb_paddr    = 12'd0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_pwdata   = 32'd0;
    scan_en      = 1'b0;
    scan_in      = 8'd0;

    errors        = 0;
    cycle         = 0;
    pclk_cycle        = 0;
    last_progress = 0;
    finished      = 0;

    core_low_run     = 0;
    core_last_reset  = 0;
    core_reset_seen  = 0;
    core_quiet       = 0;
    core_disturbed   = 0;
    core_recent_low  = 0;
    apb_low_run      = 0;
    apb_last_reset   = 0;
    apb_reset_seen   = 0;
    apb_quiet        = 0;

    obs_enable          = 0;
    obs_restart         = 0;
    obs_next            = 0;
    obs_gap_percent     = 0;
    obs_gap_left        = 0;
    obs_taken           = 0;
    obs_frame_end_cycle = 0;
    obs_first_cycle     = 0;
    obs_frame_end_tag   = 0;
    obs_watch           = 0;
    pose_enable         = 0;
    pose_restart        = 0;
    pose_next           = 0;
    pose_gap_percent    = 0;
    pose_gap_left       = 0;
    pose_taken          = 0;
    sink_mode           = SINK_ALWAYS;
    sink_stall_left     = 0;
    sink_last_take      = 0;
    link_logging        = 0;
    link_log_base       = 0;
    link_log_cycles     = 0;
    record_next         = 0;
    trk_stalled         = 0;
    trk_stalled_data    = 0;
    rise_count          = 0;
    obs_total           = 0;
    pose_total          = 0;
    record_total        = 0;
    timing_loaded       = 0;
    expect_windows       = 0;
    expect_frame_drops   = 0;
    expect_pose_drops    = 0;
    expect_frame_waiting = 0;
    expect_pose_waiting  = 0;
    obs_required         = 0;
    pose_required        = 0;
    case_status          = 0;
    segments_loaded      = 0;
    segments_watch       = 0;
    segments_pause       = 0;
    segments_blind       = 0;
    segments_epoch       = 0;
    segments_next        = 0;
    segments_missed      = 0;
    segments_reads       = 0;
    segments_last        = 0;
    apb_busy             = 0;
    apb_waiting          = 0;

    // options
    test_name   = "workload";
    case_dir    = "tests/cases";
    case_name   = "";
    second_case = "";
    case_list   = "";
    seed        = 1;
    period_ns   = 0.941;
    max_cycles  = 3_000_000;
    frame_drop_rounds = 257;
    check_timing = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("second_case=%s", second_case));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("frame_drops=%d", frame_drop_rounds));
    check_timing = $test$plusargs("timing");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      period_ps = 941;

    random_flow = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5671);
    random_obs  = 32'h85EB_CA6B ^ (seed * 32'h0003_0011 + 32'h0BAD_5EED);
    random_pose = 32'hC2B2_AE35 ^ (seed * 32'h0005_0101 + 32'h0777_7777);
    random_sink = 32'h27D4_EB2F ^ (seed * 32'h0007_1001 + 32'h0135_7913);
    random_junk = 32'h1656_67B1 ^ (seed * 32'h000B_0001 + 32'h0246_8ACE);
    pclk_phase_ps = pick(random_flow, 0, PCLK_PS - 1);
    $display("test %s, seed %0d, clk period %0d ps, pclk phase %0d ps", test_name, seed, period_ps, pclk_phase_ps);

    fork
      run_clk();
      run_pclk();
    join_none

    if (case_name == "" && test_name != "workload")
      case_name = "small";
    // +test takes a comma-separated list, run in order
    begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    finish_run();
  end

endmodule
