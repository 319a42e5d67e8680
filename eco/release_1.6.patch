diff --git a/rtl/ztu_channel.sv b/rtl/ztu_channel.sv
index 88c56ff..c998888 100644
--- a/rtl/ztu_channel.sv
+++ b/rtl/ztu_channel.sv
@@ -112,6 +112,7 @@ module ztu_channel #(
       .pair_valid  (pair_valid),
       .level       (cfg_level[l*10 +: 10]),
       .slope       (cfg_slope[l]),
+      .scan_en     (scan_en),
       .found       (found),
       .index       (index),
       .frac        (frac)
diff --git a/rtl/ztu_crossing.sv b/rtl/ztu_crossing.sv
index b1eb896..f7f0f05 100644
--- a/rtl/ztu_crossing.sv
+++ b/rtl/ztu_crossing.sv
@@ -8,6 +8,7 @@ module ztu_crossing (
   input  logic         pair_valid,
   input  logic [9:0]   level,
   input  logic         slope,
+  input  logic         scan_en,
   output logic         found,
   output logic [3:0]   index,
   output logic [5:0]   frac
@@ -47,6 +48,17 @@ module ztu_crossing (
   logic [3:0]   quotient3;
   logic [10:0]  step1;
   logic         last_quotient;
+  logic         level_load;
+  logic         clk_level;
+  logic [3:0]   clk_group;
+  logic         stage1_dirty;
+  logic         stage2_dirty;
+  logic         stage3_dirty;
+  logic         frac_dirty;
+  logic         clk_stage1;
+  logic         clk_stage2;
+  logic         clk_stage3;
+  logic         clk_frac;
 
   // Take one restoring step
   // The remainder never exceeds the divisor, so a crossing that lands on the level gives all ones and
@@ -64,9 +76,18 @@ module ztu_crossing (
   endfunction
 
   // Hold the level and slope next to the comparators
-  // The register file changes them only while the front end is stopped, so loading them every cycle
-  // costs no latency and starts the compare path at a local flop.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The register file changes them only while the front end is stopped. The copies load whenever they
+  // differ from it, so they hold the same value in every cycle as copies loaded at every edge.
+  assign level_load = level != level_q || slope != slope_q;
+
+  ztu_clock_gate u_leaf_gate_level (
+    .clk         (clk),
+    .enable      (level_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_level)
+  );
+
+  always_ff @(posedge clk_level or negedge rst_n) begin
     if (!rst_n) begin
       level_q <= '0;
       slope_q <= 1'b0;
@@ -111,17 +132,34 @@ module ztu_crossing (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_above     <= 1'b0;
-      group_found_q  <= '0;
-      group_index_q  <= '0;
-      group_before_q <= '0;
-      group_after_q  <= '0;
+      last_above    <= 1'b0;
+      group_found_q <= '0;
     end else begin
-      last_above     <= above[15];
-      group_found_q  <= group_found;
-      group_index_q  <= group_index;
-      group_before_q <= group_before;
-      group_after_q  <= group_after;
+      last_above    <= above[15];
+      group_found_q <= group_found;
+    end
+  end
+
+  // Load each group's sample pair and index only when it holds a transition
+  // Its registers are read only through group_found_q, so a group without a transition may keep old values.
+  for (genvar g = 0; g < 4; g++) begin : gen_group
+    ztu_clock_gate u_leaf_gate_group (
+      .clk         (clk),
+      .enable      (group_found[g] || !rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (clk_group[g])
+    );
+
+    always_ff @(posedge clk_group[g] or negedge rst_n) begin
+      if (!rst_n) begin
+        group_index_q[2*g +: 2]   <= '0;
+        group_before_q[10*g +: 10] <= '0;
+        group_after_q[10*g +: 10]  <= '0;
+      end else begin
+        group_index_q[2*g +: 2]   <= group_index[2*g +: 2];
+        group_before_q[10*g +: 10] <= group_before[10*g +: 10];
+        group_after_q[10*g +: 10]  <= group_after[10*g +: 10];
+      end
     end
   end
 
@@ -149,7 +187,53 @@ module ztu_crossing (
   assign numerator   = slope_q ? (before_value - level_q) : (level_q - before_value);
   assign denominator = slope_q ? (before_value - after_value) : (after_value - before_value);
 
+  // Mark each divider stage whose input may have changed
+  // The pair, index and level change only when a group loads, the found groups change or the level changes.
+  // A stage whose input has not changed would load the value that it holds, so its clock is stopped. The
+  // marks start set, so that every stage loads once after reset.
   always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1_dirty <= 1'b1;
+      stage2_dirty <= 1'b1;
+      stage3_dirty <= 1'b1;
+      frac_dirty   <= 1'b1;
+    end else begin
+      stage1_dirty <= |group_found || group_found != group_found_q || level_load;
+      stage2_dirty <= stage1_dirty;
+      stage3_dirty <= stage2_dirty;
+      frac_dirty   <= stage3_dirty;
+    end
+  end
+
+  ztu_clock_gate u_leaf_gate_stage1 (
+    .clk         (clk),
+    .enable      (stage1_dirty || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_stage1)
+  );
+
+  ztu_clock_gate u_leaf_gate_stage2 (
+    .clk         (clk),
+    .enable      (stage2_dirty || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_stage2)
+  );
+
+  ztu_clock_gate u_leaf_gate_stage3 (
+    .clk         (clk),
+    .enable      (stage3_dirty || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_stage3)
+  );
+
+  ztu_clock_gate u_leaf_gate_frac (
+    .clk         (clk),
+    .enable      (frac_dirty || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_frac)
+  );
+
+  always_ff @(posedge clk_stage1 or negedge rst_n) begin
     if (!rst_n) begin
       remainder1 <= '0;
       divisor1   <= '0;
@@ -163,7 +247,7 @@ module ztu_crossing (
   assign step5 = divide_step(remainder1, divisor1);
   assign step4 = divide_step(step5[9:0], divisor1);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk_stage2 or negedge rst_n) begin
     if (!rst_n) begin
       remainder2 <= '0;
       divisor2   <= '0;
@@ -179,7 +263,7 @@ module ztu_crossing (
   assign step3 = divide_step(remainder2, divisor2);
   assign step2 = divide_step(step3[9:0], divisor2);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk_stage3 or negedge rst_n) begin
     if (!rst_n) begin
       remainder3 <= '0;
       divisor3   <= '0;
@@ -195,7 +279,7 @@ module ztu_crossing (
   assign step1 = divide_step(remainder3, divisor3);
   assign last_quotient = {step1[9:0], 1'b0} >= {1'b0, divisor3};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk_frac or negedge rst_n) begin
     if (!rst_n) begin
       frac <= '0;
     end else begin
diff --git a/rtl/ztu_zone_eval.sv b/rtl/ztu_zone_eval.sv
index e2b7704..6d2cb0c 100644
--- a/rtl/ztu_zone_eval.sv
+++ b/rtl/ztu_zone_eval.sv
@@ -63,6 +63,12 @@ module ztu_zone_eval (
   logic signed [31:0] min_quad [2];
   logic signed [31:0] min_next;
   logic signed [31:0] min_start;
+  logic [9:0]         hist_need_next;
+  logic               need_error_next;
+  logic               quad_load;
+  logic               need_load;
+  logic               clk_quad;
+  logic               clk_need;
   logic signed [31:0] depth;
 
   logic [39:0] gran_min;
@@ -167,26 +173,56 @@ module ztu_zone_eval (
   assign min_next = (min_quad[0] < min_quad[1]) ? min_quad[0] : min_quad[1];
   assign depth    = min_start >>> shift;
 
-  // Register the tree, the minimum and the history need
-  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
+  // Derive the history need from the minimum
+  always_comb begin
+    need_error_next = depth < -32'sd499;
+    if (!min_start[31]) begin
+      hist_need_next = 10'd0;
+    end else if (depth < -32'sd1022) begin
+      hist_need_next = 10'd1023;
+    end else begin
+      hist_need_next = 10'd1 - depth[9:0];
+    end
+  end
+
+  // Load the tree, the minimum and the need only when they change
+  // These registers then hold the same value in every cycle as registers loaded at every edge.
+  assign quad_load  = min_quad_next[0] != min_quad[0] || min_quad_next[1] != min_quad[1];
+  assign need_load = min_next != min_start || hist_need_next != hist_need || need_error_next != need_error;
+
+  ztu_clock_gate u_leaf_gate_quad (
+    .clk         (clk_seg),
+    .enable      (quad_load || !rst_seg_sync_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_quad)
+  );
+
+  ztu_clock_gate u_leaf_gate_need (
+    .clk         (clk_seg),
+    .enable      (need_load || !rst_seg_sync_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_need)
+  );
+
+  always_ff @(posedge clk_quad or negedge rst_seg_sync_n) begin
     if (!rst_seg_sync_n) begin
       min_quad[0] <= '0;
       min_quad[1] <= '0;
-      min_start   <= '0;
-      hist_need   <= '0;
-      need_error  <= 1'b0;
     end else begin
       min_quad[0] <= min_quad_next[0];
       min_quad[1] <= min_quad_next[1];
-      min_start   <= min_next;
-      need_error  <= depth < -32'sd499;
-      if (!min_start[31]) begin
-        hist_need <= 10'd0;
-      end else if (depth < -32'sd1022) begin
-        hist_need <= 10'd1023;
-      end else begin
-        hist_need <= 10'd1 - depth[9:0];
-      end
+    end
+  end
+
+  always_ff @(posedge clk_need or negedge rst_seg_sync_n) begin
+    if (!rst_seg_sync_n) begin
+      min_start  <= '0;
+      hist_need  <= '0;
+      need_error <= 1'b0;
+    end else begin
+      min_start  <= min_next;
+      hist_need  <= hist_need_next;
+      need_error <= need_error_next;
     end
   end
 
