module lisr_odd_factor (
  input  logic [5:0] factor,
  output logic [5:0] significand,
  output logic [2:0] exponent
);

  // normalize an odd integer so that bit 5 is set
  always_comb begin
    if (factor[5]) begin
      significand = factor;
      exponent = 3'd5;
    end else if (factor[4]) begin
      significand = {factor[4:0], 1'b0};
      exponent = 3'd4;
    end else if (factor[3]) begin
      significand = {factor[3:0], 2'b0};
      exponent = 3'd3;
    end else if (factor[2]) begin
      significand = {factor[2:0], 3'b0};
      exponent = 3'd2;
    end else if (factor[1]) begin
      significand = {factor[1:0], 4'b0};
      exponent = 3'd1;
    end else begin
      significand = {factor[0], 5'b0};
      exponent = 3'd0;
    end
  end

endmodule
