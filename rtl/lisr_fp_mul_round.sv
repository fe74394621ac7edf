module lisr_fp_mul_round (
  input  logic [35:0] product_high,
  input  logic [35:0] product_low,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        nan,
  input  logic        inf,
  input  logic        zero,
  output logic [31:0] result
);

  logic [47:0] product;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  biased;
  logic        underflow;
  logic        overflow;

  // sum of the partial products
  assign product = {product_high, 12'd0} + {12'd0, product_low};

  // normalize by at most one place
  assign mantissa = product[47] ? product[47:24] : product[46:23];
  assign guard = product[47] ? product[23] : product[22];
  assign sticky = product[47] ? product[22:0] != 23'd0 : product[21:0] != 22'd0;

  // round to nearest even
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};

  // exponent and range
  assign biased = exponent + {9'd0, product[47]} + {9'd0, rounded[24]};
  assign underflow = biased[9] | (biased == 10'd0);
  assign overflow = ~biased[9] & (biased[8:0] >= 9'd255);

  always_comb begin
    if (nan) begin
      result = 32'h7fc00000;
    end else if (inf) begin
      result = {sign, 8'hff, 23'd0};
    end else if (zero | underflow) begin
      result = {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hff, 23'd0};
    end else begin
      result = {sign, biased[7:0], rounded[22:0]};
    end
  end

endmodule
