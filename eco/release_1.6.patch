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
diff --git a/rtl/ztu_regfile.sv b/rtl/ztu_regfile.sv
index 3651028..a84baec 100644
--- a/rtl/ztu_regfile.sv
+++ b/rtl/ztu_regfile.sv
@@ -143,6 +143,7 @@ module ztu_regfile #(
   logic        clk_envelope;
   logic        clk_staged;
   logic        clk_time;
+  logic        clk_timebase_upper;
 
   // Copy the free-branch levels to clk_q
   // A path from a clk_smp flop to a clk_q flop gets one clk_smp period, too short for the refusal and read logic.
@@ -630,11 +631,28 @@ module ztu_regfile #(
 
   // Count the timebase
   // Only the block reset clears it, so that it and the divider keep counting clk_smp cycles through rst_q_n.
+  // Bits 35 to 4 take the carry of the low bits, so their clock passes only at a carry. They add the carry
+  // themselves as well, so that an edge from the test enable keeps their value.
+  ztu_clock_gate u_leaf_gate_timebase_upper (
+    .clk         (clk_q),
+    .enable      (&timebase[3:0] || !rst_free_sync_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_timebase_upper)
+  );
+
   always_ff @(posedge clk_q or negedge rst_free_sync_n) begin
     if (!rst_free_sync_n) begin
-      timebase <= 36'd0;
+      timebase[3:0] <= 4'd0;
+    end else begin
+      timebase[3:0] <= timebase[3:0] + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk_timebase_upper or negedge rst_free_sync_n) begin
+    if (!rst_free_sync_n) begin
+      timebase[35:4] <= 32'd0;
     end else begin
-      timebase <= timebase + 36'd1;
+      timebase[35:4] <= timebase[35:4] + {31'd0, &timebase[3:0]};
     end
   end
 
diff --git a/rtl/ztu_sample_ctrl.sv b/rtl/ztu_sample_ctrl.sv
index 7f1fdd1..4351c2d 100644
--- a/rtl/ztu_sample_ctrl.sv
+++ b/rtl/ztu_sample_ctrl.sv
@@ -39,6 +39,13 @@ module ztu_sample_ctrl (
   logic        clk_live;
   logic        clk_accumulate;
   logic        clk_record;
+  logic [36:0] rec_num_next;
+  logic        live_upper_load;
+  logic        acc_upper_load;
+  logic        rec_upper_load;
+  logic        clk_live_upper;
+  logic        clk_acc_upper;
+  logic        clk_rec_upper;
 
   // Load granule stages at the end of odd cycles
   assign phase_odd = div[0];
@@ -67,6 +74,59 @@ module ztu_sample_ctrl (
     .gated_clk   (clk_record)
   );
 
+  // Gate the upper bits of the granule numbers
+  // Bits 36 to 5 change once in 32 granules, so each copy loads them only when its next value differs. They
+  // then hold the same value in every cycle as bits loaded at every odd edge.
+  assign rec_num_next    = acc_gran >> gran_shift;
+  assign live_upper_load = phase_odd && timebase[35:4] != live_gran[36:5];
+  assign acc_upper_load  = phase_odd && live_gran[36:5] != acc_gran[36:5];
+  assign rec_upper_load  = phase_odd && rec_num_next[36:5] != rec_num[36:5];
+
+  ztu_clock_gate u_leaf_gate_live_upper (
+    .clk         (clk),
+    .enable      (live_upper_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_live_upper)
+  );
+
+  ztu_clock_gate u_leaf_gate_accumulate_upper (
+    .clk         (clk),
+    .enable      (acc_upper_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_acc_upper)
+  );
+
+  ztu_clock_gate u_leaf_gate_record_upper (
+    .clk         (clk),
+    .enable      (rec_upper_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_rec_upper)
+  );
+
+  always_ff @(posedge clk_live_upper or negedge rst_n) begin
+    if (!rst_n) begin
+      live_gran[36:5] <= '0;
+    end else begin
+      live_gran[36:5] <= timebase[35:4];
+    end
+  end
+
+  always_ff @(posedge clk_acc_upper or negedge rst_n) begin
+    if (!rst_n) begin
+      acc_gran[36:5] <= '0;
+    end else begin
+      acc_gran[36:5] <= live_gran[36:5];
+    end
+  end
+
+  always_ff @(posedge clk_rec_upper or negedge rst_n) begin
+    if (!rst_n) begin
+      rec_num[36:5] <= '0;
+    end else begin
+      rec_num[36:5] <= rec_num_next[36:5];
+    end
+  end
+
   // Tag blocks at the input register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -102,12 +162,12 @@ module ztu_sample_ctrl (
   always_ff @(posedge clk_live or negedge rst_n) begin
     if (!rst_n) begin
       live_valid     <= 1'b0;
-      live_gran      <= '0;
+      live_gran[4:0] <= '0;
       live_seg_first <= 1'b0;
       live_seg_last  <= 1'b0;
     end else begin
       live_valid     <= pair_valid;
-      live_gran      <= {timebase, div[1]};
+      live_gran[4:0] <= {timebase[3:0], div[1]};
       live_seg_first <= (gran_low & index_mask) == 14'd0;
       live_seg_last  <= (gran_low | ~index_mask) == 14'h3fff;
     end
@@ -117,13 +177,13 @@ module ztu_sample_ctrl (
   always_ff @(posedge clk_accumulate or negedge rst_n) begin
     if (!rst_n) begin
       acc_valid     <= 1'b0;
-      acc_gran      <= '0;
+      acc_gran[4:0] <= '0;
       acc_seg_first <= 1'b0;
       acc_seg_last  <= 1'b0;
       seg_complete  <= 1'b0;
     end else begin
       acc_valid     <= live_valid;
-      acc_gran      <= live_gran;
+      acc_gran[4:0] <= live_gran[4:0];
       acc_seg_first <= live_seg_first;
       acc_seg_last  <= live_seg_last;
       seg_complete  <= live_valid & (live_seg_first | seg_complete);
@@ -137,7 +197,7 @@ module ztu_sample_ctrl (
     if (!rst_n) begin
       rec_valid      <= 1'b0;
       rec_first      <= 1'b0;
-      rec_num        <= '0;
+      rec_num[4:0]   <= '0;
       rec_gran_first <= 1'b0;
       rec_gran_index <= '0;
       rec_gran_valid <= 1'b0;
@@ -145,7 +205,7 @@ module ztu_sample_ctrl (
     end else begin
       rec_valid      <= seg_close;
       rec_first      <= seg_close & fresh;
-      rec_num        <= acc_gran >> gran_shift;
+      rec_num[4:0]   <= rec_num_next[4:0];
       rec_gran_first <= acc_seg_first;
       rec_gran_index <= acc_gran[13:0] & index_mask;
       rec_gran_valid <= acc_valid;
diff --git a/rtl/ztu_trigger.sv b/rtl/ztu_trigger.sv
index 71f5b3c..0b825c6 100644
--- a/rtl/ztu_trigger.sv
+++ b/rtl/ztu_trigger.sv
@@ -102,6 +102,7 @@ module ztu_trigger #(
   logic        clk_qualifier;
   logic        clk_qualified;
   logic        clk_rejected;
+  logic        clk_gran_upper;
 
   // Select the trigger source
   assign source = 4'(cfg_trig_chan * LEVELS) + 4'(cfg_trig_level);
@@ -120,15 +121,32 @@ module ztu_trigger #(
   end
 
   // Capture the live granule
+  // Bits 36 to 5 of the number load only when they differ from the live granule's, so they hold the same value
+  // in every cycle as bits loaded at every edge.
+  ztu_clock_gate u_leaf_gate_gran_upper (
+    .clk         (clk_seg),
+    .enable      (live_gran[36:5] != gran_num[36:5] || !rst_seg_sync_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_gran_upper)
+  );
+
+  always_ff @(posedge clk_gran_upper or negedge rst_seg_sync_n) begin
+    if (!rst_seg_sync_n) begin
+      gran_num[36:5] <= '0;
+    end else begin
+      gran_num[36:5] <= live_gran[36:5];
+    end
+  end
+
   always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
     if (!rst_seg_sync_n) begin
       gran_valid <= 1'b0;
-      gran_num   <= '0;
+      gran_num[4:0] <= '0;
       gran_found <= 1'b0;
       gran_pos   <= '0;
     end else begin
       gran_valid <= live_valid;
-      gran_num   <= live_gran;
+      gran_num[4:0] <= live_gran[4:0];
       gran_found <= source_found;
       gran_pos   <= source_pos;
     end
diff --git a/rtl/ztu_zone_eval.sv b/rtl/ztu_zone_eval.sv
index e2b7704..c403b6c 100644
--- a/rtl/ztu_zone_eval.sv
+++ b/rtl/ztu_zone_eval.sv
@@ -63,6 +63,10 @@ module ztu_zone_eval (
   logic signed [31:0] min_quad [2];
   logic signed [31:0] min_next;
   logic signed [31:0] min_start;
+  logic [9:0]         hist_need_next;
+  logic               need_error_next;
+  logic               need_load;
+  logic               clk_need;
   logic signed [31:0] depth;
 
   logic [39:0] gran_min;
@@ -76,6 +80,8 @@ module ztu_zone_eval (
   logic signed [32:0] sum_now;
   logic signed [27:0] gran_index;
   logic signed [27:0] gran_prior;
+  logic               index_load;
+  logic               clk_index;
   logic [7:0] start_carry;
   logic [7:0] end_carry;
   logic [7:0] start_carry_now;
@@ -167,26 +173,49 @@ module ztu_zone_eval (
   assign min_next = (min_quad[0] < min_quad[1]) ? min_quad[0] : min_quad[1];
   assign depth    = min_start >>> shift;
 
-  // Register the tree, the minimum and the history need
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
+  // Load the minimum and the need only when they change
+  // These registers then hold the same value in every cycle as registers loaded at every edge. The tree's own
+  // registers load at every edge, because a compare behind the whole tree would not meet a clk_seg period.
+  assign need_load = min_next != min_start || hist_need_next != hist_need || need_error_next != need_error;
+
+  ztu_clock_gate u_leaf_gate_need (
+    .clk         (clk_seg),
+    .enable      (need_load || !rst_seg_sync_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_need)
+  );
+
   always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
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
 
@@ -335,8 +364,18 @@ module ztu_zone_eval (
 
   // Count the live granules after the candidate
   // The count rests at 0 (and the prior count at -1) between evaluations, so the candidate
-  // granule itself is compared with the same logic as every later one.
-  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
+  // granule itself is compared with the same logic as every later one. At rest the counts would load the
+  // values that they hold, so their clock stops there.
+  assign index_load = eval_start || (trig_evaluating && !eval_cancel) || gran_index != 28'sd0 || gran_prior != -28'sd1;
+
+  ztu_clock_gate u_leaf_gate_index (
+    .clk         (clk_seg),
+    .enable      (index_load || !rst_seg_sync_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_index)
+  );
+
+  always_ff @(posedge clk_index or negedge rst_seg_sync_n) begin
     if (!rst_seg_sync_n) begin
       gran_index <= '0;
       gran_prior <= '1;
