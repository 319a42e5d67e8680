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
       .scan_en     (scan_en),
       .found       (found),
       .index       (index),
diff --git a/rtl/ztu_crossing.sv b/rtl/ztu_crossing.sv
--- a/rtl/ztu_crossing.sv
+++ b/rtl/ztu_crossing.sv
@@ -8,6 +8,7 @@ module ztu_crossing (
   input  logic         pair_valid,
   input  logic [9:0]   level,
   input  logic         slope,
+  input  logic         cfg_hold,
   input  logic         scan_en,
   output logic         found,
   output logic [3:0]   index,
@@ -76,9 +77,11 @@ module ztu_crossing (
   endfunction
 
   // Hold the level and slope next to the comparators
-  // The register file changes them only while the front end is stopped. The copies load whenever they
-  // differ from it, so they hold the same value in every cycle as copies loaded at every edge.
-  assign level_load = level != level_q || slope != slope_q;
+  // The copies start the compare path at a local flop. They load only while the front end holds no valid
+  // block (cfg_hold low), so the blocks in flight keep the level that found their crossing when a clk_q reset
+  // clears LEVEL during the drain, and only when they differ from the register file, so their clock stops
+  // otherwise.
+  assign level_load = !cfg_hold && (level != level_q || slope != slope_q);
 
   ztu_clock_gate u_leaf_gate_level (
     .clk         (clk),
@@ -87,11 +90,12 @@ module ztu_crossing (
     .gated_clk   (clk_level)
   );
 
+  // Load the copies, held also while scan_en opens the gate at every edge
   always_ff @(posedge clk_level or negedge rst_n) begin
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
@@ -141,12 +142,13 @@ module ztu_sample_ctrl (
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
@@ -213,6 +215,11 @@ module ztu_sample_ctrl (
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
@@ -141,11 +143,13 @@ module ztu_trigger #(
   always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
     if (!rst_seg_sync_n) begin
       gran_valid <= 1'b0;
+      gran_whole <= 1'b0;
       gran_num[4:0] <= '0;
       gran_found <= 1'b0;
       gran_pos   <= '0;
     end else begin
       gran_valid <= live_valid;
+      gran_whole <= live_seg_whole;
       gran_num[4:0] <= live_gran[4:0];
       gran_found <= source_found;
       gran_pos   <= source_pos;
@@ -153,7 +157,9 @@ module ztu_trigger #(
   end
 
   // Take a candidate
-  assign eval_start  = trig_armed && gran_valid && gran_found;
+  // Only a granule whose segment has been valid from its first granule on can give one, so a crossing in the
+  // segment that holds a gap is ignored, also when no zone needs history (need = 0).
+  assign eval_start  = trig_armed && gran_valid && gran_whole && gran_found;
   assign live_sample = {gran_num[13:0], gran_pos};
   assign trig_sample = cand_sample[28:0];
 
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,6 +30,8 @@ Checks made in every run
 * After segments are taken at two ``clk_seg`` edges in a row, the offered segment and the one in the skid entry
   are consecutive, because the buffer only ever drops a newly arriving record. So the segment taken after the
   next one must follow it with no complete segment missing.
+* A crossing is a candidate only when every block of its segment up to its own granule is valid. The segment
+  that holds a gap is ``j0 - 1``, so ``j_t - j0 < need`` ignores its crossings also with ``need = 0``.
 * Each ``trig_valid`` pulse matches a candidate that the model qualified, with its segment number. For sets
   with windows after the trigger only, the pulse must come exactly 10 clock periods after the cycle that
   carries the last window sample, or 11 when that sample is in the first block of a granule.
@@ -49,6 +51,11 @@ Checks made in every run
   of every candidate that is decided, rejected ones included, since a pass always runs whole.
 * Blocks are invalid up to the release edge of ``rst_smp_n`` and valid from the next one, so a segment or
   candidate that uses a block from before the release fails the run.
+* ``rst_q_n`` stops the front end as a write of ``run = 0`` would at the ``clk_q`` edge at which the domain enters
+  reset. Blocks on the pins from the second cycle after that edge are invalid, so a record of the segment that holds
+  the gap fails the run. The blocks before it keep the ``k`` and levels that were in force before the reset, in
+  their records, numbers and history words. The model takes the reset values at the next register write, and the
+  runs write only after the front end has drained.
 * Register accesses are acknowledged at the edge that samples the request, and template accesses at most two
   ``clk_q`` cycles after it, with the model's data and error bit. Every read that checks a value offers the
   complement of that value on ``reg_wdata``.
@@ -95,7 +102,13 @@ Run                 What it does
                     satisfies and a must-not zone that only a dip in the history violates. Then, at
                     k = 1 and 3, a deep must-not zone sets the pass length while a shallower must-not
                     zone and a must zone on other channels get dips inside, before and after their
-                    windows, all within the pass. Prints ``FIGURE mixed_latency_margin``.
+                    windows, all within the pass. Prints ``FIGURE mixed_latency_margin``. Then, with
+                    no window before the trigger (``need = 0``), ``run`` is written at a ``clk_q`` edge
+                    that makes the third block of a segment the first valid one, with a crossing in a
+                    later granule of that segment, at k = 3 and 4. Only the crossing in the last
+                    granule of the next segment (``j0``) may trigger, at its exact cycle. With the
+                    envelope on, ``STATUS`` must show the trigger armed and not evaluating once the
+                    envelope segments have passed, and the one pulse must carry ``j0``.
 ``envelope``        Template written and read through the register port, violations and passes on two
                     channels, violations placed at the first and last checked segment and just outside
                     them, and the envelope together with a zone. Then limits of 0x55 and 0xAA equal to
@@ -117,7 +130,12 @@ Run                 What it does
                     then ``rst_seg_n``, after which the next crossing must trigger. A test-mode
                     section at the end samples the phase ports a quarter period after each rising
                     and each falling edge of ``scan_clk``, so that they must step at rising edges
-                    only.
+                    only. ``rst_q_n`` is also asserted with the front end running, at eight reset
+                    times: at the two ``clk_q`` edges of a segment at k = 3, the four at k = 4 and
+                    twice at k = 1. Every channel has a level and noise that crosses it in nearly
+                    every segment. The last segment taken must be the last complete one, ``HIST``
+                    must point past it, and the words of all four channels of the last four
+                    segments are read back and compared with the model.
 ``backpressure``    Random ``seg_ready``, ``ts_ready`` and ``rb_ready``, then a long stall that drops
                     segments and sets the sticky error.
 ``regport``         Reset values, masks, refusals (also ``DECIM`` while the front end drains),
@@ -189,6 +207,12 @@ Part            What it checks
                 crossing at ``R + 4`` is taken.
 ==============  ================================================================================================
 
+On the release 1.7 front end and trigger, the sections added for release 1.8 fail. Each ``rst_q_n`` case of
+``resets`` fails, at k = 3 and 4 on the stream and ``HIST``, and at k = 1 on the ``fine`` field of the last
+segment. Each ``need = 0`` case of ``mixed`` fails on a pulse from the segment that holds the gap, and the envelope
+case also on ``STATUS`` and the envelope's own assertion. The ``resets`` part of the holdoff sections above fails
+there too, on a word written during the drain.
+
 On the release 1.3 trigger, ``holdoff``, ``decision``, ``single``, ``stopped``, ``idle_write``, the ``rst_q_n`` case
 of ``resets`` and the holdoff case of ``latency`` fail. The other sections check outcomes that release 1.4 keeps.
 Ending the holdoff on ``run`` at 0 as well fails ``run``, ``stop`` and ``idle_reset``, ending it on a gap fails
@@ -266,6 +290,9 @@ gap
 The front end drains before its clock stops                  ``decimation``, ``idle``
 A crossing between two blocks gives one time, segment        every run (model check of each
 and fine field                                               timestamp and history word)
+``rst_q_n`` changes k and levels under the blocks in flight  ``resets``
+With ``need = 0``, a crossing in the segment that holds a     ``mixed``
+gap
 ===========================================================  ======================================
 
 What is not checked
@@ -273,18 +300,17 @@ What is not checked
 
 * Timing between ports beyond the cycle rules above. Where the specification leaves an outcome free (arming near a
   write of ``trig_en`` or the release of ``rst_seg_n``, while the history fill is between ``need`` and
-  ``need + 4``, blocks near a start, stop or reset), the stimulus keeps candidates out of these intervals, and the
-  model accepts either outcome except after ``rst_seg_n``. The end of a holdoff is held to its exact cycle only after a
-  decision whose edge is exact. After a set with windows before the trigger or with the envelope, the model leaves
-  open the granules from three before the earliest end of the holdoff to one after the latest.
+  ``need + 4``, blocks near a start or stop written through the port or near ``rst_smp_n``), the stimulus keeps
+  candidates out of these intervals, and the model accepts either outcome except after ``rst_seg_n``. The end of a
+  holdoff is held to its exact cycle only after a decision whose edge is exact. After a set with windows before the
+  trigger or with the envelope, the model leaves open the granules from three before the earliest end of the holdoff
+  to one after the latest.
 * A write of ``trig_en = 0`` while a candidate with a history pass or the envelope waits for its decision, after the
   bench has judged it (24 blocks after the last block of its live window). The bench does not cancel such an
   expected pulse, so the runs keep these writes away from passes.
 * The count of a holdoff while ``clk_seg`` is stopped, which the bench knows only to within the reads of ``STATUS``
   that find the stop. The ``stop`` section holds the pulse after the stop to a window of about 40 ``clk_smp``
   cycles.
-* The crossing fields of history words written around a ``rst_q_n`` in mid-traffic, because the reset returns the
-  levels to 0 while the front end drains.
 * A holdoff above ``0x010005`` running out. The ``resets`` run loads ``0x800000``, whose first step to
   ``0x7FFFFF`` borrows through every bit of the counter, and ends it by ``rst_seg_n`` after 1,000 cycles.
 * ``TIME_HI`` above 0, since no run reaches 2^32 ``clk_q`` cycles. A mutant that inverts the condition under
diff --git a/tb/ztu_tb.sv b/tb/ztu_tb.sv
--- a/tb/ztu_tb.sv
+++ b/tb/ztu_tb.sv
@@ -326,6 +326,7 @@ module ztu_tb;
   bit rb_traffic;
   int rb_mode;
   int rb_fixed_addr;
+  int rb_fixed_chan;
   int rb_sweep_next;
   int rb_sweep_last;
   int rb_ready_mode;
@@ -409,12 +410,6 @@ module ztu_tb;
     if (b == model.segment_last_block(j)) settle_segment(j);
   endfunction
 
-  // A clk_q reset returns the levels to 0 while the front end drains, so the crossing fields of the segments
-  // written around it are not known
-  function automatic bit levels_reset_near(longint written);
-    return in_window(written, q_reset_from - 8, q_reset_from + 16);
-  endfunction
-
   // Record a segment's history entry
   function automatic void settle_segment(longint j);
     history_entry_t entry;
@@ -430,7 +425,6 @@ module ztu_tb;
     entry.optional = (state == BLOCK_MAYBE) || in_window(seg_reset_from, written - 4, written + 34)
                      || in_window(written, seg_reset_from - 4, seg_reset_to + 30);
     entry.record = model.segment(j);
-    if (levels_reset_near(written)) entry.record.cross_known = 0;
     entry.parity = parity_at(written);
     model.segment_parity[j] = entry.parity;
     address = int'(j & (HISTORY_DEPTH - 1));
@@ -487,6 +481,8 @@ module ztu_tb;
     int armed;
     int held;
     int cfg;
+    longint segment_start;
+    validity_t state_before;
     state = model.granule_state(m);
     cfg = arm_cfg.exists(m) ? arm_cfg[m] : 0;
     if (m >= single_clear_from) begin
@@ -530,6 +526,15 @@ module ztu_tb;
     if (single_done) armed = 0;
     need = model.history_need();
     if (need > PASS_LIMIT) armed = 0;
+
+    // Ignore a crossing in the segment that holds the last gap, also with need = 0
+    // That segment is j0 - 1, so j_t - j0 < need holds for every need.
+    segment_start = model.segment_first_block((2 * m) >>> model.k);
+    if (armed != 0 && segment_start < 2 * m) begin
+      state_before = model.range_state(segment_start, 2 * m - 1);
+      if (state_before == BLOCK_INVALID) armed = 0;
+      else if (state_before == BLOCK_MAYBE && armed == 1) armed = 2;
+    end
     if (armed != 0 && need > 0) begin
       fill_bounds(m, need, fill_low, fill_high);
       if (need > fill_high) armed = 0;
@@ -809,7 +814,7 @@ module ztu_tb;
       expect_word = model.history_word(recent, rb_want_chan, parity_at(model.segment_last_block(j) - 1) == 1);
       compare_mask = 32'hFFFF_FFFF;
       if (parity_at(model.segment_last_block(j) - 1) == 2) compare_mask[31] = 0;
-      if (!recent.cross_known || levels_reset_near(model.segment_last_block(j) - 1)) compare_mask[31:20] = 0;
+      if (!recent.cross_known) compare_mask[31:20] = 0;
       if ((word & compare_mask) == (expect_word & compare_mask)) matched = 1;
     end
     if (!matched) begin
@@ -1084,6 +1089,10 @@ module ztu_tb;
               rb_req_addr = 10'(rb_sweep_next);
               rb_sweep_next++;
             end
+            4: begin
+              rb_req_chan = 2'(rb_fixed_chan);
+              rb_req_addr = 10'(rb_fixed_addr);
+            end
             default: rb_req_addr = 10'(((cycle + 1) >>> model.k) - longint'($urandom_range(8, 0)));
           endcase
         end
@@ -1330,8 +1339,12 @@ module ztu_tb;
     return at_edge;
   endfunction
 
+  // Restart the stream order check when k changes, also when a clk_q reset returned DECIM to 1
   function automatic void sync_config();
+    int old_k;
+    old_k = model.k;
     model.load(regs);
+    if (model.k != old_k) segment_seen = 0;
     holdoff_cycles = int'(regs.value[REG_HOLDOFF][23:0]);
   endfunction
 
@@ -1369,6 +1382,7 @@ module ztu_tb;
     rb_refused_in_pass = 0;
     rb_checked = 0;
     rb_fixed_addr = 0;
+    rb_fixed_chan = 0;
     rb_sweep_next = 0;
     rb_sweep_last = 0;
     rb_longest_wait = 0;
diff --git a/tb/ztu_tb_tests.svh b/tb/ztu_tb_tests.svh
--- a/tb/ztu_tb_tests.svh
+++ b/tb/ztu_tb_tests.svh
@@ -764,6 +764,11 @@
     history_window_step();
     clear_zones();
     reg_check(zone_address(0, 0), 32'h0);
+    gap_segment_crossing(3, 0, 0);
+    gap_segment_crossing(3, 1, 0);
+    gap_segment_crossing(4, 0, 0);
+    gap_segment_crossing(4, 3, 0);
+    gap_segment_crossing(3, 0, 1);
     check_counters();
     stop_run();
     if (!margin_seen) fail("no mixed set qualified");
@@ -833,6 +838,76 @@
     noise[3] = saved_noise;
   endtask
 
+  // Start the front end with a crossing in the segment that holds the gap and no window before the trigger
+  // That segment is j0 - 1, so its crossing is ignored and the first crossing in j0 triggers. The crossings lie in
+  // granules captured 4 or more clk_seg edges after the write of run, where arming is settled. With the envelope on,
+  // no evaluation may wait for the record of the gap segment.
+  task automatic gap_segment_crossing(int k, int granules_back, bit envelope);
+    longint start_edge;
+    longint gap_segment;
+    longint gap_granule;
+    longint next_granule;
+    longint from;
+    longint seen [$];
+    bit [31:0] qualified_before;
+    stop_run();
+    set_decimation(k);
+    set_level(0, 0, 10'h200, 0);
+    reg_write_auto(REG_TRIG_SRC, 0);
+    reg_write_auto(REG_HOLDOFF, 0);
+    clear_zones();
+    if (envelope) begin
+      for (int e = 0; e < 4; e++) write_template(e, {4{8'hFF, 8'h00}});
+      reg_write_auto(REG_ENV_CTRL, 32'h0001_00F1);
+    end else begin
+      reg_write_auto(REG_ENV_CTRL, 0);
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      base_level[c] = (c == 0) ? 100 : 300;
+      noise[c] = 0;
+    end
+    set_ctrl(0, 1);
+    reg_read(REG_QUALIFIED, qualified_before);
+
+    // Start so that the first valid block is the third of a segment
+    start_edge = q_edge_from(cycle + 40);
+    while (((start_edge + 3) & ((longint'(1) <<< k) - 1)) != 2) start_edge += 4;
+    gap_segment = (start_edge + 3) >>> k;
+    gap_granule = ((gap_segment + 1) <<< (k - 1)) - 1 - granules_back;
+    next_granule = ((gap_segment + 2) <<< (k - 1)) - 1;
+    if (envelope)
+      $display("mixed: need = 0, k = %0d, envelope on, crossing in granule %0d of gap segment %0d", k, gap_granule,
+               gap_segment);
+    else
+      $display("mixed: need = 0, k = %0d, crossing in granule %0d of gap segment %0d", k, gap_granule, gap_segment);
+    add_pulse(0, 32 * gap_granule + 8, 12, 100, 900);
+    add_pulse(0, 32 * next_granule + 8, 12, 100, 900);
+    log_triggers = 1;
+    from = cycle;
+    ctrl_at(start_edge, 1, 1);
+    start_blocks_at(start_edge);
+    while (next_sample() < 32 * (next_granule + (longint'(2) <<< k)) + 400) wait_cycles(8);
+
+    // Check that only the crossing in j0 triggers
+    if (envelope) begin
+      reg_check(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
+      reg_sync();
+      wait_cycles(1);
+      foreach (trigger_log[n]) if (trigger_log[n] >= from) seen.push_back(trigger_log[n]);
+      if (seen.size() != 1 || trig_seg != 16'(gap_segment + 1))
+        fail($sformatf("%0d trig_valid pulses with the envelope on, trig_seg %0d, expected one for segment %0d",
+                       seen.size(), trig_seg, gap_segment + 1));
+    end else begin
+      check_triggers(from, '{qualifier_of(next_granule)}, "crossing in the gap segment ignored, the one in j0 taken",
+                     "mixed");
+    end
+    reg_check(REG_QUALIFIED, qualified_before + 1);
+    set_ctrl(0, 0);
+    log_triggers = 0;
+    if (envelope) reg_write_auto(REG_ENV_CTRL, 0);
+    settle_triggers();
+  endtask
+
   // Envelope against a template written through the register port
   task automatic test_envelope();
     longint p;
@@ -1164,12 +1239,11 @@
         q_reset_from = cycle;
         q_reset_to = NEVER;
         if (rb_outstanding) rb_dropped = 1;
-        blur_blocks(8);
-        drive_state = BLOCK_MAYBE;
       end
     endcase
     wait_cycles(6);
     if (which == "rst_q_n") begin
+      stop_blocks_at(q_edge_from(q_reset_from + 2));
 
       // CTRL clears as the domain enters reset, at the first clk_q edge after the second clk_smp edge that sees the
       // pin low, so the trigger sees trig_en at 0 from the next clk_seg edge on. In idle, the reset wakes nothing,
@@ -1246,6 +1320,43 @@
     endcase
   endtask
 
+  // Stop the blocks where a clk_q reset clears CTRL.run, at the clk_q edge that ends cycle at_edge
+  // As after a write of run = 0 at that edge, blocks on the pins from the second cycle after it are invalid.
+  function automatic void stop_blocks_at(longint at_edge);
+    for (longint b = at_edge + 3; b <= cycle + 1; b++) model.set_state(b, BLOCK_INVALID);
+    drive_state = BLOCK_INVALID;
+  endfunction
+
+  // Settle the blocks that the register agent left open around a write of run = 1 at the clk_q edge that ends
+  // cycle at_edge
+  function automatic void start_blocks_at(longint at_edge);
+    for (longint b = at_edge - 12; b <= cycle + 1; b++)
+      if (model.validity(b) == BLOCK_MAYBE) model.set_state(b, (b >= at_edge + 3) ? BLOCK_VALID : BLOCK_INVALID);
+  endfunction
+
+  // Read one history word through the readback port and require the bench to check it
+  task automatic read_history(int chan, longint j);
+    longint answers;
+    longint checked;
+    int waited;
+    answers = rb_answers;
+    checked = rb_checked;
+    rb_fixed_chan = chan;
+    rb_fixed_addr = int'(j & (HISTORY_DEPTH - 1));
+    rb_mode = 4;
+    rb_traffic = 1;
+    waited = 0;
+    while (rb_answers == answers && waited < 200) begin
+      wait_cycles(1);
+      waited++;
+    end
+    rb_traffic = 0;
+    rb_mode = 0;
+    if (rb_answers == answers) fail($sformatf("no readback answer for channel %0d of segment %0d", chan, j));
+    else if (rb_checked == checked) fail($sformatf("readback of channel %0d of segment %0d left unchecked", chan, j));
+    wait_cycles(8);
+  endtask
+
   // Touch every port in the first cycle after a reset ends
   task automatic first_cycle_access(bit [15:0] address, bit [31:0] expected, bit [31:0] mask);
     wait_phase(3);
@@ -1324,6 +1435,7 @@
       fail($sformatf("timebase moved from %0d to %0d across rst_q_n in %0d clk_smp cycles", time_before, value,
                      cycle - time_cycle));
     reg_check(REG_DECIM, 1);
+    q_reset_sweep();
 
     // Fill rule after a segment-domain reset
     setup_levels();
@@ -1401,6 +1513,67 @@
     test_mode_section();
   endtask
 
+  // Reset clk_q with the front end running at k, entered at the clk_q edge offset blocks into a segment
+  // The reset clears DECIM and LEVEL during the drain, but the blocks in flight keep the k and levels that they
+  // started with. The stream therefore ends with the last complete segment under its own number, and the words of
+  // the last segments carry the old crossings. The pin falls in a cycle of phase 0 or 1, so that the access after
+  // the reset is sampled at the first clk_q edge after the release.
+  task automatic q_reset_in_flight(int k, int offset, int phase);
+    longint mask;
+    longint enter_edge;
+    longint last_whole;
+    mask = (longint'(1) <<< k) - 1;
+    set_decimation(k);
+    set_level(0, 0, 10'h2A0, 1);
+    set_level(1, 0, 10'h13A, 1);
+    set_level(2, 0, 10'h141, 1);
+    set_level(3, 0, 10'h1F7, 0);
+    set_ctrl(1, 0);
+    wait_cycles(120);
+    reg_sync();
+
+    // Place the edge at which the domain enters reset
+    while ((q_edge_from(cycle + 2) & mask) != offset || int'(cycle[1:0]) != phase) wait_cycles(1);
+    enter_edge = q_edge_from(cycle + 2);
+    last_whole = ((enter_edge + 3) >>> k) - 1;
+    $display("resets: rst_q_n at k = %0d entered at the clk_q edge of cycle %0d, last complete segment %0d", k,
+             enter_edge, last_whole);
+    domain_reset("rst_q_n", 8);
+    first_cycle_access(REG_CTRL, 0, 32'hFFFF_FFFF);
+    wait_cycles(40);
+
+    // Check the last record, the history address and the words of the last segments
+    if (!segment_seen || last_segment != last_whole)
+      fail($sformatf("last segment taken after rst_q_n is %0d, expected %0d", segment_seen ? last_segment : -1,
+                     last_whole));
+    reg_check(REG_HIST, 32'((last_whole + 1) & (HISTORY_DEPTH - 1)));
+    reg_sync();
+    for (longint j = last_whole - 3; j <= last_whole; j++)
+      for (int c = 0; c < CHANNELS; c++) read_history(c, j);
+  endtask
+
+  // clk_q resets at several edges of a segment, with crossings on every channel
+  task automatic q_reset_sweep();
+    int saved_base [CHANNELS];
+    int saved_noise [CHANNELS];
+    saved_base = base_level;
+    saved_noise = noise;
+    for (int c = 0; c < CHANNELS; c++) begin
+      base_level[c] = 512;
+      noise[c] = 480;
+    end
+    seg_ready_mode = 1;
+    ts_ready_mode = 1;
+    rb_ready_mode = 1;
+    q_reset_in_flight(3, 7, 1);
+    q_reset_in_flight(3, 3, 0);
+    for (int offset = 3; offset < 16; offset += 4) q_reset_in_flight(4, offset, (offset >> 2) & 1);
+    q_reset_in_flight(1, 1, 0);
+    q_reset_in_flight(1, 1, 1);
+    base_level = saved_base;
+    noise = saved_noise;
+  endtask
+
   // A clk_seg reset ends a holdoff past 16 bits, after which the first crossing is taken again
   task automatic holdoff_reset();
     int holdoff;
@@ -1914,7 +2087,7 @@
 
   // Compare the qualifier pulses seen from one cycle to this one with the expected ones
   // The monitor and the tests wake at the same event, so the check waits one cycle for the monitor.
-  task automatic check_triggers(longint from, longint expected [$], string what);
+  task automatic check_triggers(longint from, longint expected [$], string what, string run = "disarm");
     longint to;
     longint seen [$];
     string seen_text;
@@ -1933,7 +2106,7 @@
     if (!same)
       fail($sformatf("%s: trig_valid at cycles {%s } from %0d to %0d, expected {%s }", what, seen_text, from, to,
                      expected_text));
-    else $display("disarm: %s, trig_valid at {%s } as expected", what, seen_text);
+    else $display("%s: %s, trig_valid at {%s } as expected", run, what, seen_text);
   endtask
 
   // Granule captured at the clk_seg edge that ends cycle at_edge, and the cycle that sees its qualifier without zones
