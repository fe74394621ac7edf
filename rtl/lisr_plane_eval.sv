module lisr_plane_eval (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first_half,
  input  logic        second_half,
  input  logic        term_valid,
  input  logic        sum_valid,
  input  logic        half_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [8:0]  x_lower_factor,
  input  logic [8:0]  x_upper_factor,
  input  logic [8:0]  y_first_factor,
  input  logic [8:0]  y_second_factor,
  output logic [31:0] v_lower,
  output logic [31:0] v_upper
);

  logic [8:0]   y_factor;
  logic [31:0]  ax_lower;
  logic [31:0]  ax_upper;
  logic [31:0]  by;
  logic [127:0] terms;
  logic [31:0]  ax_lower_q;
  logic [31:0]  ax_upper_q;
  logic [31:0]  by_q;
  logic [31:0]  c_terms_q;
  logic [39:0]  sum_lower;
  logic [39:0]  sum_upper;
  logic [111:0] sums;
  logic [39:0]  sum_lower_q;
  logic [39:0]  sum_upper_q;
  logic [31:0]  c_sums_q;
  logic [31:0]  xy_lower;
  logic [31:0]  xy_upper;
  logic [31:0]  half_lower;
  logic [31:0]  half_upper;
  logic [95:0]  halves;
  logic [31:0]  half_lower_q;
  logic [31:0]  half_upper_q;
  logic [31:0]  c_halves_q;
  logic [39:0]  v_lower_sum;
  logic [39:0]  v_upper_sum;
  logic [79:0]  offsets;
  logic [39:0]  v_lower_sum_q;
  logic [39:0]  v_upper_sum_q;

  // a*(2x+1) and b*(2y+1), one half per cycle
  // the a products are formed again in the second cycle to keep the half select out of the adder path
  assign y_factor = second_half ? y_second_factor : y_first_factor;

  lisr_fp_mul_int u_ax_lower (
    .a                  (a),
    .factor_significand (x_lower_factor[5:0]),
    .factor_exponent    (x_lower_factor[8:6]),
    .product            (ax_lower)
  );

  lisr_fp_mul_int u_ax_upper (
    .a                  (a),
    .factor_significand (x_upper_factor[5:0]),
    .factor_exponent    (x_upper_factor[8:6]),
    .product            (ax_upper)
  );

  lisr_fp_mul_int u_by (
    .a                  (b),
    .factor_significand (y_factor[5:0]),
    .factor_exponent    (y_factor[8:6]),
    .product            (by)
  );

  assign terms = {c, by, ax_upper, ax_lower};

  lisr_gated_register #(.WIDTH(128)) u_terms (
    .clk         (clk),
    .enable      (first_half | second_half),
    .test_enable (scan_en),
    .d           (terms),
    .q           ({c_terms_q, by_q, ax_upper_q, ax_lower_q})
  );

  // ax + by, alignment
  lisr_fp_add_align u_sum_lower_align (
    .a         (ax_lower_q),
    .b         (by_q),
    .sum       (sum_lower[27:0]),
    .exponent  (sum_lower[35:28]),
    .sign      (sum_lower[36]),
    .zero_sign (sum_lower[37]),
    .nan       (sum_lower[38]),
    .inf       (sum_lower[39])
  );

  lisr_fp_add_align u_sum_upper_align (
    .a         (ax_upper_q),
    .b         (by_q),
    .sum       (sum_upper[27:0]),
    .exponent  (sum_upper[35:28]),
    .sign      (sum_upper[36]),
    .zero_sign (sum_upper[37]),
    .nan       (sum_upper[38]),
    .inf       (sum_upper[39])
  );

  assign sums = {c_terms_q, sum_upper, sum_lower};

  lisr_gated_register #(.WIDTH(112)) u_sums (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .d           (sums),
    .q           ({c_sums_q, sum_upper_q, sum_lower_q})
  );

  // ax + by, rounding, then the exact halving
  lisr_fp_add_round u_sum_lower_round (
    .sum       (sum_lower_q[27:0]),
    .exponent  (sum_lower_q[35:28]),
    .sign      (sum_lower_q[36]),
    .zero_sign (sum_lower_q[37]),
    .nan       (sum_lower_q[38]),
    .inf       (sum_lower_q[39]),
    .result    (xy_lower)
  );

  lisr_fp_add_round u_sum_upper_round (
    .sum       (sum_upper_q[27:0]),
    .exponent  (sum_upper_q[35:28]),
    .sign      (sum_upper_q[36]),
    .zero_sign (sum_upper_q[37]),
    .nan       (sum_upper_q[38]),
    .inf       (sum_upper_q[39]),
    .result    (xy_upper)
  );

  lisr_fp_half u_half_lower (
    .a    (xy_lower),
    .half (half_lower)
  );

  lisr_fp_half u_half_upper (
    .a    (xy_upper),
    .half (half_upper)
  );

  assign halves = {c_sums_q, half_upper, half_lower};

  lisr_gated_register #(.WIDTH(96)) u_halves (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .d           (halves),
    .q           ({c_halves_q, half_upper_q, half_lower_q})
  );

  // + c, alignment
  lisr_fp_add_align u_v_lower_align (
    .a         (half_lower_q),
    .b         (c_halves_q),
    .sum       (v_lower_sum[27:0]),
    .exponent  (v_lower_sum[35:28]),
    .sign      (v_lower_sum[36]),
    .zero_sign (v_lower_sum[37]),
    .nan       (v_lower_sum[38]),
    .inf       (v_lower_sum[39])
  );

  lisr_fp_add_align u_v_upper_align (
    .a         (half_upper_q),
    .b         (c_halves_q),
    .sum       (v_upper_sum[27:0]),
    .exponent  (v_upper_sum[35:28]),
    .sign      (v_upper_sum[36]),
    .zero_sign (v_upper_sum[37]),
    .nan       (v_upper_sum[38]),
    .inf       (v_upper_sum[39])
  );

  assign offsets = {v_upper_sum, v_lower_sum};

  lisr_gated_register #(.WIDTH(80)) u_offsets (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .d           (offsets),
    .q           ({v_upper_sum_q, v_lower_sum_q})
  );

  // + c, rounding, in the w read cycle
  lisr_fp_add_round u_v_lower_round (
    .sum       (v_lower_sum_q[27:0]),
    .exponent  (v_lower_sum_q[35:28]),
    .sign      (v_lower_sum_q[36]),
    .zero_sign (v_lower_sum_q[37]),
    .nan       (v_lower_sum_q[38]),
    .inf       (v_lower_sum_q[39]),
    .result    (v_lower)
  );

  lisr_fp_add_round u_v_upper_round (
    .sum       (v_upper_sum_q[27:0]),
    .exponent  (v_upper_sum_q[35:28]),
    .sign      (v_upper_sum_q[36]),
    .zero_sign (v_upper_sum_q[37]),
    .nan       (v_upper_sum_q[38]),
    .inf       (v_upper_sum_q[39]),
    .result    (v_upper)
  );

endmodule
