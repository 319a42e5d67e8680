// Reset synchronizers

module ztu_reset_sync (
  input  logic       clk_free,
  input  logic       test_mode,
  input  logic [1:0] div,
  input  logic       rst_n,
  input  logic       rst_smp_n,
  input  logic       rst_seg_n,
  input  logic       rst_q_n,
  output logic       rst_free_sync_n,
  output logic       rst_fe_sync_n,
  output logic       rst_seg_sync_n,
  output logic       rst_q_sync_n,
  output logic       rst_seg_next_n
);

  logic block_q;
  logic fe_q;
  logic seg_q;
  logic q_q;
  logic seg_aligned;
  logic q_aligned;

  // Release the block reset on clk_smp
  ztu_sync u_sync_block (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (block_q)
  );

  // Sample the domain reset pins
  // A domain reset pin is taken as data, not as a clear, so that its assertion cannot clip a root gate
  // enable or change SRAM controls near a running edge. Only rst_n clears the chains directly.
  ztu_sync u_sync_fe (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (rst_smp_n),
    .q     (fe_q)
  );

  ztu_sync u_sync_seg (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (rst_seg_n),
    .q     (seg_q)
  );

  ztu_sync u_sync_q (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (rst_q_n),
    .q     (q_q)
  );

  // Align the clk_seg and clk_q resets to clk_q edges
  // These resets clear port flops on clk_seg and clk_q. Changing them only at a clk_q edge (which is also a
  // clk_seg edge) keeps every port change within its clock's budget and lets a clk_q port drop its ready in
  // the same edge at which the domain behind it enters reset.
  // They are cleared by the synchronized block reset, so that the raw rst_n reaches only the synchronizer
  // chains and still clears these flops at once.
  always_ff @(posedge clk_free or negedge rst_free_sync_n) begin
    if (!rst_free_sync_n) begin
      seg_aligned <= 1'b0;
      q_aligned   <= 1'b0;
    end else if (div == 2'd3) begin
      seg_aligned <= seg_q;
      q_aligned   <= q_q;
    end
  end

  // Bypass the chains in test mode
  assign rst_free_sync_n = test_mode ? rst_n : block_q;
  assign rst_fe_sync_n   = test_mode ? rst_n : fe_q;
  assign rst_seg_sync_n  = test_mode ? rst_n : seg_aligned;
  assign rst_q_sync_n    = test_mode ? rst_n : q_aligned;

  // Offer the next clk_seg reset level to clk_q
  // seg_aligned loads seg_q at every clk_q edge, so a clk_q flop that loads this value holds a copy of
  // rst_seg_sync_n with no lag. The register file uses that copy instead of the reset tree as data.
  assign rst_seg_next_n  = test_mode ? rst_n : seg_q;

endmodule
