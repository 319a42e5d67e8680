// Known outputs after reset

// Readback address width, 10 bits on the deep-history derivative
`ifndef RB_ADDR_BITS
`define RB_ADDR_BITS 9
`endif

`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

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
  logic [`RB_ADDR_BITS-1:0] rb_req_addr;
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

  longint cycle;
  bit checking;
  int unknown_controls;
  int unknown_data;
  string last_unknown;

  // Take the sample clock's period from the run, 5.555 ns unless given
  real period_ns = 5.555;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_smp = 0;
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    scan_clk = 0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // Check the control outputs every cycle
  always @(negedge clk_smp) begin
    cycle++;
    if (checking) begin
      if ($isunknown({seg_valid, trig_valid, seg_phase, reg_phase, reg_ack, reg_err, ts_valid, rb_req_ready,
                      rb_valid, scan_out})) begin
        unknown_controls++;
        if (unknown_controls <= 10)
          $display("cycle %0d: unknown control output: seg_valid %b trig_valid %b seg_phase %b reg_phase %b reg_ack %b reg_err %b ts_valid %b rb_req_ready %b rb_valid %b scan_out %b",
                   cycle, seg_valid, trig_valid, seg_phase, reg_phase, reg_ack, reg_err, ts_valid, rb_req_ready,
                   rb_valid, scan_out);
      end
      if ($isunknown({seg_data, seg_num, trig_seg, reg_rdata, ts_data, rb_data})) unknown_data++;
    end
  end

  // Wait a number of sample clock cycles
  task automatic cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // Pulse one reset pin
  task automatic pulse_reset(string name);
    $display("cycle %0d: %s alone", cycle, name);
    @(negedge clk_smp);
    case (name)
      "rst_smp_n": rst_smp_n = 0;
      "rst_seg_n": rst_seg_n = 0;
      "rst_q_n": rst_q_n = 0;
      default: rst_n = 0;
    endcase
    cycles(SETTLE_CYCLES);
    @(negedge clk_smp);
    rst_n = 1;
    rst_smp_n = 1;
    rst_seg_n = 1;
    rst_q_n = 1;
    cycles(RUN_CYCLES);
  endtask

  initial begin
    cycle = 0;
    checking = 0;
    unknown_controls = 0;
    unknown_data = 0;
    smp_data = '0;
    seg_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    ts_ready = 1;
    rb_req_valid = 0;
    rb_req_chan = '0;
    rb_req_addr = '0;
    rb_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_smp_n = 0;
    rst_seg_n = 0;
    rst_q_n = 0;

    // Apply the block reset to registers that start unknown
    rst_n = 0;
    $display("cycle %0d: rst_n asserted", cycle);
    cycles(SETTLE_CYCLES);
    checking = 1;
    @(negedge clk_smp);
    rst_n = 1;
    rst_smp_n = 1;
    rst_seg_n = 1;
    rst_q_n = 1;
    $display("cycle %0d: resets released", cycle);
    cycles(RUN_CYCLES);

    // Read the ID register once
    @(negedge clk_smp);
    reg_req = 1;
    reg_addr = 16'h0000;
    fork
      begin
        while (reg_ack !== 1'b1) @(negedge clk_smp);
        $display("cycle %0d: ID reads %h, error %b", cycle, reg_rdata, reg_err);
      end
      begin
        cycles(64);
        $display("cycle %0d: no reg_ack in 64 cycles", cycle);
        unknown_controls++;
      end
    join_any
    disable fork;
    @(negedge clk_smp);
    reg_req = 0;
    cycles(RUN_CYCLES);

    // Reset each domain alone, then the block
    pulse_reset("rst_smp_n");
    pulse_reset("rst_seg_n");
    pulse_reset("rst_q_n");
    pulse_reset("rst_n");

    $display("%0d cycles with unknown data outputs, not judged", unknown_data);
    if (unknown_controls > 0) begin
      $display("RESET OUTPUTS FAIL");
      $error("%0d cycles with an unknown control output", unknown_controls);
    end else begin
      $display("RESET OUTPUTS PASS");
    end
    $finish;
  end

endmodule
