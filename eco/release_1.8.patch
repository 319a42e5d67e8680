diff --git a/rtl/ztu.sv b/rtl/ztu.sv
--- a/rtl/ztu.sv
+++ b/rtl/ztu.sv
@@ -106,6 +106,7 @@ module ztu #(
   logic [39:0]            live_min;
   logic [39:0]            live_max;
   logic                   live_seg_first;
+  logic                   live_seg_whole;
   logic                   live_seg_last;
   logic [39:0]            live_pre_min;
   logic [39:0]            live_pre_max;
@@ -243,6 +244,7 @@ module ztu #(
     .live_min         (live_min),
     .live_max         (live_max),
     .live_seg_first   (live_seg_first),
+    .live_seg_whole   (live_seg_whole),
     .live_seg_last    (live_seg_last),
     .live_pre_min     (live_pre_min),
     .live_pre_max     (live_pre_max),
@@ -368,6 +370,7 @@ module ztu #(
     .cfg_trig_level       (cfg_trig_level),
     .cfg_env_enable       (cfg_env_enable),
     .live_valid           (live_valid),
+    .live_seg_whole       (live_seg_whole),
     .live_gran            (live_gran),
     .live_cross_found     (live_cross_found),
     .live_cross_pos       (live_cross_pos),
diff --git a/rtl/ztu_channel.sv b/rtl/ztu_channel.sv
--- a/rtl/ztu_channel.sv
+++ b/rtl/ztu_channel.sv
@@ -12,6 +12,7 @@ module ztu_channel #(
   input  logic [3:0]           decim_k,
   input  logic [LEVELS*10-1:0] cfg_level,
   input  logic [LEVELS-1:0]    cfg_slope,
+  input  logic                 cfg_hold,
   input  logic                 acc_seg_first,
   input  logic                 rec_gran_first,
   input  logic [13:0]          rec_gran_index,
@@ -112,6 +113,7 @@ module ztu_channel #(
       .pair_valid  (pair_valid),
       .level       (cfg_level[l*10 +: 10]),
       .slope       (cfg_slope[l]),
+      .cfg_hold    (cfg_hold),
       .found       (found),
       .index       (index),
       .frac        (frac)
diff --git a/rtl/ztu_crossing.sv b/rtl/ztu_crossing.sv
--- a/rtl/ztu_crossing.sv
+++ b/rtl/ztu_crossing.sv
@@ -8,6 +8,7 @@ module ztu_crossing (
   input  logic         pair_valid,
   input  logic [9:0]   level,
   input  logic         slope,
+  input  logic         cfg_hold,
   output logic         found,
   output logic [3:0]   index,
   output logic [5:0]   frac
@@ -64,13 +65,14 @@ module ztu_crossing (
   endfunction
 
   // Hold the level and slope next to the comparators
-  // The register file changes them only while the front end is stopped, so loading them every cycle
-  // costs no latency and starts the compare path at a local flop.
+  // The copies start the compare path at a local flop. They load only while the front end holds no valid
+  // block (cfg_hold low), so the blocks in flight keep the level that found their crossing when a clk_q reset
+  // clears LEVEL during the drain.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       level_q <= '0;
       slope_q <= 1'b0;
-    end else begin
+    end else if (!cfg_hold) begin
       level_q <= level;
       slope_q <= slope;
     end
diff --git a/rtl/ztu_front_end.sv b/rtl/ztu_front_end.sv
--- a/rtl/ztu_front_end.sv
+++ b/rtl/ztu_front_end.sv
@@ -18,6 +18,7 @@ module ztu_front_end #(
   output logic [39:0]            live_min,
   output logic [39:0]            live_max,
   output logic                   live_seg_first,
+  output logic                   live_seg_whole,
   output logic                   live_seg_last,
   output logic [39:0]            live_pre_min,
   output logic [39:0]            live_pre_max,
@@ -56,6 +57,7 @@ module ztu_front_end #(
     .live_valid     (live_valid),
     .live_gran      (live_gran),
     .live_seg_first (live_seg_first),
+    .live_seg_whole (live_seg_whole),
     .live_seg_last  (live_seg_last),
     .acc_seg_first  (acc_seg_first),
     .rec_gran_first (rec_gran_first),
@@ -80,6 +82,7 @@ module ztu_front_end #(
       .decim_k          (decim_k),
       .cfg_level        (cfg_level[c*LEVELS*10 +: LEVELS*10]),
       .cfg_slope        (cfg_slope[c*LEVELS +: LEVELS]),
+      .cfg_hold         (fe_busy),
       .acc_seg_first    (acc_seg_first),
       .rec_gran_first   (rec_gran_first),
       .rec_gran_index   (rec_gran_index),
diff --git a/rtl/ztu_sample_ctrl.sv b/rtl/ztu_sample_ctrl.sv
--- a/rtl/ztu_sample_ctrl.sv
+++ b/rtl/ztu_sample_ctrl.sv
@@ -14,6 +14,7 @@ module ztu_sample_ctrl (
   output logic        live_valid,
   output logic [36:0] live_gran,
   output logic        live_seg_first,
+  output logic        live_seg_whole,
   output logic        live_seg_last,
   output logic        acc_seg_first,
   output logic        rec_gran_first,
@@ -81,12 +82,13 @@ module ztu_sample_ctrl (
   assign pair_valid = block_valid & last_block_valid;
 
   // Hold the decimation next to its users
-  // The register file changes k only while the front end is stopped, so a copy loaded every cycle is
-  // always current and keeps the shifters off the long wire from the register file.
+  // The copy keeps the shifters off the long wire from the register file. It loads only while the front end
+  // holds no valid block, so the blocks in flight keep the k that they started with when a clk_q reset
+  // clears DECIM during the drain.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       decim_k <= 4'd1;
-    end else begin
+    end else if (!fe_busy) begin
       decim_k <= cfg_k;
     end
   end
@@ -153,6 +155,11 @@ module ztu_sample_ctrl (
     end
   end
 
+  // Mark a live granule whose segment has been valid from its first granule on
+  // The accumulate stage holds the granule before it, so its completeness covers every earlier granule of the
+  // segment.
+  assign live_seg_whole = live_valid & (live_seg_first | seg_complete);
+
   // Report blocks still in flight
   assign fe_busy = block_valid | last_block_valid | live_valid | acc_valid | seg_complete | rec_gran_valid;
 
diff --git a/rtl/ztu_trigger.sv b/rtl/ztu_trigger.sv
--- a/rtl/ztu_trigger.sv
+++ b/rtl/ztu_trigger.sv
@@ -19,6 +19,7 @@ module ztu_trigger #(
 
   // Live and late granule
   input  logic                   live_valid,
+  input  logic                   live_seg_whole,
   input  logic [36:0]            live_gran,
   input  logic [4*LEVELS-1:0]    live_cross_found,
   input  logic [4*LEVELS*5-1:0]  live_cross_pos,
@@ -79,6 +80,7 @@ module ztu_trigger #(
   logic [5:0]  source_frac;
 
   logic        gran_valid;
+  logic        gran_whole;
   logic [36:0] gran_num;
   logic        gran_found;
   logic [4:0]  gran_pos;
@@ -123,11 +125,13 @@ module ztu_trigger #(
   always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
     if (!rst_seg_sync_n) begin
       gran_valid <= 1'b0;
+      gran_whole <= 1'b0;
       gran_num   <= '0;
       gran_found <= 1'b0;
       gran_pos   <= '0;
     end else begin
       gran_valid <= live_valid;
+      gran_whole <= live_seg_whole;
       gran_num   <= live_gran;
       gran_found <= source_found;
       gran_pos   <= source_pos;
@@ -135,7 +139,9 @@ module ztu_trigger #(
   end
 
   // Take a candidate
-  assign eval_start  = trig_armed && gran_valid && gran_found;
+  // Only a granule whose segment has been valid from its first granule on can give one, so a crossing in the
+  // segment that holds a gap is ignored, also when no zone needs history (need = 0).
+  assign eval_start  = trig_armed && gran_valid && gran_whole && gran_found;
   assign live_sample = {gran_num[13:0], gran_pos};
   assign trig_sample = cand_sample[27:0];
 
