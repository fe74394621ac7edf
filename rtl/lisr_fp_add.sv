module lisr_fp_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [27:0] raw_sum;
  logic [7:0]  exponent;
  logic        sign;
  logic        zero_sign;
  logic        nan;
  logic        inf;

  lisr_fp_add_align u_align (
    .a         (a),
    .b         (b),
    .sum       (raw_sum),
    .exponent  (exponent),
    .sign      (sign),
    .zero_sign (zero_sign),
    .nan       (nan),
    .inf       (inf)
  );

  lisr_fp_add_round u_round (
    .sum       (raw_sum),
    .exponent  (exponent),
    .sign      (sign),
    .zero_sign (zero_sign),
    .nan       (nan),
    .inf       (inf),
    .result    (sum)
  );

endmodule
