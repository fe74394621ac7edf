module lisr_w_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [4:0]  write_quad,
  input  logic        write_half,
  input  logic [63:0] write_data,
  input  logic [4:0]  read_quad,
  input  logic        read_half,
  output logic [63:0] read_data
);

  logic [63:0] entries [64];

  // one gated group per quad and half, no reset
  for (genvar i = 0; i < 64; i++) begin : g_group
    logic write_enable;

    assign write_enable = write_valid & ({write_quad, write_half} == 6'(i));

    lisr_gated_register #(.WIDTH(64)) u_group (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .d           (write_data),
      .q           (entries[i])
    );
  end

  assign read_data = entries[{read_quad, read_half}];

endmodule
