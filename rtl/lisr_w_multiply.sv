module lisr_w_multiply (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        product_valid,
  input  logic        position,
  input  logic [31:0] v_lower,
  input  logic [31:0] v_upper,
  input  logic [63:0] w,
  output logic [31:0] result_lower,
  output logic [31:0] result_upper
);

  logic [63:0]  factor;
  logic [127:0] operands;
  logic [31:0]  v_lower_q;
  logic [31:0]  v_upper_q;
  logic [31:0]  w_lower_q;
  logic [31:0]  w_upper_q;
  logic [85:0]  product_lower;
  logic [85:0]  product_upper;
  logic [171:0] products;
  logic [85:0]  product_lower_q;
  logic [85:0]  product_upper_q;

  // position components multiply by exactly 1.0, which returns v unchanged
  assign factor = position ? {2{32'h3f800000}} : w;
  assign operands = {factor, v_upper, v_lower};

  lisr_gated_register #(.WIDTH(128)) u_operands (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .d           (operands),
    .q           ({w_upper_q, w_lower_q, v_upper_q, v_lower_q})
  );

  // significand partial products
  lisr_fp_mul_product u_lower_product (
    .a            (v_lower_q),
    .b            (w_lower_q),
    .product_high (product_lower[71:36]),
    .product_low  (product_lower[35:0]),
    .exponent     (product_lower[81:72]),
    .sign         (product_lower[82]),
    .nan          (product_lower[83]),
    .inf          (product_lower[84]),
    .zero         (product_lower[85])
  );

  lisr_fp_mul_product u_upper_product (
    .a            (v_upper_q),
    .b            (w_upper_q),
    .product_high (product_upper[71:36]),
    .product_low  (product_upper[35:0]),
    .exponent     (product_upper[81:72]),
    .sign         (product_upper[82]),
    .nan          (product_upper[83]),
    .inf          (product_upper[84]),
    .zero         (product_upper[85])
  );

  assign products = {product_upper, product_lower};

  lisr_gated_register #(.WIDTH(172)) u_products (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .d           (products),
    .q           ({product_upper_q, product_lower_q})
  );

  // sum of partial products and rounding
  lisr_fp_mul_round u_lower_round (
    .product_high (product_lower_q[71:36]),
    .product_low  (product_lower_q[35:0]),
    .exponent     (product_lower_q[81:72]),
    .sign         (product_lower_q[82]),
    .nan          (product_lower_q[83]),
    .inf          (product_lower_q[84]),
    .zero         (product_lower_q[85]),
    .result       (result_lower)
  );

  lisr_fp_mul_round u_upper_round (
    .product_high (product_upper_q[71:36]),
    .product_low  (product_upper_q[35:0]),
    .exponent     (product_upper_q[81:72]),
    .sign         (product_upper_q[82]),
    .nan          (product_upper_q[83]),
    .inf          (product_upper_q[84]),
    .zero         (product_upper_q[85]),
    .result       (result_upper)
  );

endmodule
