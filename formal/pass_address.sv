// Pass start address properties

module ztu_pass_address (
  input         rst_seg_sync_n,
  input [7:0]   cfg_zone_must_not,
  input [15:0]  cfg_zone_chan,
  input [79:0]  cfg_zone_low,
  input [79:0]  cfg_zone_high,
  input [255:0] cfg_zone_end,
  input [39:0]  live_min,
  input [39:0]  live_max,
  input         live_seg_first,
  input [39:0]  live_pre_min,
  input [39:0]  live_pre_max,
  input         eval_start,
  input         eval_cancel,
  input         trig_evaluating,
  input [18:0]  live_sample,
  input [28:0]  trig_sample,
  input [127:0] pass_word,
  input [3:0]   pass_parity_ok,
  input         err_clear
);

  // Run clk_seg at every second step
  reg clk_seg = 1'b0;

  always @($global_clock) begin
    clk_seg <= !clk_seg;
  end

  // Hold k and the zones at any values
  // The register port refuses these settings while the trigger is enabled, so they hold through every evaluation.
  (* anyconst *) reg [3:0]   cfg_k;
  (* anyconst *) reg [7:0]   cfg_zone_enable;
  (* anyconst *) reg [255:0] cfg_zone_start;

  wire       zones_done;
  wire       zones_pass;
  wire       pass_error;
  wire [9:0] hist_need;
  wire       need_error;
  wire       pass_active;
  wire       pass_rd_en;
  wire [9:0] pass_rd_addr;
  wire       err_pass_parity;
  wire [9:0] reads_left;

  ztu_zone_eval_probe u_zone_eval (
    .clk_seg           (clk_seg),
    .rst_seg_sync_n    (rst_seg_sync_n),
    .scan_en           (1'b0),
    .cfg_k             (cfg_k),
    .cfg_zone_enable   (cfg_zone_enable),
    .cfg_zone_must_not (cfg_zone_must_not),
    .cfg_zone_chan     (cfg_zone_chan),
    .cfg_zone_low      (cfg_zone_low),
    .cfg_zone_high     (cfg_zone_high),
    .cfg_zone_start    (cfg_zone_start),
    .cfg_zone_end      (cfg_zone_end),
    .live_min          (live_min),
    .live_max          (live_max),
    .live_seg_first    (live_seg_first),
    .live_pre_min      (live_pre_min),
    .live_pre_max      (live_pre_max),
    .eval_start        (eval_start),
    .eval_cancel       (eval_cancel),
    .trig_evaluating   (trig_evaluating),
    .live_sample       (live_sample),
    .trig_sample       (trig_sample),
    .zones_done        (zones_done),
    .zones_pass        (zones_pass),
    .pass_error        (pass_error),
    .hist_need         (hist_need),
    .need_error        (need_error),
    .pass_active       (pass_active),
    .pass_rd_en        (pass_rd_en),
    .pass_rd_addr      (pass_rd_addr),
    .pass_word         (pass_word),
    .pass_parity_ok    (pass_parity_ok),
    .err_clear         (err_clear),
    .err_pass_parity   (err_pass_parity),
    .reads_left        (reads_left)
  );

  // Start in reset
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // Count clk_seg edges since the reset
  reg [1:0] edges;

  always @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      edges <= 2'd0;
    end else if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Place the trigger sample in its segment
  // The sample p_t lies in segment j_t = (p_t >> 4) >> k, at phase p_t - 16 * 2^k * j_t.
  wire [28:0] segment = (trig_sample >> 4) >> cfg_k;
  wire [28:0] phase   = trig_sample - ((segment << 4) << cfg_k);

  // Find the earliest start of an enabled zone
  // The shift is monotonic, so the smallest h_s = (phase + start) >>> (k + 4) comes from the earliest start. A start
  // at or after the trigger sample reaches no segment before the trigger's, so 0 stands for it.
  reg signed [31:0] earliest;
  integer z;

  always @* begin
    earliest = 32'sd0;
    for (z = 0; z < 8; z = z + 1) begin
      if (cfg_zone_enable[z] && $signed(cfg_zone_start[z*32 +: 32]) < earliest) begin
        earliest = cfg_zone_start[z*32 +: 32];
      end
    end
  end

  wire signed [33:0] reach = $signed({5'd0, phase}) + earliest;
  wire signed [33:0] h_min = (reach >>> 4) >>> cfg_k;

  // Follow each candidate to the first read of its pass
  // The candidate is taken at E1. The pass raises pass_active there and its read enable at E2, with the first
  // address and the read count.
  reg        taken;
  reg [18:0] taken_sample;
  reg        taken_need_error;
  reg        reading;
  reg [9:0]  address_expected;
  reg [9:0]  count_expected;
  reg        length_checked;
  reg        length_over;

  always @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      taken            <= 1'b0;
      taken_sample     <= 19'd0;
      taken_need_error <= 1'b0;
      reading          <= 1'b0;
      address_expected <= 10'd0;
      count_expected   <= 10'd0;
      length_checked   <= 1'b0;
      length_over      <= 1'b0;
    end else begin
      taken   <= eval_start && !eval_cancel;
      reading <= taken && !eval_start && !eval_cancel && h_min < 0;
      if (eval_start && !eval_cancel) begin
        taken_sample     <= live_sample;
        taken_need_error <= need_error;
      end
      if (taken) begin
        address_expected <= segment[9:0] + h_min[9:0];
        count_expected   <= -h_min[9:0];
        length_checked   <= !taken_need_error;
        length_over      <= h_min < -34'sd1011;
      end
    end
  end

  // Keep k, the reset and the trigger to their rules
  // A candidate comes three clk_seg edges after the reset at the earliest, as the trigger waits for the need. The
  // trigger gives the candidate's position through live_sample at E1 and trig_sample after it, from the same
  // register, which the proof of ztu_trigger_sample holds.
  always @* begin
    assume (cfg_k != 4'd0);
    if (!started) begin
      assume (!rst_seg_sync_n);
    end
    if (edges != 2'd3) begin
      assume (!eval_start);
    end
    if (taken) begin
      assume (trig_sample[18:0] == taken_sample);
    end
  end

  // Check the start of the pass
  always @* begin
    if (taken) begin
      pass_when_reached: assert (pass_active == (h_min < 0));
    end
    if (reading) begin
      first_read: assert (pass_rd_en);
      first_address: assert (pass_rd_addr == address_expected);
      first_count: assert (reads_left == count_expected);
      length_in_bound: assert (!length_checked || !length_over);
    end
  end

endmodule

// Trigger sample of the candidate
module ztu_trigger_sample (
  input         rst_seg_sync_n,
  input         cfg_run,
  input         cfg_trig_en,
  input         cfg_single,
  input [3:0]   cfg_k,
  input [23:0]  cfg_holdoff,
  input [1:0]   cfg_trig_chan,
  input [1:0]   cfg_trig_level,
  input         cfg_env_enable,
  input         live_valid,
  input         live_seg_whole,
  input [36:0]  live_gran,
  input [3:0]   live_cross_found,
  input [19:0]  live_cross_pos,
  input [23:0]  late_frac,
  input [10:0]  hist_fill,
  input         q_full,
  input         zones_done,
  input         zones_pass,
  input         pass_error,
  input [9:0]   hist_need,
  input         need_error,
  input         env_done,
  input         env_pass,
  input         err_clear
);

  // Run clk_seg at every second step
  reg clk_seg = 1'b0;

  always @($global_clock) begin
    clk_seg <= !clk_seg;
  end

  wire        eval_start;
  wire        eval_cancel;
  wire [18:0] live_sample;
  wire [28:0] trig_sample;
  wire        env_start;
  wire [36:0] env_seg;
  wire        env_cancel;
  wire        trig_valid;
  wire [15:0] trig_seg;
  wire        ts_push;
  wire [47:0] ts_value;
  wire        trig_armed;
  wire        trig_evaluating;
  wire        trig_single_done;
  wire [31:0] trig_qualified_count;
  wire [31:0] trig_rejected_count;
  wire        err_arm;
  wire [41:0] cand_sample;

  ztu_trigger_probe u_trigger (
    .clk_seg              (clk_seg),
    .rst_seg_sync_n       (rst_seg_sync_n),
    .scan_en              (1'b0),
    .cfg_run              (cfg_run),
    .cfg_trig_en          (cfg_trig_en),
    .cfg_single           (cfg_single),
    .cfg_k                (cfg_k),
    .cfg_holdoff          (cfg_holdoff),
    .cfg_trig_chan        (cfg_trig_chan),
    .cfg_trig_level       (cfg_trig_level),
    .cfg_env_enable       (cfg_env_enable),
    .live_valid           (live_valid),
    .live_seg_whole       (live_seg_whole),
    .live_gran            (live_gran),
    .live_cross_found     (live_cross_found),
    .live_cross_pos       (live_cross_pos),
    .late_frac            (late_frac),
    .hist_fill            (hist_fill),
    .q_full               (q_full),
    .eval_start           (eval_start),
    .eval_cancel          (eval_cancel),
    .live_sample          (live_sample),
    .trig_sample          (trig_sample),
    .zones_done           (zones_done),
    .zones_pass           (zones_pass),
    .pass_error           (pass_error),
    .hist_need            (hist_need),
    .need_error           (need_error),
    .env_start            (env_start),
    .env_seg              (env_seg),
    .env_cancel           (env_cancel),
    .env_done             (env_done),
    .env_pass             (env_pass),
    .trig_valid           (trig_valid),
    .trig_seg             (trig_seg),
    .ts_push              (ts_push),
    .ts_value             (ts_value),
    .trig_armed           (trig_armed),
    .trig_evaluating      (trig_evaluating),
    .trig_single_done     (trig_single_done),
    .trig_qualified_count (trig_qualified_count),
    .trig_rejected_count  (trig_rejected_count),
    .err_clear            (err_clear),
    .err_arm              (err_arm),
    .cand_sample          (cand_sample)
  );

  // Start in reset
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_seg_sync_n);
    end
  end

  // Follow the captured granule and the candidate
  reg [36:0] granule;
  reg [41:0] candidate;

  always @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      granule   <= 37'd0;
      candidate <= 42'd0;
    end else begin
      granule <= live_gran;
      if (eval_start) begin
        candidate <= {granule, live_sample[4:0]};
      end
    end
  end

  // Check the position that the zone evaluator takes
  always @* begin
    sample_of_candidate: assert (trig_sample == cand_sample[28:0]);
    sample_of_granule: assert (trig_sample == candidate[28:0]);
    if (eval_start) begin
      live_of_granule: assert (live_sample[18:5] == granule[13:0]);
    end
  end

endmodule
