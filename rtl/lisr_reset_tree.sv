module lisr_reset_tree #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 rst_core,
  output logic [NUM_BANKS-1:0] rst_bank
);

  logic rst_n_sync;
  logic rst_centre;

  // both edges of rst_n are synchronized, nothing here has an asynchronous reset
  lisr_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_centre <= !rst_n_sync;
  end

  // one register per bank, placed at the bank, and one for the core units
  // each copy is its own kept instance so that synthesis does not merge them
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    lisr_reset_stage u_stage (
      .clk (clk),
      .d   (rst_centre),
      .q   (rst_bank[b])
    );
  end

  lisr_reset_stage u_core_stage (
    .clk (clk),
    .d   (rst_centre),
    .q   (rst_core)
  );

endmodule
