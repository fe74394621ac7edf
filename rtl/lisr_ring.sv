module lisr_ring #(
  parameter int NUM_BANKS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  parity_error_count,
  input  logic [3:0]  tag_error_count,
  input  logic [2:0]  w_error_count,
  input  logic [2:0]  slot_error_count,
  input  logic        setup_slot_error
);

  logic [3:0]  ring_control;
  logic [3:0]  core_control;
  logic [63:0] core_counters;
  logic [63:0] ring_counters;

  lisr_ring_node #(
    .NUM_BANKS (NUM_BANKS)
  ) u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .control        (ring_control),
    .counters       (ring_counters)
  );

  // CONTROL to the core, default until the first transfer after a core reset
  lisr_ring_crossing #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0111)
  ) u_control_crossing (
    .source_clk  (ring_clk),
    .source_rst  (!ring_rst_n),
    .source_data (ring_control),
    .target_clk  (clk),
    .target_rst  (rst),
    .target_data (core_control)
  );

  lisr_ring_counters u_counters (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .control            (core_control),
    .parity_error_count (parity_error_count),
    .tag_error_count    (tag_error_count),
    .w_error_count      (w_error_count),
    .slot_error_count   (slot_error_count),
    .setup_slot_error   (setup_slot_error),
    .counters           (core_counters)
  );

  // counters to the ring side
  // the ring copy ignores ring_rst_n, so a read right after a ring reset still sees recent values
  lisr_ring_crossing #(
    .WIDTH (64)
  ) u_counter_crossing (
    .source_clk  (clk),
    .source_rst  (rst),
    .source_data (core_counters),
    .target_clk  (ring_clk),
    .target_rst  (1'b0),
    .target_data (ring_counters)
  );

endmodule
