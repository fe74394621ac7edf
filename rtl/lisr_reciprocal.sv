module lisr_reciprocal (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        lane0_valid,
  input  logic [4*85-1:0]   lane0_data,
  input  logic [3:0]        lane1_valid,
  input  logic [4*85-1:0]   lane1_data,
  output logic              w_valid,
  output logic [4:0]        w_quad,
  output logic              w_half,
  output logic [63:0]       w_data
);

  import lisr_pkg::*;

  // position half select
  // at most one position half is on the lanes in a cycle, so an and-or select is enough
  logic [7:0]          lane_valid;
  logic [8*BRES_W-1:0] lane_data;
  logic [7:0]          hit;
  logic [BRES_W-1:0]   selected;
  logic                any_hit;

  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_data = {lane1_data, lane0_data};

  always_comb begin
    selected = '0;
    for (int k = 0; k < 8; k++) begin
      hit[k] = lane_valid[k] && lane_data[k*BRES_W+BRES_KIND +: 2] == KIND_POSITION;
      selected = selected | (lane_data[k*BRES_W +: BRES_W] & {BRES_W{hit[k]}});
    end
  end

  assign any_hit = |hit;

  // stage valids
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      stage1_valid <= any_hit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      w_valid <= stage3_valid;
    end
  end

  // stage clocks
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_broadcast;

  lisr_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (any_hit),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  lisr_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  lisr_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  lisr_clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_broadcast)
  );

  // quad and half alongside the datapath
  logic [4:0]  stage1_quad;
  logic        stage1_half;
  logic [4:0]  stage2_quad;
  logic        stage2_half;
  logic [4:0]  stage3_quad;
  logic        stage3_half;

  always_ff @(posedge clk_stage1) begin
    stage1_quad <= selected[BRES_QUAD +: 5];
    stage1_half <= selected[BRES_HALF];
  end

  always_ff @(posedge clk_stage2) begin
    stage2_quad <= stage1_quad;
    stage2_half <= stage1_half;
  end

  always_ff @(posedge clk_stage3) begin
    stage3_quad <= stage2_quad;
    stage3_half <= stage2_half;
  end

  // two pixels per cycle
  logic [31:0] lower_result;
  logic [31:0] upper_result;

  lisr_recip_pixel u_lower (
    .clk_stage1 (clk_stage1),
    .clk_stage2 (clk_stage2),
    .clk_stage3 (clk_stage3),
    .operand    (selected[BRES_VALUE +: 32]),
    .result     (lower_result)
  );

  lisr_recip_pixel u_upper (
    .clk_stage1 (clk_stage1),
    .clk_stage2 (clk_stage2),
    .clk_stage3 (clk_stage3),
    .operand    (selected[BRES_VALUE+32 +: 32]),
    .result     (upper_result)
  );

  // broadcast register, drives every bank's w port
  always_ff @(posedge clk_broadcast) begin
    w_quad <= stage3_quad;
    w_half <= stage3_half;
    w_data <= {upper_result, lower_result};
  end

endmodule
