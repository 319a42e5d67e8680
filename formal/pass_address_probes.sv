// Probes for the pass address proof

// Zone evaluator with its read count
// The reader of the properties takes no hierarchical reference, so the count comes out on a port.
module ztu_zone_eval_probe (
  input  logic         clk_seg,
  input  logic         rst_seg_sync_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_k,
  input  logic [7:0]   cfg_zone_enable,
  input  logic [7:0]   cfg_zone_must_not,
  input  logic [15:0]  cfg_zone_chan,
  input  logic [79:0]  cfg_zone_low,
  input  logic [79:0]  cfg_zone_high,
  input  logic [255:0] cfg_zone_start,
  input  logic [255:0] cfg_zone_end,
  input  logic [39:0]  live_min,
  input  logic [39:0]  live_max,
  input  logic         live_seg_first,
  input  logic [39:0]  live_pre_min,
  input  logic [39:0]  live_pre_max,
  input  logic         eval_start,
  input  logic         eval_cancel,
  input  logic         trig_evaluating,
  input  logic [18:0]  live_sample,
  input  logic [28:0]  trig_sample,
  output logic         zones_done,
  output logic         zones_pass,
  output logic         pass_error,
  output logic [9:0]   hist_need,
  output logic         need_error,
  output logic         pass_active,
  output logic         pass_rd_en,
  output logic [9:0]   pass_rd_addr,
  input  logic [127:0] pass_word,
  input  logic [3:0]   pass_parity_ok,
  input  logic         err_clear,
  output logic         err_pass_parity,
  output logic [9:0]   reads_left
);

  ztu_zone_eval u_zone_eval (.*);

  assign reads_left = u_zone_eval.reads_left;

endmodule

// Trigger with its held candidate
module ztu_trigger_probe #(
  parameter int LEVELS = 1
) (
  input  logic                   clk_seg,
  input  logic                   rst_seg_sync_n,
  input  logic                   scan_en,
  input  logic                   cfg_run,
  input  logic                   cfg_trig_en,
  input  logic                   cfg_single,
  input  logic [3:0]             cfg_k,
  input  logic [23:0]            cfg_holdoff,
  input  logic [1:0]             cfg_trig_chan,
  input  logic [1:0]             cfg_trig_level,
  input  logic                   cfg_env_enable,
  input  logic                   live_valid,
  input  logic                   live_seg_whole,
  input  logic [36:0]            live_gran,
  input  logic [4*LEVELS-1:0]    live_cross_found,
  input  logic [4*LEVELS*5-1:0]  live_cross_pos,
  input  logic [4*LEVELS*6-1:0]  late_frac,
  input  logic [10:0]            hist_fill,
  input  logic                   q_full,
  output logic                   eval_start,
  output logic                   eval_cancel,
  output logic [18:0]            live_sample,
  output logic [28:0]            trig_sample,
  input  logic                   zones_done,
  input  logic                   zones_pass,
  input  logic                   pass_error,
  input  logic [9:0]             hist_need,
  input  logic                   need_error,
  output logic                   env_start,
  output logic [36:0]            env_seg,
  output logic                   env_cancel,
  input  logic                   env_done,
  input  logic                   env_pass,
  output logic                   trig_valid,
  output logic [15:0]            trig_seg,
  output logic                   ts_push,
  output logic [47:0]            ts_value,
  output logic                   trig_armed,
  output logic                   trig_evaluating,
  output logic                   trig_single_done,
  output logic [31:0]            trig_qualified_count,
  output logic [31:0]            trig_rejected_count,
  input  logic                   err_clear,
  output logic                   err_arm,
  output logic [41:0]            cand_sample
);

  ztu_trigger #(
    .LEVELS (LEVELS)
  ) u_trigger (.*);

  assign cand_sample = u_trigger.cand_sample;

endmodule
