// Squarer against its mutant: the mutant's sum is the design's plus 2^12
module square_sum_miter (
  input logic [19:0] in_i,
  input logic [19:0] in_q
);

  logic [39:0] sum [2];

  mdec_square_sum u_design (
    .in_i (in_i),
    .in_q (in_q),
    .sum  (sum[0])
  );

  mdec_square_sum_mutant u_mutant (
    .in_i (in_i),
    .in_q (in_q),
    .sum  (sum[1])
  );

  always_comb assert (sum[1] == sum[0] + 40'h1000);

endmodule
