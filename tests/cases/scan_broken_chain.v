// Scan netlist with chain 3 cut after its first flop

module ztu (
  input  wire         clk_smp,
  input  wire [639:0] smp_data,
  output wire         seg_valid,
  output wire [79:0]  seg_data,
  output wire [15:0]  seg_num,
  input  wire         seg_ready,
  output wire         trig_valid,
  output wire [15:0]  trig_seg,
  output wire [1:0]   seg_phase,
  output wire [1:0]   reg_phase,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire         reg_err,
  output wire [31:0]  reg_rdata,
  output wire         ts_valid,
  output wire [63:0]  ts_data,
  input  wire         ts_ready,
  input  wire         rb_req_valid,
  input  wire [1:0]   rb_req_chan,
  input  wire [8:0]   rb_req_addr,
  output wire         rb_req_ready,
  output wire         rb_valid,
  output wire [31:0]  rb_data,
  input  wire         rb_ready,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         rst_n,
  input  wire         rst_smp_n,
  input  wire         rst_seg_n,
  input  wire         rst_q_n
);

  wire [7:0] first_q;

  assign reg_ack = 1'b0;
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

  sg13g2_sdfrbpq_1 first_0 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q[0]));
  sg13g2_sdfrbpq_1 last_0 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 first_1 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first_q[1]));
  sg13g2_sdfrbpq_1 last_1 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 first_2 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first_q[2]));
  sg13g2_sdfrbpq_1 last_2 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 first_3 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first_q[3]));
  sg13g2_sdfrbpq_1 last_3 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(1'b0), .SCE(scan_en), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 first_4 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(first_q[4]));
  sg13g2_sdfrbpq_1 last_4 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[4]), .SCE(scan_en), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 first_5 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(first_q[5]));
  sg13g2_sdfrbpq_1 last_5 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[5]), .SCE(scan_en), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 first_6 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(first_q[6]));
  sg13g2_sdfrbpq_1 last_6 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[6]), .SCE(scan_en), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 first_7 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(first_q[7]));
  sg13g2_sdfrbpq_1 last_7 (.CLK(scan_clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[7]), .SCE(scan_en), .Q(scan_out[7]));

endmodule
