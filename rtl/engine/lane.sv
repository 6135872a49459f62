// Correlator lane: four 14-bit coherent sums, two code chips a cycle
//
// With the sample held as I + Q and I - Q, the I contribution I*CI + Q*CQ is
// +-(I + Q) when CI = CQ and +-(I - Q) otherwise, and the Q contribution
// takes the other value, so a chip costs a swap and a negation. Each operand
// enters the adder with its sign bit inverted, which adds 16 a chip. The
// restart value, -16 N modulo 2^14, takes that bias out over a coherent
// interval, so the sums and shadows hold the plain two's complement values.
module lane (
  input  logic                 clk,
  input  logic                 shadow_clk,
  input  logic [1:0][1:0][4:0] even_sample,
  input  logic [1:0][1:0][4:0] odd_sample,
  input  logic [1:0]           swap,
  input  logic [1:0]           negate_i,
  input  logic [1:0]           negate_q,
  input  logic                 restart,
  input  logic [1:0]           restart_bias,
  output logic [3:0][11:0]     shadow
);

  // Sample value, swapped and negated, with its sign bit inverted
  function automatic logic [4:0] operand(logic [1:0][4:0] sample, logic take_difference, logic negate);
    logic [4:0] chosen;
    chosen = take_difference ? sample[1] : sample[0];
    return chosen ^ {!negate, {4{negate}}};
  endfunction

  logic [3:0][1:0][4:0] chip_operand;
  logic [3:0][1:0]      chip_carry;
  logic [3:0][13:0]     sum;
  logic [3:0][13:0]     start;
  logic [3:0][13:0]     sum_next;

  // Sums in the order ant0 I, ant0 Q, ant1 I, ant1 Q
  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      chip_operand[2*antenna][0] = operand(even_sample[antenna], swap[0], negate_i[0]);
      chip_operand[2*antenna][1] = operand(odd_sample[antenna], swap[1], negate_i[1]);
      chip_operand[2*antenna+1][0] = operand(even_sample[antenna], !swap[0], negate_q[0]);
      chip_operand[2*antenna+1][1] = operand(odd_sample[antenna], !swap[1], negate_q[1]);
      chip_carry[2*antenna] = negate_i;
      chip_carry[2*antenna+1] = negate_q;
    end
  end

  // Accumulate, restarting on the first chip pair of an interval
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      start[index] = restart ? {1'b1, restart_bias, 11'd0} : sum[index];
      sum_next[index] = start[index]
                        + 14'(chip_operand[index][0])
                        + 14'(chip_operand[index][1])
                        + 14'(chip_carry[index][0])
                        + 14'(chip_carry[index][1]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

  // Shadows take the completed sums on the last chip pair of an interval
  always_ff @(posedge shadow_clk) begin
    for (int index = 0; index < 4; index++) begin
      shadow[index] <= sum_next[index][13:2];
    end
  end

endmodule
