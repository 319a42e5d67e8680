// Clock generator

module ztu_clock_gen (
  input  logic       clk_smp,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_free_sync_n,
  input  logic       cfg_run,
  input  logic       fe_busy,
  input  logic       seg_busy,
  input  logic       mem_req,
  output logic       clk_free,
  output logic       clk_fe,
  output logic       clk_seg,
  output logic       clk_q,
  output logic [1:0] div,
  output logic       fe_valid,
  output logic       fe_on,
  output logic       seg_on,
  output logic [1:0] seg_phase,
  output logic [1:0] reg_phase
);

  logic       clk_root;
  logic [1:0] div_next;
  logic       run_sync;
  logic [3:0] drain;
  logic       seg_request;
  logic       fe_enable;
  logic       seg_enable;
  logic       q_enable;

  // Select the test clock
  ztu_clock_mux u_clock_mux (
    .clk_a   (clk_smp),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  // Free-running branch
  // The gate is held open so that this branch passes one gate like the others and the tree is balanced.
  ztu_clock_gate u_gate_free (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_free)
  );

  // Count the divider phase
  assign div_next = div + 2'd1;

  always_ff @(posedge clk_free or negedge rst_free_sync_n) begin
    if (!rst_free_sync_n) begin
      div       <= 2'd0;
      seg_phase <= 2'd0;
      reg_phase <= 2'd0;
    end else begin
      div       <= div_next;
      seg_phase <= div_next;
      reg_phase <= div_next;
    end
  end

  // Follow the run bit
  always_ff @(posedge clk_free or negedge rst_free_sync_n) begin
    if (!rst_free_sync_n) begin
      run_sync <= 1'b0;
    end else begin
      run_sync <= cfg_run;
    end
  end

  assign fe_valid = run_sync;

  // Drain the front end after run clears
  always_ff @(posedge clk_free or negedge rst_free_sync_n) begin
    if (!rst_free_sync_n) begin
      drain <= 4'd0;
    end else if (run_sync && !cfg_run) begin
      drain <= 4'd15;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign fe_on = run_sync || (drain != 4'd0);

  // Hold the segment clock on while work is pending
  // seg_on falls only at an edge that ends an odd phase, so that clk_seg gives one more edge after the last
  // request falls and the clk_seg side sees every clk_q request drop before the branch stops.
  assign seg_request = fe_on || fe_busy || seg_busy || mem_req;

  always_ff @(posedge clk_free or negedge rst_free_sync_n) begin
    if (!rst_free_sync_n) begin
      seg_on <= 1'b0;
    end else if (seg_request) begin
      seg_on <= 1'b1;
    end else if (div[0]) begin
      seg_on <= 1'b0;
    end
  end

  // Gate the branches
  // Every branch runs while the block reset is asserted, so that each flop takes its reset at a clock edge
  // too. Simulation from a random start state depends on this, because a reset net that starts low gives no
  // edge to clear the flops behind it.
  assign fe_enable  = fe_on || !rst_free_sync_n;
  assign seg_enable = (div[0] && seg_on) || !rst_free_sync_n;
  assign q_enable   = (div == 2'd3) || !rst_free_sync_n;

  ztu_clock_gate u_gate_fe (
    .clk         (clk_root),
    .enable      (fe_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fe)
  );

  ztu_clock_gate u_gate_seg (
    .clk         (clk_root),
    .enable      (seg_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_seg)
  );

  ztu_clock_gate u_gate_q (
    .clk         (clk_root),
    .enable      (q_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

endmodule
