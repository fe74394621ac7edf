module lisr_fp_mul (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic [35:0] significand_high;
  logic [35:0] significand_low;
  logic [9:0]  exponent;
  logic        sign;
  logic        nan;
  logic        inf;
  logic        zero;

  lisr_fp_mul_product u_product (
    .a            (a),
    .b            (b),
    .product_high (significand_high),
    .product_low  (significand_low),
    .exponent     (exponent),
    .sign         (sign),
    .nan          (nan),
    .inf          (inf),
    .zero         (zero)
  );

  lisr_fp_mul_round u_round (
    .product_high (significand_high),
    .product_low  (significand_low),
    .exponent     (exponent),
    .sign         (sign),
    .nan          (nan),
    .inf          (inf),
    .zero         (zero),
    .result       (product)
  );

endmodule
