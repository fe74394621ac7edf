module lisr_fp_add_align (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [27:0] sum,
  output logic [7:0]  exponent,
  output logic        sign,
  output logic        zero_sign,
  output logic        nan,
  output logic        inf
);

  logic        a_max;
  logic        b_max;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        subtract;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic        swap;
  logic        equal_exponents;
  logic        negative;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic        larger_normal;
  logic        smaller_normal;
  logic [26:0] larger_significand;
  logic [26:0] smaller_significand;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] aligned;
  logic [27:0] total;
  logic [27:0] difference;
  logic [27:0] reverse;

  // operand classes
  assign a_max = a[30:23] == 8'hff;
  assign b_max = b[30:23] == 8'hff;
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);
  assign subtract = a[31] ^ b[31];

  // order by exponent
  // the operands are ordered by exponent alone to keep a full magnitude compare out of the shift path
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign swap = a_minus_b[8];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign distance = swap ? b_minus_a[7:0] : a_minus_b[7:0];

  // with equal exponents b can still be the larger, and the reverse difference is taken
  assign equal_exponents = a[30:23] == b[30:23];
  assign negative = equal_exponents & (b[22:0] > a[22:0]);

  // denormal operands count as zero
  assign larger_normal = larger[30:23] != 8'd0;
  assign smaller_normal = smaller[30:23] != 8'd0;
  assign larger_significand = larger_normal ? {1'b1, larger[22:0], 3'b000} : 27'd0;
  assign smaller_significand = smaller_normal ? {1'b1, smaller[22:0], 3'b000} : 27'd0;

  // align with sticky
  assign shift = distance > 8'd31 ? 5'd31 : distance[4:0];
  assign shifted = smaller_significand >> shift;
  assign lost_mask = ~(27'h7ffffff << shift);
  assign sticky = (smaller_significand & lost_mask) != 27'd0;
  assign aligned = {shifted[26:1], shifted[0] | sticky};

  // add or subtract
  // the reverse difference is only taken with equal exponents, so it uses the unshifted significand
  assign total = {1'b0, larger_significand} + {1'b0, aligned};
  assign difference = {1'b0, larger_significand} - {1'b0, aligned};
  assign reverse = {1'b0, smaller_significand} - {1'b0, larger_significand};
  assign sum = ~subtract ? total : negative ? reverse : difference;
  assign exponent = larger[30:23];
  assign sign = negative ? smaller[31] : larger[31];
  assign zero_sign = a[31] & b[31];
  assign nan = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign inf = a_inf | b_inf;

endmodule
