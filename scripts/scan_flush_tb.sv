// Scan chain flush
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int TAIL = 64;

  logic         clk_smp;
  logic [639:0] smp_data;
  logic         seg_valid;
  logic [79:0]  seg_data;
  logic [15:0]  seg_num;
  logic         seg_ready;
  logic         trig_valid;
  logic [15:0]  trig_seg;
  logic [1:0]   seg_phase;
  logic [1:0]   reg_phase;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         ts_valid;
  logic [63:0]  ts_data;
  logic         ts_ready;
  logic         rb_req_valid;
  logic [1:0]   rb_req_chan;
  logic [8:0]   rb_req_addr;
  logic         rb_req_ready;
  logic         rb_valid;
  logic [31:0]  rb_data;
  logic         rb_ready;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         rst_n;
  logic         rst_smp_n;
  logic         rst_seg_n;
  logic         rst_q_n;

  ztu dut (.*);

  int flops;
  int cycles;
  bit sent[CHAINS][$];
  bit seen[CHAINS][$];
  logic [31:0] state[CHAINS];

  // Step a chain's pattern
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Find the shift delay of a chain, or -1
  function automatic int chain_delay(int chain, output bit inverted);
    for (int delay = 1; delay < cycles - TAIL; delay++) begin
      bit same = 1;
      bit opposite = 1;
      for (int k = 0; k + delay < cycles && (same || opposite); k++) begin
        if (seen[chain][k + delay] != sent[chain][k]) same = 0;
        if (seen[chain][k + delay] == sent[chain][k]) opposite = 0;
      end
      if (same || opposite) begin
        inverted = !same;
        return delay;
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin
    scan_clk = 0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  initial begin
    int length[CHAINS];
    int total;
    int shortest;
    int longest;
    int failures;
    bit inverted;

    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "+flops=N is missing");
    cycles = 2 * (flops / CHAINS) + 4 * TAIL;
    $display("flushing %0d chains over %0d scan clock cycles, %0d flops expected", CHAINS, cycles, flops);

    // Hold the functional inputs and enter shift mode
    clk_smp = 0;
    smp_data = '0;
    seg_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    ts_ready = 0;
    rb_req_valid = 0;
    rb_req_chan = '0;
    rb_req_addr = '0;
    rb_ready = 0;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    rst_n = 1;
    rst_smp_n = 1;
    rst_seg_n = 1;
    rst_q_n = 1;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 * (chain + 1);

    // Shift the patterns in and record what leaves
    for (int k = 0; k < cycles; k++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain] === 1'b1);
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][k];
      end
      if (k % 256 == 0) $display("cycle %0d", k);
    end

    // Compare each chain's output with its input
    failures = 0;
    total = 0;
    shortest = cycles;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_delay(chain, inverted);
      if (length[chain] < 0) begin
        $display("chain %0d: scan_out[%0d] never shows the pattern of scan_in[%0d]", chain, chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops%s", chain, length[chain], inverted ? ", inverted" : "");
        total += length[chain];
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end

    // Account for every flop
    if (failures == 0 && total != flops) begin
      $display("the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0 && longest - shortest > 1) begin
      $display("chain lengths differ by %0d", longest - shortest);
      failures++;
    end

    if (failures > 0) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "%0d scan checks failed", failures);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
