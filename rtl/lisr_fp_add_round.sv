module lisr_fp_add_round (
  input  logic [27:0] sum,
  input  logic [7:0]  exponent,
  input  logic        sign,
  input  logic        zero_sign,
  input  logic        nan,
  input  logic        inf,
  output logic [31:0] result
);

  logic [27:0] step16;
  logic [27:0] step8;
  logic [27:0] step4;
  logic [27:0] step2;
  logic [27:0] normalized;
  logic [4:0]  leading_zeros;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  biased;
  logic        zero;
  logic        underflow;
  logic        overflow;

  // normalize
  assign leading_zeros[4] = sum[27:12] == 16'd0;
  assign step16 = leading_zeros[4] ? {sum[11:0], 16'd0} : sum;
  assign leading_zeros[3] = step16[27:20] == 8'd0;
  assign step8 = leading_zeros[3] ? {step16[19:0], 8'd0} : step16;
  assign leading_zeros[2] = step8[27:24] == 4'd0;
  assign step4 = leading_zeros[2] ? {step8[23:0], 4'd0} : step8;
  assign leading_zeros[1] = step4[27:26] == 2'd0;
  assign step2 = leading_zeros[1] ? {step4[25:0], 2'd0} : step4;
  assign leading_zeros[0] = ~step2[27];
  assign normalized = leading_zeros[0] ? {step2[26:0], 1'b0} : step2;

  // round to nearest even
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard & (sticky | normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};

  // exponent and range
  assign biased = {2'b00, exponent} + 10'd1 - {5'd0, leading_zeros} + {9'd0, rounded[24]};
  assign zero = sum == 28'd0;
  assign underflow = biased[9] | (biased == 10'd0);
  assign overflow = ~biased[9] & (biased[8:0] >= 9'd255);

  always_comb begin
    if (nan) begin
      result = 32'h7fc00000;
    end else if (inf | overflow) begin
      result = {sign, 8'hff, 23'd0};
    end else if (zero) begin
      result = {zero_sign, 31'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, biased[7:0], rounded[22:0]};
    end
  end

endmodule
