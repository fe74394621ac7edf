module lisr_recip_pixel (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic        clk_stage3,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // operand fields
  logic       sign;
  logic [7:0] exponent;
  logic [22:0] mantissa;
  logic       mantissa_zero;
  logic [8:0] result_exponent;
  logic       underflow;
  logic       is_nan;
  logic       use_table;
  logic [8:0] high_bits;

  assign sign = operand[31];
  assign exponent = operand[30:23];
  assign mantissa = operand[22:0];
  assign mantissa_zero = mantissa == '0;

  // exponent and special cases
  always_comb begin
    if (mantissa_zero) begin
      result_exponent = 9'd254 - {1'b0, exponent};
    end else begin
      result_exponent = 9'd253 - {1'b0, exponent};
    end
  end

  assign underflow = result_exponent[8] || result_exponent == '0;
  assign is_nan = exponent == 8'hff && !mantissa_zero;
  assign use_table = exponent != 8'h00 && exponent != 8'hff && !underflow && !mantissa_zero;

  always_comb begin
    if (is_nan) begin
      high_bits = {1'b0, 8'hff};
    end else if (exponent == 8'h00) begin
      high_bits = {sign, 8'hff};
    end else if (exponent == 8'hff || underflow) begin
      high_bits = {sign, 8'h00};
    end else begin
      high_bits = {sign, result_exponent[7:0]};
    end
  end

  // stage 1: slope and curvature lookup
  logic [20:0] slope;
  logic [9:0]  curvature;
  logic [20:0] stage1_slope;
  logic [9:0]  stage1_curvature;
  logic [15:0] stage1_remainder;
  logic [6:0]  stage1_index;
  logic [8:0]  stage1_high;
  logic        stage1_table;
  logic        stage1_nan;

  lisr_recip_table u_slope_table (
    .index     (mantissa[22:16]),
    .offset    (),
    .slope     (slope),
    .curvature (curvature)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_slope <= slope;
    stage1_curvature <= curvature;
    stage1_remainder <= ~mantissa[15:0];
    stage1_index <= mantissa[22:16];
    stage1_high <= high_bits;
    stage1_table <= use_table;
    stage1_nan <= is_nan;
  end

  // stage 2: inner term
  // the remainder is cut to 12 bits and a half bit is appended, which centres the truncation error
  logic [22:0] curvature_product;
  logic [20:0] inner;
  logic [20:0] stage2_inner;
  logic [15:0] stage2_remainder;
  logic [6:0]  stage2_index;
  logic [8:0]  stage2_high;
  logic        stage2_table;
  logic        stage2_nan;

  assign curvature_product = stage1_curvature * {stage1_remainder[15:4], 1'b1};
  assign inner = stage1_slope + 21'(curvature_product[22:9]);

  always_ff @(posedge clk_stage2) begin
    stage2_inner <= inner;
    stage2_remainder <= stage1_remainder;
    stage2_index <= stage1_index;
    stage2_high <= stage1_high;
    stage2_table <= stage1_table;
    stage2_nan <= stage1_nan;
  end

  // stage 3: truncated product and offset
  // each row is truncated to 30 fraction bits before the sum, exactly as the model does
  logic [25:0] offset;
  logic [23:0] multiplicand;
  logic [23:0] product;
  logic [29:0] total;
  logic [22:0] fraction;

  lisr_recip_table u_offset_table (
    .index     (stage2_index),
    .offset    (offset),
    .slope     (),
    .curvature ()
  );

  assign multiplicand = {stage2_inner, 3'b000};

  always_comb begin
    product = '0;
    for (int j = 0; j < 16; j++) begin
      product = product + ((multiplicand >> (16 - j)) & {24{stage2_remainder[j]}});
    end
  end

  assign total = {offset, 4'b0000} + {6'b000000, product};

  always_comb begin
    if (stage2_table) begin
      fraction = total[29:7];
    end else begin
      fraction = {stage2_nan, 22'b0};
    end
  end

  always_ff @(posedge clk_stage3) begin
    result <= {stage2_high, fraction};
  end

endmodule
