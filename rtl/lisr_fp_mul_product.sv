module lisr_fp_mul_product (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [35:0] product_high,
  output logic [35:0] product_low,
  output logic [9:0]  exponent,
  output logic        sign,
  output logic        nan,
  output logic        inf,
  output logic        zero
);

  logic        a_max;
  logic        b_max;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  // operand classes
  assign a_max = a[30:23] == 8'hff;
  assign b_max = b[30:23] == 8'hff;
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);

  // two 24x12 partial products, added in the rounding stage to shorten this one
  assign product_high = {1'b1, a[22:0]} * {1'b1, b[22:12]};
  assign product_low = {1'b1, a[22:0]} * b[11:0];
  assign exponent = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
  assign sign = a[31] ^ b[31];
  assign nan = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
  assign inf = a_inf | b_inf;
  assign zero = a_zero | b_zero;

endmodule
