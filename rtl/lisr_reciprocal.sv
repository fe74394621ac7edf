module lisr_reciprocal (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [7:0]        res_valid,
  input  logic [8*85-1:0]   res_data,
  output logic              w_valid,
  output logic [4:0]        w_quad,
  output logic              w_half,
  output logic [63:0]       w_data
);

  import lisr_pkg::*;

  // operand register
  // a position half is taken straight from the banks' result ports, in the cycle in which the return crossbar
  // loads it into its lane, so that the first compute stage starts from a register and not from the lanes'
  // select; each valid result goes to exactly one lane and no lane has two sources (the return crossbar asserts
  // it), so the banks that carry a position are the lanes that would carry one, and at most one position half
  // is on the banks in a cycle, so an and-or select is enough
  logic [7:0]          hit;
  logic [BRES_W-1:0]   selected;
  logic                any_hit;

  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      hit[b] = res_valid[b] && res_data[b*BRES_W+BRES_KIND +: 2] == KIND_POSITION;
      selected = selected | (res_data[b*BRES_W +: BRES_W] & {BRES_W{hit[b]}});
    end
  end

  assign any_hit = |hit;

  logic       operand_valid;
  logic       clk_operand;
  logic [4:0] operand_quad;
  logic       operand_half;
  logic [63:0] operand_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= any_hit;
    end
  end

  lisr_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (any_hit),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_quad <= selected[BRES_QUAD +: 5];
    operand_half <= selected[BRES_HALF];
    operand_value <= selected[BRES_VALUE +: 64];
  end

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
      stage1_valid <= operand_valid;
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
    .enable      (operand_valid),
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
    stage1_quad <= operand_quad;
    stage1_half <= operand_half;
  end

  always_ff @(posedge clk_stage2) begin
    stage2_quad <= stage1_quad;
    stage2_half <= stage1_half;
  end

  always_ff @(posedge clk_stage3) begin
    stage3_quad <= stage2_quad;
    stage3_half <= stage2_half;
  end

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // the and-or select above needs at most one position half on the banks in a cycle
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert ($countones(hit) <= 1)
        else $error("reciprocal: %0d position halves on the banks in one cycle", $countones(hit));
    end
  end

  // two pixels per cycle
  logic [31:0] lower_result;
  logic [31:0] upper_result;

  lisr_recip_pixel u_lower (
    .clk_stage1 (clk_stage1),
    .clk_stage2 (clk_stage2),
    .clk_stage3 (clk_stage3),
    .operand    (operand_value[31:0]),
    .result     (lower_result)
  );

  lisr_recip_pixel u_upper (
    .clk_stage1 (clk_stage1),
    .clk_stage2 (clk_stage2),
    .clk_stage3 (clk_stage3),
    .operand    (operand_value[63:32]),
    .result     (upper_result)
  );

  // broadcast register, drives every bank's w port
  always_ff @(posedge clk_broadcast) begin
    w_quad <= stage3_quad;
    w_half <= stage3_half;
    w_data <= {upper_result, lower_result};
  end

endmodule
