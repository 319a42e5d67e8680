// Envelope check

module ztu_envelope (
  input  logic        clk_seg,
  input  logic        rst_seg_sync_n,
  input  logic        rst_q_sync_n,
  input  logic        cfg_env_enable,
  input  logic [3:0]  cfg_env_mask,
  input  logic [8:0]  cfg_env_len_m1,
  input  logic        env_start,
  input  logic [36:0] env_seg,
  input  logic        env_cancel,
  output logic        env_done,
  output logic        env_pass,
  input  logic        rec_valid,
  input  logic [36:0] rec_num,
  input  logic [39:0] rec_min,
  input  logic [39:0] rec_max,
  input  logic        tmpl_req,
  input  logic        tmpl_we,
  input  logic [8:0]  tmpl_addr,
  input  logic [63:0] tmpl_wdata,
  output logic        tmpl_ack,
  output logic [63:0] tmpl_rdata,
  output logic        env_busy
);

  logic        clear_n;
  logic        record_valid;
  logic [36:0] record_num;
  logic [63:0] record_range;
  logic [36:0] base_seg;
  logic        fetching;
  logic        started;
  logic [8:0]  entry;
  logic        start_match;
  logic        take;
  logic        take_last;
  logic        access;
  logic        memory_en;
  logic        memory_we;
  logic [8:0]  memory_addr;
  logic [63:0] memory_rdata;
  logic        memory_loaded;
  logic [63:0] limits;
  logic        capture_valid;
  logic        capture_last;
  logic [63:0] capture_range;
  logic        check_valid;
  logic        check_last;
  logic [63:0] check_range;
  logic        violation;
  logic        access_busy;

  // Clear the register access on either domain reset
  assign clear_n = rst_seg_sync_n & rst_q_sync_n;

  // Capture the record
  // The record is registered before the match and the template pins because the clk_fe registers that
  // hold it have only one clk_smp period to any clk_seg flop. Only the limit bits of min and max are kept.
  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      record_valid <= 1'b0;
      record_num   <= '0;
      record_range <= '0;
    end else begin
      record_valid <= rec_valid;
      if (rec_valid) begin
        record_num <= rec_num;
        for (int c = 0; c < 4; c++) begin
          record_range[c*16 +: 16] <= {rec_max[c*10+2 +: 8], rec_min[c*10+2 +: 8]};
        end
      end
    end
  end

  // Match the trigger segment's record
  // The captured record of the trigger segment may be present in the same cycle as env_start, so the
  // start values are used directly in that cycle. The entry count is back at zero after every check.
  assign start_match = record_num == (env_start ? env_seg : base_seg);
  assign take        = record_valid && (env_start ? cfg_env_enable && start_match : fetching && (started || start_match));
  assign take_last   = take && entry == cfg_env_len_m1;

  // Step through the template entries
  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      base_seg <= '0;
      fetching <= 1'b0;
      started  <= 1'b0;
      entry    <= '0;
    end else if (env_cancel) begin
      fetching <= 1'b0;
      started  <= 1'b0;
      entry    <= '0;
    end else begin
      if (env_start) begin
        base_seg <= env_seg;
        fetching <= cfg_env_enable && !take_last;
        started  <= take;
      end else if (take) begin
        started <= 1'b1;
        if (take_last) begin
          fetching <= 1'b0;
          started  <= 1'b0;
        end
      end
      if (take_last) begin
        entry <= '0;
      end else if (take) begin
        entry <= entry + 9'd1;
      end
    end
  end

  // Share the single port
  // The check always wins. A register access waits until no check is fetching, and the register
  // file refuses template access while the trigger is enabled, so the two never meet in practice.
  assign access      = !access_busy && !tmpl_ack && tmpl_req && !fetching && !env_start;
  assign memory_en   = take || access;
  assign memory_we   = !take && tmpl_we;
  assign memory_addr = take ? entry : tmpl_addr;

  ztu_sram_1p_512x64 u_template (
    .clk   (clk_seg),
    .en    (memory_en),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (tmpl_wdata),
    .rdata (memory_rdata)
  );

  // Register the template entry
  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      memory_loaded <= 1'b0;
      limits        <= '0;
    end else begin
      memory_loaded <= memory_en && !memory_we;
      if (memory_loaded) begin
        limits <= memory_rdata;
      end
    end
  end

  assign tmpl_rdata = limits;

  // Capture the record, then hold it for one cycle until its entry is registered
  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      capture_range <= '0;
      check_valid   <= 1'b0;
      check_last    <= 1'b0;
      check_range   <= '0;
    end else begin
      capture_valid <= take && !env_cancel;
      capture_last  <= take_last;
      if (take) begin
        capture_range <= record_range;
      end
      check_valid <= capture_valid && !env_cancel;
      check_last  <= capture_last;
      check_range <= capture_range;
    end
  end

  // Compare against the upper and lower limits
  always_comb begin
    violation = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (cfg_env_mask[c]) begin
        if (check_range[c*16+8 +: 8] > limits[c*16+8 +: 8] || check_range[c*16 +: 8] < limits[c*16 +: 8]) begin
          violation = 1'b1;
        end
      end
    end
  end

  // Keep the verdict
  always_ff @(posedge clk_seg or negedge rst_seg_sync_n) begin
    if (!rst_seg_sync_n) begin
      env_done <= 1'b0;
      env_pass <= 1'b0;
    end else if (env_cancel) begin
      env_done <= 1'b0;
      env_pass <= 1'b0;
    end else if (env_start) begin
      env_done <= !cfg_env_enable;
      env_pass <= 1'b1;
    end else if (check_valid) begin
      env_pass <= env_pass && !violation;
      env_done <= check_last;
    end
  end

  // Run the register access handshake
  always_ff @(posedge clk_seg or negedge clear_n) begin
    if (!clear_n) begin
      access_busy <= 1'b0;
      tmpl_ack    <= 1'b0;
    end else begin
      access_busy <= access;
      if (access_busy) begin
        tmpl_ack <= 1'b1;
      end else if (!tmpl_req) begin
        tmpl_ack <= 1'b0;
      end
    end
  end

  assign env_busy = access_busy || tmpl_ack;

  // Check that no record after the trigger segment passes before the check has found its start
  assert property (@(posedge clk_seg) disable iff (!rst_seg_sync_n)
    !(fetching && !started && !env_start && !env_cancel && record_valid && record_num > base_seg));

endmodule
