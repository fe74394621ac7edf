module lisr_fp_mul_int (
  input  logic [31:0] a,
  input  logic [5:0]  factor_significand,
  input  logic [2:0]  factor_exponent,
  output logic [31:0] product
);

  logic        a_max;
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic [29:0] exact;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  biased;
  logic        overflow;

  // operand classes
  assign a_max = a[30:23] == 8'hff;
  assign a_zero = a[30:23] == 8'd0;
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign a_nan = a_max & (a[22:0] != 23'd0);

  // the factor arrives normalized (bit 5 set), so the product needs at most one place of shift
  assign exact = {1'b1, a[22:0]} * factor_significand;
  assign mantissa = exact[29] ? exact[29:6] : exact[28:5];
  assign guard = exact[29] ? exact[5] : exact[4];
  assign sticky = exact[29] ? exact[4:0] != 5'd0 : exact[3:0] != 4'd0;

  // round to nearest even
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};

  // exponent and range
  assign biased = {2'b00, a[30:23]} + {7'd0, factor_exponent} + {9'd0, exact[29]} + {9'd0, rounded[24]};
  assign overflow = biased >= 10'd255;

  always_comb begin
    if (a_nan) begin
      product = 32'h7fc00000;
    end else if (a_zero) begin
      product = {a[31], 31'd0};
    end else if (a_inf | overflow) begin
      product = {a[31], 8'hff, 23'd0};
    end else begin
      product = {a[31], biased[7:0], rounded[22:0]};
    end
  end

endmodule
