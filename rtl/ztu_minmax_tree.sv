// Block min-max tree

module ztu_minmax_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] samples,
  output logic [9:0]   block_min,
  output logic [9:0]   block_max
);

  logic [39:0] group_min;
  logic [39:0] group_max;
  logic [39:0] group_min_q;
  logic [39:0] group_max_q;
  logic [9:0]  upper_min;
  logic [9:0]  upper_max;
  logic [9:0]  lower_min;
  logic [9:0]  lower_max;
  logic [9:0]  tree_min;
  logic [9:0]  tree_max;

  function automatic logic [9:0] smaller(input logic [9:0] a, input logic [9:0] b);
    return (b < a) ? b : a;
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return (b < a) ? a : b;
  endfunction

  // Reduce each group of four samples
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [9:0] s0;
      logic [9:0] s1;
      logic [9:0] s2;
      logic [9:0] s3;
      s0 = samples[(4*g)*10 +: 10];
      s1 = samples[(4*g+1)*10 +: 10];
      s2 = samples[(4*g+2)*10 +: 10];
      s3 = samples[(4*g+3)*10 +: 10];
      group_min[g*10 +: 10] = smaller(smaller(s0, s1), smaller(s2, s3));
      group_max[g*10 +: 10] = larger(larger(s0, s1), larger(s2, s3));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_min_q <= '0;
      group_max_q <= '0;
    end else begin
      group_min_q <= group_min;
      group_max_q <= group_max;
    end
  end

  // Reduce the four groups
  assign lower_min = smaller(group_min_q[9:0], group_min_q[19:10]);
  assign upper_min = smaller(group_min_q[29:20], group_min_q[39:30]);
  assign lower_max = larger(group_max_q[9:0], group_max_q[19:10]);
  assign upper_max = larger(group_max_q[29:20], group_max_q[39:30]);
  assign tree_min  = smaller(lower_min, upper_min);
  assign tree_max  = larger(lower_max, upper_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_min <= '0;
      block_max <= '0;
    end else begin
      block_min <= tree_min;
      block_max <= tree_max;
    end
  end

endmodule
