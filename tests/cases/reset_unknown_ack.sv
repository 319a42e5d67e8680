// Zone trigger unit whose acknowledge has no reset

module ztu (
  input  logic         clk_smp,
  input  logic [639:0] smp_data,
  output logic         seg_valid,
  output logic [79:0]  seg_data,
  output logic [15:0]  seg_num,
  input  logic         seg_ready,
  output logic         trig_valid,
  output logic [15:0]  trig_seg,
  output logic [1:0]   seg_phase,
  output logic [1:0]   reg_phase,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  output logic         ts_valid,
  output logic [63:0]  ts_data,
  input  logic         ts_ready,
  input  logic         rb_req_valid,
  input  logic [1:0]   rb_req_chan,
  input  logic [8:0]   rb_req_addr,
  output logic         rb_req_ready,
  output logic         rb_valid,
  output logic [31:0]  rb_data,
  input  logic         rb_ready,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         rst_n,
  input  logic         rst_smp_n,
  input  logic         rst_seg_n,
  input  logic         rst_q_n
);

  logic ack;

  // Hold the acknowledge without a reset
  always_ff @(posedge clk_smp) begin
    ack <= ack & reg_req;
  end

  assign reg_ack = ack;
  assign scan_out = 8'd0;
  assign seg_valid = 1'b0;
  assign seg_data = 80'd0;
  assign seg_num = 16'd0;
  assign trig_valid = 1'b0;
  assign trig_seg = 16'd0;
  assign seg_phase = 2'd0;
  assign reg_phase = 2'd0;
  assign reg_err = 1'b0;
  assign reg_rdata = 32'd0;
  assign ts_valid = 1'b0;
  assign ts_data = 64'd0;
  assign rb_req_ready = 1'b0;
  assign rb_valid = 1'b0;
  assign rb_data = 32'd0;

endmodule
