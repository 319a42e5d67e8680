// Level crossing interpolator

module ztu_crossing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] samples,
  input  logic [9:0]   last_sample,
  input  logic         pair_valid,
  input  logic [9:0]   level,
  input  logic         slope,
  output logic         found,
  output logic [3:0]   index,
  output logic [5:0]   frac
);

  logic [169:0] extended;
  logic [9:0]   level_q;
  logic         slope_q;
  logic [15:0]  above;
  logic         last_above;
  logic [15:0]  prior;
  logic [15:0]  transition;
  logic [3:0]   group_found;
  logic [7:0]   group_index;
  logic [39:0]  group_before;
  logic [39:0]  group_after;
  logic [3:0]   group_found_q;
  logic [7:0]   group_index_q;
  logic [39:0]  group_before_q;
  logic [39:0]  group_after_q;
  logic [3:0]   group_hit;
  logic [9:0]   before_value;
  logic [9:0]   after_value;
  logic [9:0]   numerator;
  logic [9:0]   denominator;
  logic [9:0]   remainder1;
  logic [9:0]   divisor1;
  logic [10:0]  step5;
  logic [10:0]  step4;
  logic [9:0]   remainder2;
  logic [9:0]   divisor2;
  logic [1:0]   quotient2;
  logic [10:0]  step3;
  logic [10:0]  step2;
  logic [9:0]   remainder3;
  logic [9:0]   divisor3;
  logic [3:0]   quotient3;
  logic [10:0]  step1;
  logic         last_quotient;

  // Take one restoring step
  // The remainder never exceeds the divisor, so a crossing that lands on the level gives all ones and
  // saturates at 63 without a separate clamp. A difference of 1024 or more only comes from a block
  // without a crossing and is treated like a negative one.
  function automatic logic [10:0] divide_step(input logic [9:0] remainder, input logic [9:0] divisor);
    logic [10:0] doubled;
    logic [11:0] difference;
    doubled    = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor};
    if (difference[11:10] != 2'b00) begin
      return {1'b0, doubled[9:0]};
    end
    return {1'b1, difference[9:0]};
  endfunction

  // Hold the level and slope next to the comparators
  // The register file changes them only while the front end is stopped, so loading them every cycle
  // costs no latency and starts the compare path at a local flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
      slope_q <= 1'b0;
    end else begin
      level_q <= level;
      slope_q <= slope;
    end
  end

  // Compare every sample with the level
  assign extended = {samples, last_sample};

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      above[n] = samples[n*10 +: 10] >= level_q;
    end
  end

  // Mask transitions by slope
  // Sample 0 pairs with the previous block only when both blocks are valid.
  assign prior      = {above[14:0], last_above};
  assign transition = (prior ^ above) & (above ^ {16{slope_q}}) & {15'h7fff, pair_valid};

  // Pick the first transition and its sample pair in each group of four
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] local_hit;
      local_hit[0] = transition[4*g];
      local_hit[1] = transition[4*g+1] & ~transition[4*g];
      local_hit[2] = transition[4*g+2] & ~|transition[4*g +: 2];
      local_hit[3] = transition[4*g+3] & ~|transition[4*g +: 3];
      group_found[g]           = |transition[4*g +: 4];
      group_index[2*g +: 2]    = {local_hit[2] | local_hit[3], local_hit[1] | local_hit[3]};
      group_before[10*g +: 10] = '0;
      group_after[10*g +: 10]  = '0;
      for (int j = 0; j < 4; j++) begin
        group_before[10*g +: 10] = group_before[10*g +: 10] | ({10{local_hit[j]}} & extended[(4*g+j)*10 +: 10]);
        group_after[10*g +: 10]  = group_after[10*g +: 10] | ({10{local_hit[j]}} & extended[(4*g+j+1)*10 +: 10]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_above     <= 1'b0;
      group_found_q  <= '0;
      group_index_q  <= '0;
      group_before_q <= '0;
      group_after_q  <= '0;
    end else begin
      last_above     <= above[15];
      group_found_q  <= group_found;
      group_index_q  <= group_index;
      group_before_q <= group_before;
      group_after_q  <= group_after;
    end
  end

  // Pick the first group
  assign group_hit[0] = group_found_q[0];
  assign group_hit[1] = group_found_q[1] & ~group_found_q[0];
  assign group_hit[2] = group_found_q[2] & ~|group_found_q[1:0];
  assign group_hit[3] = group_found_q[3] & ~|group_found_q[2:0];

  // Select the index and the sample pair
  assign found = |group_found_q;

  always_comb begin
    index        = {group_hit[2] | group_hit[3], group_hit[1] | group_hit[3], 2'b00};
    before_value = '0;
    after_value  = '0;
    for (int g = 0; g < 4; g++) begin
      index[1:0]   = index[1:0] | ({2{group_hit[g]}} & group_index_q[2*g +: 2]);
      before_value = before_value | ({10{group_hit[g]}} & group_before_q[10*g +: 10]);
      after_value  = after_value | ({10{group_hit[g]}} & group_after_q[10*g +: 10]);
    end
  end

  // Form the numerator and divisor
  assign numerator   = slope_q ? (before_value - level_q) : (level_q - before_value);
  assign denominator = slope_q ? (before_value - after_value) : (after_value - before_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder1 <= '0;
      divisor1   <= '0;
    end else begin
      remainder1 <= numerator;
      divisor1   <= denominator;
    end
  end

  // Divide steps 5 and 4
  assign step5 = divide_step(remainder1, divisor1);
  assign step4 = divide_step(step5[9:0], divisor1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder2 <= '0;
      divisor2   <= '0;
      quotient2  <= '0;
    end else begin
      remainder2 <= step4[9:0];
      divisor2   <= divisor1;
      quotient2  <= {step5[10], step4[10]};
    end
  end

  // Divide steps 3 and 2
  assign step3 = divide_step(remainder2, divisor2);
  assign step2 = divide_step(step3[9:0], divisor2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder3 <= '0;
      divisor3   <= '0;
      quotient3  <= '0;
    end else begin
      remainder3 <= step2[9:0];
      divisor3   <= divisor2;
      quotient3  <= {quotient2, step3[10], step2[10]};
    end
  end

  // Divide steps 1 and 0
  assign step1 = divide_step(remainder3, divisor3);
  assign last_quotient = {step1[9:0], 1'b0} >= {1'b0, divisor3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
    end else begin
      frac <= {quotient3, step1[10], last_quotient};
    end
  end

endmodule
