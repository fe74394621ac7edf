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
  logic        swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic        larger_normal;
  logic        smaller_normal;
  logic [26:0] larger_significand;
  logic [26:0] smaller_significand;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] aligned;

  // operand classes
  assign a_max = a[30:23] == 8'hff;
  assign b_max = b[30:23] == 8'hff;
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);
  assign subtract = a[31] ^ b[31];

  // order by magnitude
  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;

  // denormal operands count as zero
  assign larger_normal = larger[30:23] != 8'd0;
  assign smaller_normal = smaller[30:23] != 8'd0;
  assign larger_significand = larger_normal ? {1'b1, larger[22:0], 3'b000} : 27'd0;
  assign smaller_significand = smaller_normal ? {1'b1, smaller[22:0], 3'b000} : 27'd0;

  // exponent difference in parallel with the compare
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign distance = swap ? b_minus_a[7:0] : a_minus_b[7:0];

  // align with sticky
  assign shift = distance > 8'd31 ? 5'd31 : distance[4:0];
  assign shifted = smaller_significand >> shift;
  assign lost_mask = ~(27'h7ffffff << shift);
  assign sticky = (smaller_significand & lost_mask) != 27'd0;
  assign aligned = {shifted[26:1], shifted[0] | sticky};

  // add or subtract
  assign sum = subtract ? {1'b0, larger_significand} - {1'b0, aligned} : {1'b0, larger_significand} + {1'b0, aligned};
  assign exponent = larger[30:23];
  assign sign = larger[31];
  assign zero_sign = a[31] & b[31];
  assign nan = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign inf = a_inf | b_inf;

endmodule
