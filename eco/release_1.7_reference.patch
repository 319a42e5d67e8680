diff --git a/rtl/ztu.sv b/rtl/ztu.sv
index 4395d65..3048c1b 100644
--- a/rtl/ztu.sv
+++ b/rtl/ztu.sv
@@ -38,7 +38,7 @@ module ztu #(
   // History readback
   input  logic         rb_req_valid,
   input  logic [1:0]   rb_req_chan,
-  input  logic [8:0]   rb_req_addr,
+  input  logic [9:0]   rb_req_addr,
   output logic         rb_req_ready,
   output logic         rb_valid,
   output logic [31:0]  rb_data,
@@ -124,7 +124,7 @@ module ztu #(
   logic                   eval_start;
   logic                   eval_cancel;
   logic [18:0]            live_sample;
-  logic [27:0]            trig_sample;
+  logic [28:0]            trig_sample;
   logic                   zones_done;
   logic                   zones_pass;
   logic                   pass_error;
@@ -144,14 +144,14 @@ module ztu #(
   // History and memories
   logic                   pass_active;
   logic                   pass_rd_en;
-  logic [8:0]             pass_rd_addr;
+  logic [9:0]             pass_rd_addr;
   logic [127:0]           pass_word;
   logic [3:0]             pass_parity_ok;
-  logic [9:0]             hist_fill;
-  logic [8:0]             hist_wr_addr;
+  logic [10:0]            hist_fill;
+  logic [9:0]             hist_wr_addr;
   logic                   rb_pending;
   logic [1:0]             rb_chan;
-  logic [8:0]             rb_addr;
+  logic [9:0]             rb_addr;
   logic                   rb_done;
   logic [31:0]            rb_word;
   logic                   tmpl_req;
@@ -269,7 +269,7 @@ module ztu #(
     .live_valid        (live_valid),
     .rec_valid         (rec_valid),
     .rec_first         (rec_first),
-    .rec_num           (rec_num[8:0]),
+    .rec_num           (rec_num[9:0]),
     .rec_min           (rec_min),
     .rec_max           (rec_max),
     .rec_cross         (rec_cross),
diff --git a/rtl/ztu_history.sv b/rtl/ztu_history.sv
index 6552112..4671733 100644
--- a/rtl/ztu_history.sv
+++ b/rtl/ztu_history.sv
@@ -9,22 +9,22 @@ module ztu_history (
   input  logic         live_valid,
   input  logic         rec_valid,
   input  logic         rec_first,
-  input  logic [8:0]   rec_num,
+  input  logic [9:0]   rec_num,
   input  logic [39:0]  rec_min,
   input  logic [39:0]  rec_max,
   input  logic [3:0]   rec_cross,
   input  logic [39:0]  rec_fine,
   input  logic         pass_rd_en,
-  input  logic [8:0]   pass_rd_addr,
+  input  logic [9:0]   pass_rd_addr,
   output logic [127:0] pass_word,
   output logic [3:0]   pass_parity_ok,
   input  logic         rb_pending,
   input  logic [1:0]   rb_chan,
-  input  logic [8:0]   rb_addr,
+  input  logic [9:0]   rb_addr,
   output logic         rb_done,
   output logic [31:0]  rb_word,
-  output logic [9:0]   hist_fill,
-  output logic [8:0]   hist_wr_addr,
+  output logic [10:0]  hist_fill,
+  output logic [9:0]   hist_wr_addr,
   output logic         hist_busy
 );
 
@@ -38,14 +38,14 @@ module ztu_history (
   logic         clear_n;
   logic         record_valid;
   logic         record_first;
-  logic [8:0]   record_num;
+  logic [9:0]   record_num;
   logic [123:0] record_fields;
   logic         write_en;
-  logic [8:0]   write_addr;
+  logic [9:0]   write_addr;
   logic         wait_first;
   logic         rb_issue;
   logic [3:0]   bank_rd_en;
-  logic [8:0]   bank_rd_addr;
+  logic [9:0]   bank_rd_addr;
   logic [3:0]   bank_loaded;
   logic [127:0] bank_rd_data;
   rb_state_t    rb_state;
@@ -124,7 +124,7 @@ module ztu_history (
     if (!rst_seg_sync_n) begin
       hist_wr_addr <= '0;
     end else begin
-      hist_wr_addr <= write_addr + 9'd1;
+      hist_wr_addr <= write_addr + 10'd1;
     end
   end
 
@@ -141,7 +141,7 @@ module ztu_history (
     end
   end
 
-  assign fill_load = !live_valid || (record_valid && (record_first || (!wait_first && hist_fill != 10'd512)));
+  assign fill_load = !live_valid || (record_valid && (record_first || (!wait_first && hist_fill != 11'd1024)));
 
   ztu_clock_gate u_leaf_gate_fill (
     .clk         (clk_seg),
@@ -156,9 +156,9 @@ module ztu_history (
     end else if (!live_valid) begin
       hist_fill <= '0;
     end else if (record_valid && record_first) begin
-      hist_fill <= 10'd1;
+      hist_fill <= 11'd1;
     end else begin
-      hist_fill <= hist_fill + 10'd1;
+      hist_fill <= hist_fill + 11'd1;
     end
   end
 
@@ -173,7 +173,7 @@ module ztu_history (
   end
 
   // Instantiate the banks
-  ztu_sram_2p_512x32 u_bank0 (
+  ztu_sram_2p_1024x32 u_bank0 (
     .clk     (clk_seg),
     .wr_en   (write_en),
     .wr_addr (write_addr),
@@ -183,7 +183,7 @@ module ztu_history (
     .rd_data (bank_rd_data[0 +: 32])
   );
 
-  ztu_sram_2p_512x32 u_bank1 (
+  ztu_sram_2p_1024x32 u_bank1 (
     .clk     (clk_seg),
     .wr_en   (write_en),
     .wr_addr (write_addr),
@@ -193,7 +193,7 @@ module ztu_history (
     .rd_data (bank_rd_data[32 +: 32])
   );
 
-  ztu_sram_2p_512x32 u_bank2 (
+  ztu_sram_2p_1024x32 u_bank2 (
     .clk     (clk_seg),
     .wr_en   (write_en),
     .wr_addr (write_addr),
@@ -203,7 +203,7 @@ module ztu_history (
     .rd_data (bank_rd_data[64 +: 32])
   );
 
-  ztu_sram_2p_512x32 u_bank3 (
+  ztu_sram_2p_1024x32 u_bank3 (
     .clk     (clk_seg),
     .wr_en   (write_en),
     .wr_addr (write_addr),
diff --git a/rtl/ztu_readback.sv b/rtl/ztu_readback.sv
index 0a0abaf..d5a85cb 100644
--- a/rtl/ztu_readback.sv
+++ b/rtl/ztu_readback.sv
@@ -9,7 +9,7 @@ module ztu_readback (
   // Readback port
   input  logic        rb_req_valid,
   input  logic [1:0]  rb_req_chan,
-  input  logic [8:0]  rb_req_addr,
+  input  logic [9:0]  rb_req_addr,
   output logic        rb_req_ready,
   output logic        rb_valid,
   output logic [31:0] rb_data,
@@ -19,7 +19,7 @@ module ztu_readback (
   input  logic        pass_active,
   output logic        rb_pending,
   output logic [1:0]  rb_chan,
-  output logic [8:0]  rb_addr,
+  output logic [9:0]  rb_addr,
   input  logic        rb_done,
   input  logic [31:0] rb_word,
 
@@ -75,7 +75,7 @@ module ztu_readback (
   always_ff @(posedge clk_request or negedge port_rst_n) begin
     if (!port_rst_n) begin
       rb_chan <= 2'd0;
-      rb_addr <= 9'd0;
+      rb_addr <= 10'd0;
     end else begin
       rb_chan <= rb_req_chan;
       rb_addr <= rb_req_addr;
diff --git a/rtl/ztu_regfile.sv b/rtl/ztu_regfile.sv
index 3651028..690b0c6 100644
--- a/rtl/ztu_regfile.sv
+++ b/rtl/ztu_regfile.sv
@@ -49,8 +49,8 @@ module ztu_regfile #(
   input  logic                     trig_single_done,
   input  logic [31:0]              trig_qualified_count,
   input  logic [31:0]              trig_rejected_count,
-  input  logic [9:0]               hist_fill,
-  input  logic [8:0]               hist_wr_addr,
+  input  logic [10:0]              hist_fill,
+  input  logic [9:0]               hist_wr_addr,
   input  logic                     pass_active,
   input  logic                     q_full,
   input  logic                     q_empty,
@@ -90,7 +90,7 @@ module ztu_regfile #(
   localparam logic [15:0] ADDR_TIME_HI   = 16'h000B;
   localparam logic [15:0] ADDR_ENV_CTRL  = 16'h000C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A54_0000 + 32'(LEVELS);
+  localparam logic [31:0] ID_VALUE = 32'h5A54_0400 + 32'(LEVELS);
 
   typedef enum logic {
     PORT_IDLE,
@@ -224,7 +224,7 @@ module ztu_regfile #(
         ADDR_STATUS: begin
           read_value[7:0]   = {trig_single_done, pass_active, q_empty, q_full,
                                trig_evaluating, trig_armed, seg_on_copy, fe_on_copy};
-          read_value[25:16] = hist_fill;
+          read_value[26:16] = hist_fill;
           read_only         = 1'b1;
         end
         ADDR_ERROR: begin
@@ -243,7 +243,7 @@ module ztu_regfile #(
           refused         = reg_we && (lock_trig || 32'(reg_wdata[3:2]) >= LEVELS);
         end
         ADDR_HIST: begin
-          read_value[8:0] = hist_wr_addr;
+          read_value[9:0] = hist_wr_addr;
           read_only       = 1'b1;
         end
         ADDR_QUALIFIED: begin
diff --git a/rtl/ztu_sram_2p_1024x32.sv b/rtl/ztu_sram_2p_1024x32.sv
new file mode 100644
index 0000000..bd7edad
--- /dev/null
+++ b/rtl/ztu_sram_2p_1024x32.sv
@@ -0,0 +1,51 @@
+// History bank wrapper
+
+module ztu_sram_2p_1024x32 (
+  input  logic        clk,
+  input  logic        wr_en,
+  input  logic [9:0]  wr_addr,
+  input  logic [31:0] wr_data,
+  input  logic        rd_en,
+  input  logic [9:0]  rd_addr,
+  output logic [31:0] rd_data
+);
+
+  // Write on port A, read on port B, BIST inactive
+  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (wr_en),
+    .A_WEN       (wr_en),
+    .A_REN       (1'b0),
+    .A_ADDR      (wr_addr),
+    .A_DIN       (wr_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (clk),
+    .B_MEN       (rd_en),
+    .B_WEN       (1'b0),
+    .B_REN       (rd_en),
+    .B_ADDR      (rd_addr),
+    .B_DIN       (32'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (rd_data),
+    .B_BM        ({32{1'b1}}),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (10'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+
+endmodule
diff --git a/rtl/ztu_trigger.sv b/rtl/ztu_trigger.sv
index 71f5b3c..4c143d0 100644
--- a/rtl/ztu_trigger.sv
+++ b/rtl/ztu_trigger.sv
@@ -25,14 +25,14 @@ module ztu_trigger #(
   input  logic [4*LEVELS*6-1:0]  late_frac,
 
   // Arming inputs
-  input  logic [9:0]             hist_fill,
+  input  logic [10:0]            hist_fill,
   input  logic                   q_full,
 
   // Zone evaluator
   output logic                   eval_start,
   output logic                   eval_cancel,
   output logic [18:0]            live_sample,
-  output logic [27:0]            trig_sample,
+  output logic [28:0]            trig_sample,
   input  logic                   zones_done,
   input  logic                   zones_pass,
   input  logic                   pass_error,
@@ -137,7 +137,7 @@ module ztu_trigger #(
   // Take a candidate
   assign eval_start  = trig_armed && gran_valid && gran_found;
   assign live_sample = {gran_num[13:0], gran_pos};
-  assign trig_sample = cand_sample[27:0];
+  assign trig_sample = cand_sample[28:0];
 
   // Cancel on a gap or when the trigger is switched off
   assign eval_cancel = state == TRIG_EVALUATING && (!gran_valid || !cfg_run || !cfg_trig_en);
@@ -228,7 +228,7 @@ module ztu_trigger #(
   // The zone evaluator takes three registered steps from the zone settings to its need, so arming
   // waits three cycles after run and trig_en are both seen.
   assign enabled   = cfg_run && cfg_trig_en;
-  assign arm_ready = enabled && &settle && !need_error && hist_fill >= hist_need && !q_full &&
+  assign arm_ready = enabled && &settle && !need_error && hist_fill >= {1'b0, hist_need} && !q_full &&
                      !trig_single_done;
 
   always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
diff --git a/rtl/ztu_zone_eval.sv b/rtl/ztu_zone_eval.sv
index e2b7704..e51612a 100644
--- a/rtl/ztu_zone_eval.sv
+++ b/rtl/ztu_zone_eval.sv
@@ -27,7 +27,7 @@ module ztu_zone_eval (
   input  logic         eval_cancel,
   input  logic         trig_evaluating,
   input  logic [18:0]  live_sample,
-  input  logic [27:0]  trig_sample,
+  input  logic [28:0]  trig_sample,
   output logic         zones_done,
   output logic         zones_pass,
   output logic         pass_error,
@@ -37,7 +37,7 @@ module ztu_zone_eval (
   // History pass
   output logic         pass_active,
   output logic         pass_rd_en,
-  output logic [8:0]   pass_rd_addr,
+  output logic [9:0]   pass_rd_addr,
   input  logic [127:0] pass_word,
   input  logic [3:0]   pass_parity_ok,
 
@@ -114,7 +114,7 @@ module ztu_zone_eval (
   logic signed [32:0] sum_start;
   logic setup;
   logic [9:0] oldest;
-  logic [8:0] trig_addr;
+  logic [9:0] trig_addr;
   logic [9:0] reads_left;
   logic read_taken;
   logic read_taken_last;
@@ -179,7 +179,7 @@ module ztu_zone_eval (
       min_quad[0] <= min_quad_next[0];
       min_quad[1] <= min_quad_next[1];
       min_start   <= min_next;
-      need_error  <= depth < -32'sd499;
+      need_error  <= depth < -32'sd1011;
       if (!min_start[31]) begin
         hist_need <= 10'd0;
       end else if (depth < -32'sd1022) begin
@@ -373,9 +373,10 @@ module ztu_zone_eval (
   // Set up the history pass
   // The pass starts one cycle after the candidate is taken. Its first read comes one cycle after the
   // history writes the segment before the trigger, and at k = 1 it stays at least twelve entries ahead
-  // of the writer.
+  // of the writer. The oldest offset goes down to -1011, which 10 bits keep only modulo 1024. That is
+  // enough, because it only sets the first address and the read count, both modulo 1024.
   assign oldest    = 10'(sum_start >>> shift);
-  assign trig_addr = 9'(trig_sample >> shift);
+  assign trig_addr = 10'(trig_sample >> shift);
 
   always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
     if (!rst_seg_sync_n) begin
@@ -433,10 +434,10 @@ module ztu_zone_eval (
       pass_rd_addr <= '0;
       reads_left   <= '0;
     end else if (setup) begin
-      pass_rd_addr <= trig_addr + oldest[8:0];
+      pass_rd_addr <= trig_addr + oldest;
       reads_left   <= -oldest;
     end else begin
-      pass_rd_addr <= pass_rd_addr + 9'd1;
+      pass_rd_addr <= pass_rd_addr + 10'd1;
       reads_left   <= reads_left - 10'd1;
     end
   end
