module lisr_parity_check (
  input  logic [127:0] entry,
  input  logic [15:0]  tag,
  output logic         parity_error,
  output logic         tag_error
);

  logic [15:0] group_odd;

  // group k covers bits k, k+16, ... k+96 and parity bit 112+k
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      group_odd[k] = ^{entry[112 + k], entry[96 + k], entry[80 + k], entry[64 + k], entry[48 + k], entry[32 + k], entry[16 + k], entry[k]};
    end
  end

  assign parity_error = group_odd != 16'd0;
  assign tag_error = entry[111:96] != tag;

endmodule
