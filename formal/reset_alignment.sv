// Reset alignment properties

module ztu_reset_alignment (
  input clk_smp,
  input scan_clk,
  input test_mode,
  input scan_en,
  input rst_n,
  input rst_smp_n,
  input rst_seg_n,
  input rst_q_n,
  input cfg_run,
  input fe_busy,
  input seg_busy,
  input mem_req
);

  wire       clk_free;
  wire       clk_fe;
  wire       clk_seg;
  wire       clk_q;
  wire [1:0] div;
  wire       fe_valid;
  wire       fe_on;
  wire       seg_on;
  wire [1:0] seg_phase;
  wire [1:0] reg_phase;
  wire       rst_free_sync_n;
  wire       rst_fe_sync_n;
  wire       rst_seg_sync_n;
  wire       rst_q_sync_n;
  wire       rst_seg_next_n;

  ztu_clock_gen u_clock_gen (
    .clk_smp         (clk_smp),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rst_free_sync_n (rst_free_sync_n),
    .cfg_run         (cfg_run),
    .fe_busy         (fe_busy),
    .seg_busy        (seg_busy),
    .mem_req         (mem_req),
    .clk_free        (clk_free),
    .clk_fe          (clk_fe),
    .clk_seg         (clk_seg),
    .clk_q           (clk_q),
    .div             (div),
    .fe_valid        (fe_valid),
    .fe_on           (fe_on),
    .seg_on          (seg_on),
    .seg_phase       (seg_phase),
    .reg_phase       (reg_phase)
  );

  ztu_reset_sync u_reset_sync (
    .clk_free        (clk_free),
    .test_mode       (test_mode),
    .div             (div),
    .rst_n           (rst_n),
    .rst_smp_n       (rst_smp_n),
    .rst_seg_n       (rst_seg_n),
    .rst_q_n         (rst_q_n),
    .rst_free_sync_n (rst_free_sync_n),
    .rst_fe_sync_n   (rst_fe_sync_n),
    .rst_seg_sync_n  (rst_seg_sync_n),
    .rst_q_sync_n    (rst_q_sync_n),
    .rst_seg_next_n  (rst_seg_next_n)
  );

  // Hold the functional mode
  always @* begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // Keep the previous step
  reg past_valid = 1'b0;
  reg past_clk_free;
  reg past_clk_seg;
  reg past_clk_q;
  reg past_seg_on;
  reg past_rst_seg_sync_n;
  reg past_rst_q_sync_n;

  always @($global_clock) begin
    past_valid          <= 1'b1;
    past_clk_free       <= clk_free;
    past_clk_seg        <= clk_seg;
    past_clk_q          <= clk_q;
    past_seg_on         <= seg_on;
    past_rst_seg_sync_n <= rst_seg_sync_n;
    past_rst_q_sync_n   <= rst_q_sync_n;
  end

  // Find the edges of this step
  wire free_edge = past_valid && !past_clk_free && clk_free;
  wire seg_edge  = past_valid && !past_clk_seg && clk_seg;
  wire q_edge    = past_valid && !past_clk_q && clk_q;

  // Tell a load from the clear
  // With test_mode at 0 the clk_q and clk_seg resets are q_aligned and seg_aligned themselves. A change to 0
  // while rst_free_sync_n is low is the asynchronous clear, which may come at any time.
  wire q_cleared   = !rst_free_sync_n && !rst_q_sync_n;
  wire seg_cleared = !rst_free_sync_n && !rst_seg_sync_n;
  wire q_load      = past_valid && rst_q_sync_n != past_rst_q_sync_n && !q_cleared;
  wire seg_load    = past_valid && rst_seg_sync_n != past_rst_seg_sync_n && !seg_cleared;

  // Count clk_free edges since q_aligned loaded
  reg [1:0] free_edges = 2'd2;

  always @($global_clock) begin
    if (!rst_free_sync_n) begin
      free_edges <= 2'd2;
    end else if (q_load) begin
      free_edges <= 2'd0;
    end else if (free_edge && free_edges != 2'd2) begin
      free_edges <= free_edges + 2'd1;
    end
  end

  // Check the load edges
  // clk_seg is stopped while seg_on is low, so a seg_aligned load must find clk_seg rising only where its gate
  // latched an open enable.
  always @($global_clock) begin
    if (q_load) begin
      q_load_at_clk_q: assert (free_edge && q_edge);
    end
    if (seg_load) begin
      seg_load_at_clk_q: assert (free_edge && q_edge);
      seg_load_at_clk_seg: assert (seg_edge || !past_seg_on);
    end
  end

  // Check the state register's edge
  // A clk_seg edge must not come at the clk_free edge after a q_aligned load, so the state register takes a
  // cleared cfg_trig_en two clk_smp periods after the clk_q edge at the earliest.
  always @($global_clock) begin
    if (seg_edge) begin
      seg_edge_after_q_load: assert (free_edges != 2'd0);
    end
  end

endmodule
