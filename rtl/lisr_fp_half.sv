module lisr_fp_half (
  input  logic [31:0] a,
  output logic [31:0] half
);

  // an exponent of one halves below 2^-126 and flushes to zero
  always_comb begin
    if (a[30:23] == 8'hff) begin
      half = a[22:0] != 23'd0 ? 32'h7fc00000 : a;
    end else if (a[30:23] <= 8'd1) begin
      half = {a[31], 31'd0};
    end else begin
      half = {a[31], a[30:23] - 8'd1, a[22:0]};
    end
  end

endmodule
