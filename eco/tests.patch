diff -ru a/scripts/unit.sh b/scripts/unit.sh
--- a/scripts/unit.sh
+++ b/scripts/unit.sh
@@ -44,9 +44,13 @@
 io=$!
 build_and_run tvu_cfg_sync -- rtl/tvu_cfg_sync.v rtl/tvu_apb.v rtl/tvu_sync.v &
 cfg=$!
+build_and_run tvu_segments -- rtl/tvu_sync.v rtl/tvu_reset_sync.v rtl/tvu_clock_gate.v rtl/tvu_sram.v \
+    rtl/tvu_bank.v rtl/tvu_mul18.v rtl/tvu_lane.v rtl/tvu_tree.v rtl/tvu_recip.v rtl/tvu_solver.v rtl/tvu_seq.v \
+    rtl/tvu_out.v rtl/tvu_obs_in.v rtl/tvu_pose_in.v rtl/tvu_apb.v rtl/tvu_cfg_sync.v rtl/tvu.v $cell $sram &
+segments=$!
 
 status=0
-for job in $solver $lane $tree $io $cfg; do
+for job in $solver $lane $tree $io $cfg $segments; do
     wait $job || status=1
 done
 exit $status
diff -ru a/tests/unit/tvu_cfg_sync_tb.sv b/tests/unit/tvu_cfg_sync_tb.sv
--- a/tests/unit/tvu_cfg_sync_tb.sv
+++ b/tests/unit/tvu_cfg_sync_tb.sv
@@ -17,9 +17,9 @@
 
     // A check whose name is given by +mutate= compares against a wrong
     // expected value, to show that the check can fail.
-    task automatic check(input string name, input logic [63:0] actual, input logic [63:0] expected);
+    task automatic check(input string name, input logic [87:0] actual, input logic [87:0] expected);
         if (name == mutate)
-            expected = expected ^ 64'd1;
+            expected = expected ^ 88'd1;
         if (actual === expected) begin
             passed++;
         end else begin
@@ -62,8 +62,8 @@
     logic        prst = 1'b1;
     logic        crst = 1'b1;
     logic [34:0] p_cfg;
-    logic [55:0] c_status;
-    wire  [55:0] p_status;
+    logic [87:0] c_status;
+    wire  [87:0] p_status;
     wire         p_status_load;
     wire         c_cfg_valid;
     wire  [34:0] c_cfg;
@@ -114,11 +114,11 @@
         return word == cfg_of(word[15:0]);
     endfunction
 
-    function automatic logic [55:0] status_of(input logic [15:0] k);
-        return {k, ~k, k[7:0] ^ 8'h5A, k[15:8], 4'd0, k[3:0]};
+    function automatic logic [87:0] status_of(input logic [15:0] k);
+        return {k ^ 16'hC3A5, {k[7:0], k[15:8]}, k, ~k, k[7:0] ^ 8'h5A, k[15:8], 4'd0, k[3:0]};
     endfunction
 
-    function automatic logic status_coherent(input logic [55:0] word);
+    function automatic logic status_coherent(input logic [87:0] word);
         return word == status_of(word[55:40]);
     endfunction
 
@@ -157,7 +157,7 @@
     realtime status_margin = 1.0e9;
 
     logic [34:0] cfg_hold_seen;
-    logic [55:0] holding_seen;
+    logic [87:0] holding_seen;
 
     // cfg_hold changes only at pclk edges and holding only at clk edges
     always @(posedge pclk) begin
@@ -209,7 +209,7 @@
             check("load.status_coherent", status_coherent(p_status), 1);
         end
         if (!prst)
-            check("apb.image_coherent", apb.image == 56'd0 || status_coherent(apb.image), 1);
+            check("apb.image_coherent", apb.image == 88'd0 || status_coherent(apb.image), 1);
     end
 
     // -----------------------------------------------------------------------
diff -ru a/tests/unit/tvu_io_tb.sv b/tests/unit/tvu_io_tb.sv
--- a/tests/unit/tvu_io_tb.sv
+++ b/tests/unit/tvu_io_tb.sv
@@ -818,7 +818,7 @@
     wire         a_pready;
     wire         a_pslverr;
     wire  [34:0] a_cfg_word;
-    logic [55:0] a_status_word = '0;
+    logic [87:0] a_status_word = '0;
     logic        a_status_load = 1'b0;
 
     tvu_apb apb (
@@ -878,7 +878,7 @@
         logic [15:0] thresh;
         logic [15:0] depth;
         logic [2:0]  split;
-        logic [55:0] status;
+        logic [87:0] status;
         a_rst = 1'b1;
         @(negedge clk);
         check("apb.pready_in_reset", a_pready, 0);
@@ -891,13 +891,14 @@
         a_rst = 1'b0;
 
         // reset values
-        apb_read(12'h000, 32'h54560801, 0);
+        apb_read(12'h000, 32'h54560802, 0);
         apb_read(12'h004, 32'h00000148, 0);
         apb_read(12'h008, 32'h00000100, 0);
         apb_read(12'h00C, 32'h00000002, 0);
         apb_read(12'h010, 32'h00000000, 0);
         apb_read(12'h014, 32'h00000000, 0);
-        apb_read(12'h003, 32'h54560801, 0);
+        apb_read(12'h018, 32'h00000000, 0);
+        apb_read(12'h003, 32'h54560802, 0);
         check("apb.cfg_reset", a_cfg_word, {3'd2, 16'h0100, 16'h0148});
 
         // errors change nothing
@@ -905,8 +906,12 @@
         apb_write(12'h010, 32'hFFFFFFFF, 1);
         apb_write(12'h014, 32'hFFFFFFFF, 1);
         apb_write(12'h018, 32'hFFFFFFFF, 1);
+        apb_write(12'h01B, 32'hFFFFFFFF, 1);
+        apb_write(12'h01C, 32'hFFFFFFFF, 1);
         apb_write(12'h404, 32'hFFFFFFFF, 1);
-        apb_read(12'h018, 32'd0, 1);
+        apb_read(12'h018, 32'd0, 0);
+        apb_read(12'h01C, 32'd0, 1);
+        apb_read(12'h418, 32'd0, 1);
         apb_read(12'hFFC, 32'd0, 1);
         apb_read(12'h104, 32'd0, 1);
         check("apb.cfg_after_errors", a_cfg_word, {3'd2, 16'h0100, 16'h0148});
@@ -930,17 +935,18 @@
                 5: apb_read(12'h00C, {29'd0, split}, 0);
                 6: begin
                     @(negedge clk);
-                    status = {$urandom, $urandom};
+                    status = {$urandom, $urandom, $urandom};
                     status[7:4] = 4'd0;
                     a_status_word = status;
                     a_status_load = 1'b1;
                     @(negedge clk);
                     a_status_load = 1'b0;
-                    a_status_word = {$urandom, $urandom};
+                    a_status_word = {$urandom, $urandom, $urandom};
                 end
                 default: begin
                     apb_read(12'h010, {8'd0, status[23:0]}, 0);
                     apb_read(12'h014, status[55:24], 0);
+                    apb_read(12'h018 | 12'($urandom_range(3)), status[87:56], 0);
                 end
             endcase
             check("apb.cfg_word", a_cfg_word, {split, depth, thresh});
@@ -952,6 +958,7 @@
         @(negedge clk);
         a_rst = 1'b0;
         apb_read(12'h010, 32'd0, 0);
+        apb_read(12'h018, 32'd0, 0);
         check("apb.cfg_after_reset", a_cfg_word, {3'd2, 16'h0100, 16'h0148});
     endtask
 
diff -ruN a/tests/unit/tvu_segments_tb.sv b/tests/unit/tvu_segments_tb.sv
--- /dev/null
+++ b/tests/unit/tvu_segments_tb.sv
@@ -0,0 +1,243 @@
+// ===========================================================================
+// tvu_segments_tb.sv : segment counters across their wrap
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module tvu_segments_tb;
+
+    // -----------------------------------------------------------------------
+    // Checks
+    // -----------------------------------------------------------------------
+
+    string mutate;
+    int    passed;
+    int    failed;
+
+    // A check whose name is given by +mutate= compares against a wrong
+    // expected value, to show that the check can fail.
+    task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
+        if (name == mutate)
+            expected = expected ^ 32'd1;
+        if (actual === expected) begin
+            passed++;
+        end else begin
+            failed++;
+            if (failed <= 20)
+                $display("FAIL %s: actual %0h expected %0h at %0t", name, actual, expected, $time);
+        end
+    endtask
+
+    // -----------------------------------------------------------------------
+    // Clocks and design
+    // -----------------------------------------------------------------------
+
+    logic clk = 1'b0;
+    logic pclk = 1'b0;
+    always #0.5 clk = ~clk;
+    always #5.0 pclk = ~pclk;
+
+    logic         rst_n = 1'b0;
+    logic         presetn = 1'b0;
+    logic         obs_valid = 1'b0;
+    wire          obs_ready;
+    logic [47:0]  obs_data = '0;
+    logic         pose_valid = 1'b0;
+    wire          pose_ready;
+    logic [63:0]  pose_data = '0;
+    wire          trk_valid;
+    wire  [127:0] trk_data;
+    logic [11:0]  apb_paddr = '0;
+    logic         apb_psel = 1'b0;
+    logic         apb_penable = 1'b0;
+    logic         apb_pwrite = 1'b0;
+    logic [31:0]  apb_pwdata = '0;
+    wire  [31:0]  apb_prdata;
+    wire          apb_pready;
+    wire          apb_pslverr;
+    wire  [7:0]   scan_out;
+
+    tvu dut (
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .pclk        (pclk),
+        .presetn     (presetn),
+        .obs_valid   (obs_valid),
+        .obs_ready   (obs_ready),
+        .obs_data    (obs_data),
+        .pose_valid  (pose_valid),
+        .pose_ready  (pose_ready),
+        .pose_data   (pose_data),
+        .trk_valid   (trk_valid),
+        .trk_ready   (1'b1),
+        .trk_data    (trk_data),
+        .apb_paddr   (apb_paddr),
+        .apb_psel    (apb_psel),
+        .apb_penable (apb_penable),
+        .apb_pwrite  (apb_pwrite),
+        .apb_pwdata  (apb_pwdata),
+        .apb_prdata  (apb_prdata),
+        .apb_pready  (apb_pready),
+        .apb_pslverr (apb_pslverr),
+        .scan_en     (1'b0),
+        .scan_in     (8'd0),
+        .scan_out    (scan_out)
+    );
+
+    // -----------------------------------------------------------------------
+    // APB
+    // -----------------------------------------------------------------------
+
+    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data);
+        @(negedge pclk);
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = data;
+        @(negedge pclk);
+        apb_penable = 1'b1;
+        @(posedge pclk);
+        check("apb.error", apb_pslverr, 0);
+        read_data = apb_prdata;
+        @(negedge pclk);
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+    endtask
+
+    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
+        logic [31:0] unused;
+        apb_access(1'b1, address, data, unused);
+    endtask
+
+    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+        apb_access(1'b0, address, 32'd0, data);
+    endtask
+
+    // -----------------------------------------------------------------------
+    // Case data
+    // -----------------------------------------------------------------------
+
+    localparam string CASE = "tests/cases/segments_split2";
+    localparam string AFTER = "tests/cases/segments_windows/segments_split2.hex";
+
+    logic [47:0] obs_beat [0:4095];
+    logic [63:0] pose_beat [0:255];
+    logic [31:0] count_word [0:2];
+    logic [31:0] cfg_word [0:2];
+    logic [31:0] segments_after [0:63];
+
+    int obs_next;
+    int pose_next;
+
+    // Beats are presented at a falling edge, and ready is sampled just before the rising edge
+    // that takes them.
+    task automatic send_frame();
+        bit done;
+        done = 0;
+        while (!done) begin
+            @(negedge clk);
+            obs_valid = 1'b1;
+            obs_data = obs_beat[obs_next];
+            #0.49;
+            if (obs_ready) begin
+                done = obs_data[47];
+                obs_next++;
+            end
+        end
+        @(negedge clk);
+        obs_valid = 1'b0;
+    endtask
+
+    task automatic send_pose();
+        int beat;
+        beat = 0;
+        while (beat < 4) begin
+            @(negedge clk);
+            pose_valid = 1'b1;
+            pose_data = pose_beat[pose_next];
+            #0.49;
+            if (pose_ready) begin
+                beat++;
+                pose_next++;
+            end
+        end
+        @(negedge clk);
+        pose_valid = 1'b0;
+    endtask
+
+    // -----------------------------------------------------------------------
+    // Sequence
+    // -----------------------------------------------------------------------
+
+    // The counters are loaded near the top by a deposit into the sequencer, since a case long
+    // enough to reach 65,536 by itself would take hours. Each window then adds the model's
+    // counts, and both counters wrap in the run.
+    localparam logic [15:0] SPLIT_DEPOSIT   = 16'hFFFD;
+    localparam logic [15:0] DROPPED_DEPOSIT = 16'hFFF0;
+
+    initial begin
+        logic [31:0] value;
+        logic [31:0] expected;
+        int windows;
+        int polls;
+
+        if (!$value$plusargs("mutate=%s", mutate))
+            mutate = "";
+        $readmemh({CASE, "/count.hex"}, count_word);
+        $readmemh({CASE, "/cfg.hex"}, cfg_word);
+        $readmemh({CASE, "/obs.hex"}, obs_beat);
+        $readmemh({CASE, "/pose.hex"}, pose_beat);
+        for (int i = 0; i < 64; i++)
+            segments_after[i] = 32'hFFFF_FFFF;
+        $readmemh(AFTER, segments_after);
+        windows = int'(count_word[1]) / 4;
+        check("case.loaded", segments_after[windows - 1] != 32'hFFFF_FFFF && segments_after[windows] == 32'hFFFF_FFFF, 1);
+        check("case.wraps", segments_after[windows - 1][15:0] > 16'hFFFF - SPLIT_DEPOSIT
+                            && segments_after[windows - 1][31:16] > 16'hFFFF - DROPPED_DEPOSIT, 1);
+
+        // resets, configuration and the bank sweep
+        repeat (8) @(negedge pclk);
+        presetn = 1'b1;
+        rst_n = 1'b1;
+        apb_write(12'h004, cfg_word[0]);
+        apb_write(12'h008, cfg_word[1]);
+        apb_write(12'h00C, cfg_word[2]);
+        repeat (40) @(negedge pclk);
+        apb_read(12'h018, value);
+        check("segments.reset", value, 0);
+
+        // deposit
+        @(negedge clk);
+        dut.seq.tracks_split = SPLIT_DEPOSIT;
+        dut.seq.segments_dropped = DROPPED_DEPOSIT;
+
+        // one window at a time: the next pose waits for the read
+        obs_next = 0;
+        pose_next = 0;
+        for (int window = 1; window <= windows; window++) begin
+            send_frame();
+            send_pose();
+            polls = 0;
+            value = 0;
+            while (value[15:0] != window[15:0] && polls < 100) begin
+                repeat (400) @(negedge pclk);
+                apb_read(12'h014, value);
+                polls++;
+            end
+            check("window.count", value[15:0], window);
+            repeat (20) @(negedge pclk);
+            expected = {DROPPED_DEPOSIT + segments_after[window - 1][31:16],
+                        SPLIT_DEPOSIT + segments_after[window - 1][15:0]};
+            apb_read(12'h018, value);
+            check("segments.window", value, expected);
+            check("segments.core", {dut.seq.segments_dropped, dut.seq.tracks_split}, expected);
+            $display("window %0d: SEGMENTS %08h, model %08h from the deposit", window, value, expected);
+        end
+
+        $display("%0d passed, %0d failed", passed, failed);
+        $finish;
+    end
+
+endmodule
