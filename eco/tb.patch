diff -ru a/tb/tvu_tb.sv b/tb/tvu_tb.sv
--- a/tb/tvu_tb.sv
+++ b/tb/tvu_tb.sv
@@ -17,8 +17,9 @@
   localparam logic [11:0] ADDR_SPLIT     = 12'h00C;
   localparam logic [11:0] ADDR_STATUS    = 12'h010;
   localparam logic [11:0] ADDR_COUNTS    = 12'h014;
+  localparam logic [11:0] ADDR_SEGMENTS  = 12'h018;
 
-  localparam logic [31:0] RESET_ID        = 32'h5456_0601;
+  localparam logic [31:0] RESET_ID        = 32'h5456_0602;
   localparam logic [31:0] RESET_THRESH    = 32'h0000_0148;
   localparam logic [31:0] RESET_MIN_DEPTH = 32'h0000_0100;
   localparam logic [31:0] RESET_SPLIT     = 32'h0000_0002;
@@ -167,11 +168,13 @@
   int           frame_end_index [0:MAX_FRAMES-1];
   logic [3:0]   pose_tags       [0:MAX_FRAMES-1];
   int           pose_end_index  [0:MAX_FRAMES-1];
+  logic [31:0]  segments_after  [0:MAX_FRAMES];
 
   int           obs_total;
   int           pose_total;
   int           record_total;
   bit           timing_loaded;
+  bit           segments_loaded;
 
   // pairing outcome of the streams
   int           expect_windows;
@@ -301,6 +304,18 @@
     pair_streams();
     $display("case %s: %0d observation beats, %0d pose beats, %0d records, %0d windows, %0d frames and %0d poses dropped",
              name, obs_total, pose_total, record_total, expect_windows, expect_frame_drops, expect_pose_drops);
+
+    // SEGMENTS after each window, one line a window
+    segments_loaded = 0;
+    if (expect_windows > 0 && expect_windows < MAX_FRAMES) begin
+      segments_after[expect_windows - 1] = 32'hFFFF_FFFF;
+      segments_after[expect_windows]     = 32'hFFFF_FFFF;
+      $readmemh({case_dir, "/segments_windows/", name, ".hex"}, segments_after);
+      segments_loaded = (segments_after[expect_windows - 1] != 32'hFFFF_FFFF)
+                        && (segments_after[expect_windows] == 32'hFFFF_FFFF);
+      if (!segments_loaded)
+        fail($sformatf("case %s: segments_windows/%s.hex missing or not %0d lines", name, name, expect_windows));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -551,12 +566,22 @@
     end
   end
 
+  bit apb_busy;
+  int apb_waiting;
+
   // One transfer, setup and access phase driven at falling edges. A transfer that meets
   // presetn is abandoned and reported as aborted.
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit error, output bit aborted);
     int waits;
 
+    // one transfer at a time, the SEGMENTS watch giving way to every other caller
+    apb_waiting = apb_waiting + 1;
+    while (apb_busy)
+      @(negedge pclk);
+    apb_waiting = apb_waiting - 1;
+    apb_busy = 1;
+
     aborted   = 0;
     read_data = 0;
     error     = 0;
@@ -593,6 +618,7 @@
     apb_pwrite  = 1'b0;
     apb_paddr   = junk64();
     apb_pwdata  = junk64();
+    apb_busy    = 0;
     if (!aborted && write && read_data !== 32'd0)
       fail($sformatf("apb_prdata %08h on a write to %03h, expected zero", read_data, address));
   endtask
@@ -649,6 +675,122 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // SEGMENTS watch
+  // ---------------------------------------------------------------------------
+
+  // SEGMENTS is read back to back while a case runs. The core holds the count of a finished
+  // window from gate two of its last track to gate one of the next window's first track,
+  // about 120 clk cycles, which is longer than a handshake round trip (about six pclk
+  // cycles). Every window's model value must therefore show in some read. Both fields only
+  // rise, since no case brings a counter near its wrap (the unit bench covers the wrap).
+  bit          segments_watch;
+  bit          segments_pause;
+  bit          segments_blind;
+  int          segments_epoch;
+  int          segments_next;
+  int          segments_missed;
+  int          segments_reads;
+  logic [31:0] segments_last;
+
+  function automatic bit segments_within(input logic [31:0] value, input logic [31:0] limit);
+    return value[15:0] <= limit[15:0] && value[31:16] <= limit[31:16];
+  endfunction
+
+  // model value after the given number of windows
+  function automatic logic [31:0] segments_model(input int windows);
+    return (windows == 0) ? 32'd0 : segments_after[windows - 1];
+  endfunction
+
+  // While blind (presetn nearby), zero reads are the cleared APB copy and windows may
+  // end unseen.
+  function automatic void check_segments(input logic [31:0] value, input string what);
+    segments_reads = segments_reads + 1;
+    if (segments_blind && value == 32'd0)
+      return;
+    if (!segments_within(segments_last, value))
+      fail($sformatf("%s: SEGMENTS %08h after %08h, a count went back", what, value, segments_last));
+    if (!segments_within(value, segments_model(expect_windows)))
+      fail($sformatf("%s: SEGMENTS %08h beyond the model's %08h for the whole case", what, value,
+                     segments_model(expect_windows)));
+    while (segments_next < expect_windows && !segments_within(value, segments_after[segments_next])) begin
+      if (segments_blind)
+        segments_missed = segments_missed + 1;
+      else
+        fail($sformatf("%s: SEGMENTS went from %08h to %08h without the model's %08h after window %0d",
+                       what, segments_last, value, segments_after[segments_next], segments_next + 1));
+      segments_next = segments_next + 1;
+    end
+    if (!segments_within(segments_model(segments_next), value))
+      fail($sformatf("%s: SEGMENTS %08h below the model's %08h after window %0d", what, value,
+                     segments_model(segments_next), segments_next));
+    while (segments_next < expect_windows && value == segments_after[segments_next])
+      segments_next = segments_next + 1;
+    segments_last = value;
+  endfunction
+
+  function automatic void segments_start();
+    segments_epoch  = segments_epoch + 1;
+    segments_watch  = segments_loaded;
+    segments_pause  = 0;
+    segments_blind  = 0;
+    segments_next   = 0;
+    segments_missed = 0;
+    segments_reads  = 0;
+    segments_last   = 32'd0;
+  endfunction
+
+  function automatic void segments_stop();
+    segments_epoch = segments_epoch + 1;
+    segments_watch = 0;
+  endfunction
+
+  task automatic watch_segments();
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    int epoch;
+
+    forever begin
+      while (!segments_watch || segments_pause || apb_busy || apb_waiting > 0)
+        @(negedge pclk);
+      epoch = segments_epoch;
+      apb_transfer(1'b0, ADDR_SEGMENTS, 32'd0, value, error, aborted);
+      if (epoch == segments_epoch && segments_watch && !aborted) begin
+        if (error)
+          fail("SEGMENTS read completed with apb_pslverr");
+        else
+          check_segments(value, "watch");
+      end
+    end
+  endtask
+
+  // Started from an initial of its own. Forked from the main initial, Verilator 5.046 turned
+  // the stream random states into locals of their always block, and the streams stalled.
+  initial watch_segments();
+
+  // The core is idle and the handshake has carried its last status: the read must give the
+  // model's final value, and every window's value must have shown.
+  task automatic finish_segments(input string name);
+    logic [31:0] value;
+
+    if (!segments_watch) begin
+      if (segments_loaded)
+        fail($sformatf("case %s: SEGMENTS not watched", name));
+      return;
+    end
+    segments_pause = 1;
+    apb_read(ADDR_SEGMENTS, value, 1'b0);
+    check_segments(value, {"case ", name, " end"});
+    if (value !== segments_model(expect_windows))
+      fail($sformatf("case %s: SEGMENTS %08h, model %08h", name, value, segments_model(expect_windows)));
+    if (segments_next != expect_windows)
+      fail($sformatf("case %s: SEGMENTS model values shown after %0d of %0d windows", name, segments_next, expect_windows));
+    $display("case %s: SEGMENTS %08h, model value seen after %0d of %0d windows (%0d ended near presetn), %0d reads",
+             name, value, expect_windows - segments_missed, expect_windows, segments_missed, segments_reads);
+    segments_stop();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Clocks and resets
   // ---------------------------------------------------------------------------
 
@@ -751,9 +893,11 @@
     obs_restart      = 1;
     pose_restart     = 1;
     last_progress    = cycle;
+    segments_start();
   endtask
 
   task automatic stop_streams();
+    segments_stop();
     @(posedge clk);
     obs_enable  = 0;
     pose_enable = 0;
@@ -803,6 +947,7 @@
     if (counts !== expect_counts)
       fail($sformatf("case %s: COUNTS %08h, expected %08h", name, counts, expect_counts));
     $display("case %s finished at cycle %0d: %0d records, STATUS %08h, COUNTS %08h", name, cycle, record_next, status, counts);
+    finish_segments(name);
   endtask
 
   // Cycle of each record against the prediction, counted from the first window start.
@@ -966,15 +1111,32 @@
   // case is offered from the first cycle after release. Its configuration is written while
   // rst_n is low. When it differs from the running one, poses are held back until the
   // handshake has carried it, since a window started earlier would rightly use the old one.
+  // The reset comes once both SEGMENTS fields are above zero. Poses are also held back
+  // until SEGMENTS has been read in the first status that the handshake brings after the
+  // reset, which must give the model's value for no track.
   task automatic test_core_reset();
     logic [31:0] first_cfg [0:2];
     logic [31:0] next_cfg [0:2];
+    logic [31:0] counts;
+    logic [31:0] value;
     bit same_cfg;
     int low_cycles;
+    int polls;
     longint release_cycle;
 
     run_case_start(case_name);
     wait_records(0, 6000);
+    while (segments_last[15:0] == 16'd0 || segments_last[31:16] == 16'd0) begin
+      if (!segments_watch || segments_next >= expect_windows) begin
+        fail($sformatf("case %s: SEGMENTS %08h, no track split and segment dropped before rst_n", case_name, segments_last));
+        break;
+      end
+      wait_cycles(256);
+    end
+    wait_cycles(pick(random_flow, 0, 6000));
+    apb_read(ADDR_COUNTS, counts, 1'b0);
+    if (counts == 32'd0)
+      fail("COUNTS zero before rst_n, so the status after it cannot be told apart");
     second_case = (second_case == "") ? case_name : second_case;
     for (int i = 0; i < 3; i++) begin
       first_cfg[i] = cfg_word[i];
@@ -983,7 +1145,9 @@
     $readmemh({case_dir, "/", second_case, "/cfg.hex"}, next_cfg);
     same_cfg = (first_cfg[0] == next_cfg[0]) && (first_cfg[1] == next_cfg[1]) && (first_cfg[2] == next_cfg[2]);
     low_cycles = pick(random_flow, 4, 24);
-    $display("rst_n asserted for %0d cycles at cycle %0d with %0d records in", low_cycles, cycle, record_next);
+    $display("rst_n asserted for %0d cycles at cycle %0d with %0d records in, SEGMENTS %08h",
+             low_cycles, cycle, record_next, segments_last);
+    segments_stop();
 
     fork
       begin
@@ -999,7 +1163,7 @@
         obs_watch    = 0;
         obs_restart  = 1;
         pose_restart = 1;
-        pose_enable  = same_cfg;
+        pose_enable  = 0;
         @(negedge clk);
         #(pick(random_flow, 30, 400) * 0.001);
         rst_n = 1'b1;
@@ -1014,10 +1178,24 @@
       end
     join
     check_cfg_values(next_cfg, "configuration written across rst_n");
-    if (!same_cfg) begin
-      wait_cycles(200);
-      pose_enable = 1;
+
+    // first status after the reset: COUNTS was above zero before it
+    polls = 0;
+    counts = 32'hFFFF_FFFF;
+    while (counts !== 32'd0 && polls < 40) begin
+      apb_read(ADDR_COUNTS, counts, 1'b0);
+      polls = polls + 1;
     end
+    apb_read(ADDR_SEGMENTS, value, 1'b0);
+    if (counts !== 32'd0 || value !== segments_model(0))
+      fail($sformatf("first status after rst_n: COUNTS %08h SEGMENTS %08h, model %08h", counts, value, segments_model(0)));
+    $display("SEGMENTS %08h in the first status after rst_n, %0d COUNTS reads", value, polls);
+    segments_start();
+    check_segments(value, "after rst_n");
+
+    if (!same_cfg)
+      wait_cycles(200);
+    pose_enable = 1;
     while (obs_next == 0)
       wait_cycles(1);
     $display("first observation beat taken %0d cycles after rst_n release", obs_first_cycle - release_cycle);
@@ -1043,12 +1221,18 @@
   // presetn alone in mid-traffic with a write racing it
   task automatic test_apb_reset();
     logic [31:0] status;
+    logic [31:0] value;
     int delay_ps;
+    int polls;
 
     run_case_start(case_name);
     wait_records(0, 9000);
     delay_ps = pick(random_flow, 0, 30000);
     $display("presetn asserted %0d ps into a write, cycle %0d, %0d records in", delay_ps, cycle, record_next);
+    segments_blind = 1;
+    segments_pause = 1;
+    while (apb_busy)
+      @(negedge pclk);
     fork
       apb_write(ADDR_THRESH, step_random(random_flow), 1'b0);
       begin
@@ -1069,7 +1253,35 @@
       fail($sformatf("STATUS %08h in the first access after presetn, expected zero", status));
     check_reset_registers("registers after presetn");
     write_cfg();
+
+    // the core kept counting: the watch goes on once the copy is back
+    polls = 0;
+    value = 32'd0;
+    while (value === 32'd0 && polls < 40) begin
+      apb_read(ADDR_SEGMENTS, value, 1'b0);
+      polls = polls + 1;
+    end
+    check_segments(value, "after presetn");
+    $display("SEGMENTS %08h after presetn in mid-traffic", value);
+    segments_blind = 0;
+    segments_pause = 0;
     finish_case(case_name);
+
+    // Presetn alone with the core idle, SEGMENTS first: zero until a handshake brings the
+    // core's counts. A reset in mid-traffic would also hand the reset configuration to the
+    // next window.
+    pulse_apb_reset(pick(random_flow, 4, 8));
+    apb_read(ADDR_SEGMENTS, value, 1'b0);
+    if (value !== 32'd0)
+      fail($sformatf("SEGMENTS %08h in the first access after presetn, expected zero", value));
+    polls = 0;
+    while (value === 32'd0 && polls < 40) begin
+      apb_read(ADDR_SEGMENTS, value, 1'b0);
+      polls = polls + 1;
+    end
+    if (value !== segments_model(expect_windows))
+      fail($sformatf("SEGMENTS %08h after presetn and a handshake, model %08h", value, segments_model(expect_windows)));
+    $display("SEGMENTS %08h after presetn with the core idle, %0d reads of zero before it", value, polls);
   endtask
 
   // Both resets at their minimum length from a random state, then each reset at every
@@ -1110,6 +1322,7 @@
       end
       if (status !== case_status)
         fail($sformatf("handshake after presetn at offset %0d: STATUS %08h, expected %08h", offset, status, case_status));
+      apb_expect(ADDR_SEGMENTS, segments_model(expect_windows), $sformatf("SEGMENTS kept across presetn at offset %0d", offset));
       last_progress = cycle;
     end
 
@@ -1140,6 +1353,7 @@
       if (status !== 32'h0000_0001 || counts !== 32'd0)
         fail($sformatf("handshake after rst_n at offset %0d: STATUS %08h COUNTS %08h, expected 00000001 and 0",
                        offset, status, counts));
+      apb_expect(ADDR_SEGMENTS, 32'd0, $sformatf("SEGMENTS after rst_n at offset %0d", offset));
       last_progress = cycle;
     end
 
@@ -1181,6 +1395,7 @@
       end
       if (status !== 32'h0000_0001 || counts !== 32'd0)
         fail($sformatf("after rst_n with a frame waiting: STATUS %08h COUNTS %08h, expected 00000001 and 0", status, counts));
+      apb_expect(ADDR_SEGMENTS, 32'd0, "SEGMENTS after rst_n with a frame waiting");
 
       part = $sformatf("%s%0d", case_name, number);
       load_case(part);
@@ -1203,9 +1418,10 @@
   // ---------------------------------------------------------------------------
 
   function automatic void clear_streams();
-    obs_total    = 0;
-    pose_total   = 0;
-    record_total = 0;
+    obs_total       = 0;
+    pose_total      = 0;
+    record_total    = 0;
+    segments_loaded = 0;
   endfunction
 
   function automatic void add_observation(input logic [7:0] track, input logic [15:0] u, input logic [15:0] v);
@@ -1256,8 +1472,9 @@
     // reset values with the core held in reset, so no handshake completes
     rst_n = 1'b0;
     pulse_apb_reset(pick(random_flow, 4, 8));
-    apb_expect(ADDR_STATUS, 32'd0, "STATUS reset value");
-    apb_expect(ADDR_COUNTS, 32'd0, "COUNTS reset value");
+    apb_expect(ADDR_STATUS,   32'd0, "STATUS reset value");
+    apb_expect(ADDR_COUNTS,   32'd0, "COUNTS reset value");
+    apb_expect(ADDR_SEGMENTS, 32'd0, "SEGMENTS reset value");
     check_reset_registers("reset values");
 
     // a write as the first access after release
@@ -1290,12 +1507,17 @@
     apb_write(ADDR_ID,     32'hFFFF_FFFF, 1'b1);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
     apb_write(ADDR_COUNTS, 32'hFFFF_FFFF, 1'b1);
-    apb_expect(ADDR_ID,     RESET_ID, "ID after a write");
-    apb_expect(ADDR_STATUS, 32'd0,    "STATUS after a write");
-    apb_expect(ADDR_COUNTS, 32'd0,    "COUNTS after a write");
+    apb_write(ADDR_SEGMENTS, 32'hFFFF_FFFF, 1'b1);
+    apb_write(ADDR_SEGMENTS | 12'h003, 32'hFFFF_FFFF, 1'b1);
+    apb_expect(ADDR_ID,       RESET_ID, "ID after a write");
+    apb_expect(ADDR_STATUS,   32'd0,    "STATUS after a write");
+    apb_expect(ADDR_COUNTS,   32'd0,    "COUNTS after a write");
+    apb_expect(ADDR_SEGMENTS, 32'd0,    "SEGMENTS after a write");
+    for (int low = 1; low < 4; low++)
+      apb_expect(ADDR_SEGMENTS | low[11:0], 32'd0, "SEGMENTS at a byte address");
 
     // addresses outside the map, and aliases of the map
-    unmapped[0]  = 12'h018;
+    unmapped[0]  = 12'h028;
     unmapped[1]  = 12'h01C;
     unmapped[2]  = 12'h020;
     unmapped[3]  = 12'h03C;
@@ -1304,7 +1526,7 @@
     unmapped[6]  = 12'h7FC;
     unmapped[7]  = 12'h024;
     unmapped[8]  = 12'h038;
-    unmapped[9]  = 12'h01B;
+    unmapped[9]  = 12'h01F;
     unmapped[10] = 12'h02C;
     for (int bit_index = 5; bit_index < 12; bit_index++)
       unmapped[6 + bit_index] = ADDR_THRESH | (12'd1 << bit_index);
@@ -1402,6 +1624,7 @@
     wait_cycles(400);
     apb_expect(ADDR_COUNTS, 32'h0000_0001, "COUNTS after the empty window");
     apb_expect(ADDR_STATUS, {value[31:4], 4'b0001}, "STATUS after the empty window");
+    apb_expect(ADDR_SEGMENTS, 32'd0, "SEGMENTS after the empty window");
     if (record_next != 0)
       fail($sformatf("%0d records from empty frames", record_next));
 
@@ -1542,6 +1765,17 @@
     obs_required         = 0;
     pose_required        = 0;
     case_status          = 0;
+    segments_loaded      = 0;
+    segments_watch       = 0;
+    segments_pause       = 0;
+    segments_blind       = 0;
+    segments_epoch       = 0;
+    segments_next        = 0;
+    segments_missed      = 0;
+    segments_reads       = 0;
+    segments_last        = 0;
+    apb_busy             = 0;
+    apb_waiting          = 0;
 
     // options
     test_name   = "workload";
