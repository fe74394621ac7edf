module lisr_fp16_convert (
  input  logic [31:0] value,
  output logic [15:0] half
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        round_up;
  logic [10:0] rounded;
  logic [8:0]  biased;
  logic [8:0]  half_exponent;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // round to 11 significant bits, nearest even
  assign round_up = fraction[12] && (fraction[13] || |fraction[11:0]);
  assign rounded = {1'b0, fraction[22:13]} + 11'(round_up);
  assign biased = {1'b0, exponent} + 9'(rounded[10]);
  assign half_exponent = biased - 9'd112;

  // specials and range
  always_comb begin
    if (exponent == 8'hff && fraction != '0) begin
      half = 16'h7e00;
    end else if (exponent == 8'hff || biased > 9'd142) begin
      half = {sign, 15'h7c00};
    end else if (biased < 9'd113) begin
      half = {sign, 15'h0000};
    end else begin
      half = {sign, half_exponent[4:0], rounded[9:0]};
    end
  end

endmodule
