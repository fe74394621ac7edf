module lisr_sample_builder (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       lane0_valid,
  input  logic [4*85-1:0]  lane0_data,
  input  logic [3:0]       lane1_valid,
  input  logic [4*85-1:0]  lane1_data,
  output logic             texreq_valid,
  output logic [335:0]     texreq_data,
  input  logic [4:0]       lookup_ticket,
  output logic [1:0]       lookup_core,
  output logic [6:0]       lookup_dest,
  output logic [3:0]       lookup_mask,
  output logic [4:0]       lookup_quad,
  input  logic             release_valid,
  input  logic [4:0]       release_ticket
);

  import lisr_pkg::*;

  // aligned sum, exponent, sign, zero sign, nan and inf between the adder halves
  localparam int ALIGNED_W = 40;

  logic [3:0]        s_first_hit;
  logic [3:0]        s_second_hit;
  logic [3:0]        t_first_hit;
  logic [3:0]        t_second_hit;
  logic [BRES_W-1:0] s_first;
  logic [BRES_W-1:0] s_second;
  logic [BRES_W-1:0] t_first;
  logic [BRES_W-1:0] t_second;

  logic        stage1_valid;
  logic [63:0] stage1_s01;
  logic [17:0] stage1_tag;
  logic [3:0]  stage1_core_select;

  logic                 stage2_valid;
  logic [63:0]          stage2_s01;
  logic [63:0]          stage2_s23;
  logic [63:0]          stage2_t01;
  logic [ALIGNED_W-1:0] stage2_ds_dx;
  logic [ALIGNED_W-1:0] stage2_ds_dy;
  logic [17:0]          stage2_tag;
  logic [3:0]           stage2_core_select;
  logic [6:0]           stage2_texture;

  logic                 stage3_valid;
  logic [63:0]          stage3_s01;
  logic [63:0]          stage3_s23;
  logic [63:0]          stage3_t01;
  logic [63:0]          stage3_t23;
  logic [31:0]          stage3_ds_dx;
  logic [31:0]          stage3_ds_dy;
  logic [ALIGNED_W-1:0] stage3_dt_dx;
  logic [ALIGNED_W-1:0] stage3_dt_dy;
  logic [17:0]          stage3_tag;
  logic [6:0]           stage3_texture;

  logic        stage4_valid;
  logic [63:0] stage4_s01;
  logic [63:0] stage4_s23;
  logic [63:0] stage4_t01;
  logic [63:0] stage4_t23;
  logic [15:0] stage4_ds_dx;
  logic [15:0] stage4_ds_dy;
  logic [31:0] stage4_dt_dx;
  logic [31:0] stage4_dt_dy;
  logic [17:0] stage4_tag;
  logic [6:0]  stage4_texture;

  logic [ALIGNED_W-1:0] ds_dx_aligned;
  logic [ALIGNED_W-1:0] ds_dy_aligned;
  logic [ALIGNED_W-1:0] dt_dx_aligned;
  logic [ALIGNED_W-1:0] dt_dy_aligned;
  logic [31:0]          ds_dx;
  logic [31:0]          ds_dy;
  logic [31:0]          dt_dx;
  logic [31:0]          dt_dy;
  logic [15:0]          ds_dx_half;
  logic [15:0]          ds_dy_half;
  logic [15:0]          dt_dx_half;
  logic [15:0]          dt_dy_half;
  logic [4:0]           ticket;
  logic [1:0]           ticket_core;
  logic [6:0]           ticket_dest;
  logic [4:0]           ticket_quad;
  logic [3:0]           ticket_mask;

  // lane selection
  // only s first is found by kind. the later halves are taken from the lanes of its sub-core, held one-hot in
  // stages 1 and 2, which keeps the lane valids and kinds off the paths into the stage 2 and 3 differences.
  // the other kind decodes serve the checks only
  always_comb begin
    s_first = '0;
    s_second = '0;
    t_first = '0;
    t_second = '0;
    for (int core = 0; core < 4; core++) begin
      s_first_hit[core] = lane0_valid[core] && lane0_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_S;
      t_first_hit[core] = lane0_valid[core] && lane0_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_T;
      s_second_hit[core] = lane1_valid[core] && lane1_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_S;
      t_second_hit[core] = lane1_valid[core] && lane1_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_T;
      s_first = s_first | (lane0_data[core*BRES_W +: BRES_W] & {BRES_W{s_first_hit[core]}});
      t_first = t_first | (lane0_data[core*BRES_W +: BRES_W] & {BRES_W{stage1_core_select[core]}});
      s_second = s_second | (lane1_data[core*BRES_W +: BRES_W] & {BRES_W{stage1_core_select[core]}});
      t_second = t_second | (lane1_data[core*BRES_W +: BRES_W] & {BRES_W{stage2_core_select[core]}});
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      texreq_valid <= 1'b0;
    end else begin
      stage1_valid <= |s_first_hit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      texreq_valid <= stage4_valid;
    end
  end

  // s first half
  logic stage1_clk;

  lisr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (|s_first_hit),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_s01 <= s_first[BRES_VALUE +: 64];
    stage1_tag <= {s_first[BRES_CORE +: 2], s_first[BRES_DEST +: 7], s_first[BRES_QUAD +: 5], s_first[BRES_MASK +: 4]};
    stage1_core_select <= s_first_hit;
  end

  // s differences, alignment
  lisr_fp_add_align u_ds_dx_align (
    .a         (stage1_s01[63:32]),
    .b         ({~stage1_s01[31], stage1_s01[30:0]}),
    .sum       (ds_dx_aligned[27:0]),
    .exponent  (ds_dx_aligned[35:28]),
    .sign      (ds_dx_aligned[36]),
    .zero_sign (ds_dx_aligned[37]),
    .nan       (ds_dx_aligned[38]),
    .inf       (ds_dx_aligned[39])
  );

  lisr_fp_add_align u_ds_dy_align (
    .a         (s_second[BRES_VALUE +: 32]),
    .b         ({~stage1_s01[31], stage1_s01[30:0]}),
    .sum       (ds_dy_aligned[27:0]),
    .exponent  (ds_dy_aligned[35:28]),
    .sign      (ds_dy_aligned[36]),
    .zero_sign (ds_dy_aligned[37]),
    .nan       (ds_dy_aligned[38]),
    .inf       (ds_dy_aligned[39])
  );

  logic stage2_clk;

  lisr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_s01 <= stage1_s01;
    stage2_s23 <= s_second[BRES_VALUE +: 64];
    stage2_t01 <= t_first[BRES_VALUE +: 64];
    stage2_ds_dx <= ds_dx_aligned;
    stage2_ds_dy <= ds_dy_aligned;
    stage2_tag <= stage1_tag;
    stage2_core_select <= stage1_core_select;
    stage2_texture <= t_first[BRES_DEST +: 7];
  end

  // s differences, rounding
  lisr_fp_add_round u_ds_dx_round (
    .sum       (stage2_ds_dx[27:0]),
    .exponent  (stage2_ds_dx[35:28]),
    .sign      (stage2_ds_dx[36]),
    .zero_sign (stage2_ds_dx[37]),
    .nan       (stage2_ds_dx[38]),
    .inf       (stage2_ds_dx[39]),
    .result    (ds_dx)
  );

  lisr_fp_add_round u_ds_dy_round (
    .sum       (stage2_ds_dy[27:0]),
    .exponent  (stage2_ds_dy[35:28]),
    .sign      (stage2_ds_dy[36]),
    .zero_sign (stage2_ds_dy[37]),
    .nan       (stage2_ds_dy[38]),
    .inf       (stage2_ds_dy[39]),
    .result    (ds_dy)
  );

  // t differences, alignment
  lisr_fp_add_align u_dt_dx_align (
    .a         (stage2_t01[63:32]),
    .b         ({~stage2_t01[31], stage2_t01[30:0]}),
    .sum       (dt_dx_aligned[27:0]),
    .exponent  (dt_dx_aligned[35:28]),
    .sign      (dt_dx_aligned[36]),
    .zero_sign (dt_dx_aligned[37]),
    .nan       (dt_dx_aligned[38]),
    .inf       (dt_dx_aligned[39])
  );

  lisr_fp_add_align u_dt_dy_align (
    .a         (t_second[BRES_VALUE +: 32]),
    .b         ({~stage2_t01[31], stage2_t01[30:0]}),
    .sum       (dt_dy_aligned[27:0]),
    .exponent  (dt_dy_aligned[35:28]),
    .sign      (dt_dy_aligned[36]),
    .zero_sign (dt_dy_aligned[37]),
    .nan       (dt_dy_aligned[38]),
    .inf       (dt_dy_aligned[39])
  );

  logic stage3_clk;

  lisr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_s01 <= stage2_s01;
    stage3_s23 <= stage2_s23;
    stage3_t01 <= stage2_t01;
    stage3_t23 <= t_second[BRES_VALUE +: 64];
    stage3_ds_dx <= ds_dx;
    stage3_ds_dy <= ds_dy;
    stage3_dt_dx <= dt_dx_aligned;
    stage3_dt_dy <= dt_dy_aligned;
    stage3_tag <= stage2_tag;
    stage3_texture <= stage2_texture;
  end

  // s conversion
  lisr_fp16_convert u_ds_dx_half (
    .value (stage3_ds_dx),
    .half  (ds_dx_half)
  );

  lisr_fp16_convert u_ds_dy_half (
    .value (stage3_ds_dy),
    .half  (ds_dy_half)
  );

  // t differences, rounding
  lisr_fp_add_round u_dt_dx_round (
    .sum       (stage3_dt_dx[27:0]),
    .exponent  (stage3_dt_dx[35:28]),
    .sign      (stage3_dt_dx[36]),
    .zero_sign (stage3_dt_dx[37]),
    .nan       (stage3_dt_dx[38]),
    .inf       (stage3_dt_dx[39]),
    .result    (dt_dx)
  );

  lisr_fp_add_round u_dt_dy_round (
    .sum       (stage3_dt_dy[27:0]),
    .exponent  (stage3_dt_dy[35:28]),
    .sign      (stage3_dt_dy[36]),
    .zero_sign (stage3_dt_dy[37]),
    .nan       (stage3_dt_dy[38]),
    .inf       (stage3_dt_dy[39]),
    .result    (dt_dy)
  );

  logic stage4_clk;

  lisr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_s01 <= stage3_s01;
    stage4_s23 <= stage3_s23;
    stage4_t01 <= stage3_t01;
    stage4_t23 <= stage3_t23;
    stage4_ds_dx <= ds_dx_half;
    stage4_ds_dy <= ds_dy_half;
    stage4_dt_dx <= dt_dx;
    stage4_dt_dy <= dt_dy;
    stage4_tag <= stage3_tag;
    stage4_texture <= stage3_texture;
  end

  // t conversion
  lisr_fp16_convert u_dt_dx_half (
    .value (stage4_dt_dx),
    .half  (dt_dx_half)
  );

  lisr_fp16_convert u_dt_dy_half (
    .value (stage4_dt_dy),
    .half  (dt_dy_half)
  );

  // ticket allocation
  assign {ticket_core, ticket_dest, ticket_quad, ticket_mask} = stage4_tag;

  lisr_ticket_table u_tickets (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .free_ticket    (ticket),
    .allocate       (stage4_valid),
    .allocate_core  (ticket_core),
    .allocate_dest  (ticket_dest),
    .allocate_mask  (ticket_mask),
    .allocate_quad  (ticket_quad),
    .lookup_ticket  (lookup_ticket),
    .lookup_core    (lookup_core),
    .lookup_dest    (lookup_dest),
    .lookup_mask    (lookup_mask),
    .lookup_quad    (lookup_quad),
    .release_valid  (release_valid),
    .release_ticket (release_ticket)
  );

  // texture request register
  logic texreq_clk;

  lisr_clock_gate u_texreq_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (texreq_clk)
  );

  always_ff @(posedge texreq_clk) begin
    texreq_data <= {
      ticket_mask,
      stage4_texture,
      ticket,
      dt_dy_half,
      stage4_ds_dy,
      dt_dx_half,
      stage4_ds_dx,
      stage4_t23[63:32],
      stage4_s23[63:32],
      stage4_t23[31:0],
      stage4_s23[31:0],
      stage4_t01[63:32],
      stage4_s01[63:32],
      stage4_t01[31:0],
      stage4_s01[31:0]
    };
  end

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // s and t of one sample arrive on one sub-core in consecutive cycles, and samples start at most once a cycle
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert ($countones(s_first_hit) <= 1)
        else $error("two sample s components in one cycle");
      assert ((|s_second_hit) == stage1_valid && $countones(s_second_hit) <= 1)
        else $error("sample s second half out of step");
      assert ((|t_first_hit) == stage1_valid && $countones(t_first_hit) <= 1)
        else $error("sample t first half out of step");
      assert ((|t_second_hit) == stage2_valid && $countones(t_second_hit) <= 1)
        else $error("sample t second half out of step");
      if (stage1_valid) begin
        assert (s_second[BRES_CORE +: 2] == stage1_tag[17:16] && t_first[BRES_CORE +: 2] == stage1_tag[17:16])
          else $error("sample halves from different sub-cores");
        assert (s_second_hit == stage1_core_select && t_first_hit == stage1_core_select)
          else $error("sample s second half or t first half not on the lanes of its s first half");
      end
      if (stage2_valid) begin
        assert (t_second_hit == stage2_core_select)
          else $error("sample t second half not on the lane of its s first half");
      end
    end
  end

endmodule
