module lisr_ring_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  control,
  input  logic [3:0]  parity_error_count,
  input  logic [3:0]  tag_error_count,
  input  logic [2:0]  w_error_count,
  input  logic [2:0]  slot_error_count,
  input  logic        setup_slot_error,
  output logic [63:0] counters
);

  logic        clear;
  logic [3:0]  slot_errors;
  logic [15:0] increment [4];
  logic [15:0] count [4];
  logic [16:0] sum [4];
  logic        change;
  logic        clk_counters;

  assign clear = control[3];
  assign slot_errors = {1'b0, slot_error_count} + {3'b000, setup_slot_error};

  // slot errors have no enable bit in CONTROL and always count
  assign increment[0] = control[0] ? 16'(parity_error_count) : 16'd0;
  assign increment[1] = control[1] ? 16'(tag_error_count) : 16'd0;
  assign increment[2] = control[2] ? 16'(w_error_count) : 16'd0;
  assign increment[3] = 16'(slot_errors);

  assign change = rst || clear || (|increment[0]) || (|increment[1]) || (|increment[2]) || (|increment[3]);

  lisr_clock_gate u_gate (
    .clk         (clk),
    .enable      (change),
    .test_enable (scan_en),
    .gated_clk   (clk_counters)
  );

  // saturating counters
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[k] = {1'b0, count[k]} + {1'b0, increment[k]};
    end
  end

  always_ff @(posedge clk_counters) begin
    for (int k = 0; k < 4; k++) begin
      if (rst || clear) begin
        count[k] <= '0;
      end else if (sum[k][16]) begin
        count[k] <= 16'hffff;
      end else begin
        count[k] <= sum[k][15:0];
      end
    end
  end

  assign counters = {count[3], count[2], count[1], count[0]};

endmodule
