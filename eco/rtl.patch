diff -ru a/rtl/tvu.v b/rtl/tvu.v
--- a/rtl/tvu.v
+++ b/rtl/tvu.v
@@ -67,9 +67,9 @@
   // -------------------------------------------------------------------------
 
   wire [34:0] apb_cfg;
-  wire [55:0] apb_status;
+  wire [87:0] apb_status;
   wire        apb_status_load;
-  wire [55:0] core_status;
+  wire [87:0] core_status;
   wire        cfg_valid;
   wire [34:0] cfg_shadow;
 
diff -ru a/rtl/tvu_apb.v b/rtl/tvu_apb.v
--- a/rtl/tvu_apb.v
+++ b/rtl/tvu_apb.v
@@ -18,7 +18,7 @@
     output        apb_pslverr,
 
     output [34:0] cfg_word,
-    input  [55:0] status_word,
+    input  [87:0] status_word,
     input         status_load
 );
 
@@ -32,13 +32,14 @@
     localparam [9:0] WORD_SPLIT     = 10'd3;
     localparam [9:0] WORD_STATUS    = 10'd4;
     localparam [9:0] WORD_COUNTS    = 10'd5;
+    localparam [9:0] WORD_SEGMENTS  = 10'd6;
 
-    localparam [31:0] ID_VALUE = {16'h5456, LANES[7:0], 8'h01};
+    localparam [31:0] ID_VALUE = {16'h5456, LANES[7:0], 8'h02};
 
     reg [15:0] thresh;
     reg [15:0] min_depth;
     reg [2:0]  split;
-    reg [55:0] image;
+    reg [87:0] image;
 
     // -----------------------------------------------------------------------
     // Decode
@@ -54,9 +55,10 @@
     wire hit_split     = (word == WORD_SPLIT);
     wire hit_status    = (word == WORD_STATUS);
     wire hit_counts    = (word == WORD_COUNTS);
+    wire hit_segments  = (word == WORD_SEGMENTS);
 
     wire writable = hit_thresh | hit_min_depth | hit_split;
-    wire readable = writable | hit_id | hit_status | hit_counts;
+    wire readable = writable | hit_id | hit_status | hit_counts | hit_segments;
     wire error    = apb_pwrite ? ~writable : ~readable;
 
     reg [31:0] read_value;
@@ -69,6 +71,7 @@
             hit_split:     read_value = {29'd0, split};
             hit_status:    read_value = {8'd0, image[23:8], 4'd0, image[3:0]};
             hit_counts:    read_value = image[55:24];
+            hit_segments:  read_value = image[87:56];
             default:       read_value = 32'd0;
         endcase
     end
@@ -108,7 +111,7 @@
 
     always @(posedge pclk) begin
         if (rst)
-            image <= 56'd0;
+            image <= 88'd0;
         else if (status_load)
             image <= status_word;
     end
diff -ru a/rtl/tvu_cfg_sync.v b/rtl/tvu_cfg_sync.v
--- a/rtl/tvu_cfg_sync.v
+++ b/rtl/tvu_cfg_sync.v
@@ -6,12 +6,12 @@
     input         pclk,
     input         prst,
     input  [34:0] p_cfg,
-    output [55:0] p_status,
+    output [87:0] p_status,
     output        p_status_load,
 
     input         clk,
     input         crst,
-    input  [55:0] c_status,
+    input  [87:0] c_status,
     output        c_cfg_valid,
     output [34:0] c_cfg
 );
@@ -75,7 +75,7 @@
     // -----------------------------------------------------------------------
 
     reg [34:0] shadow;
-    reg [55:0] holding;
+    reg [87:0] holding;
     reg        valid_q;
 
     wire take = req_sync & ~ack;
diff -ru a/rtl/tvu_seq.v b/rtl/tvu_seq.v
--- a/rtl/tvu_seq.v
+++ b/rtl/tvu_seq.v
@@ -47,7 +47,7 @@
   output reg [127:0]     rec_data,
   input      [4:0]       fifo_free,
 
-  output     [55:0]      status
+  output     [87:0]      status
 );
 
   // Grid phases, counted from the grid point of the track in the stage named
@@ -129,6 +129,8 @@
   reg  [7:0] poses_dropped;
   reg [15:0] windows;
   reg [15:0] records;
+  reg [15:0] tracks_split;
+  reg [15:0] segments_dropped;
 
   reg  [6:0] phase;
   reg        at_present;
@@ -333,6 +335,8 @@
   reg     earlier_run;
   reg     later_run;
   reg     any_run;
+  reg     short_a;
+  reg     short_b;
 
   // run length thresholds from the present pattern
   always @* begin
@@ -375,6 +379,8 @@
       segment_b[slot] = inlier[slot] & any_run & ~later_run;
       later_run       = later_run | after_run[slot];
     end
+    short_a = |segment_a & population(segment_a) < 4'd3;
+    short_b = |segment_b & population(segment_b) < 4'd3;
     if (population(segment_a) < 4'd3)
       segment_a = {LANES{1'b0}};
     if (population(segment_b) < 4'd3)
@@ -513,10 +519,37 @@
   end
 
   // -------------------------------------------------------------------------
+  // Segment counters
+  // -------------------------------------------------------------------------
+
+  // A segment that leaves pass one with inliers and keeps fewer than three
+  // members after gate two gives no record.
+  wire       entered_a = |held_a[LANES*4-1:LANES*3];
+  wire       entered_b = |held_b[LANES*4-1:LANES*3];
+  wire       pass_one  = at_segment & stage_valid[1];
+  wire       pass_two  = at_keep & stage_valid[4];
+  wire [1:0] dropped_one = {1'b0, short_a} + {1'b0, short_b};
+  wire [1:0] dropped_two = {1'b0, entered_a & count_a < 4'd3} + {1'b0, entered_b & count_b < 4'd3};
+
+  always @(posedge clk) begin
+    if (rst) begin
+      tracks_split     <= 16'd0;
+      segments_dropped <= 16'd0;
+    end else begin
+      if (pass_one) begin
+        tracks_split     <= tracks_split + {15'd0, any_run};
+        segments_dropped <= segments_dropped + {14'd0, dropped_one};
+      end
+      if (pass_two)
+        segments_dropped <= segments_dropped + {14'd0, dropped_two};
+    end
+  end
+
+  // -------------------------------------------------------------------------
   // Status
   // -------------------------------------------------------------------------
 
-  assign status = {records, windows, poses_dropped, frames_dropped,
+  assign status = {segments_dropped, tracks_split, records, windows, poses_dropped, frames_dropped,
                    4'd0, pose_waiting, frame_waiting, running, cfg_valid};
 
 endmodule
