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

  logic        stage2_valid;
  logic [63:0] stage2_s01;
  logic [63:0] stage2_s23;
  logic [63:0] stage2_t01;
  logic [31:0] stage2_ds_dx;
  logic [31:0] stage2_ds_dy;
  logic [17:0] stage2_tag;
  logic [6:0]  stage2_texture;

  logic        stage3_valid;
  logic [63:0] stage3_s01;
  logic [63:0] stage3_s23;
  logic [63:0] stage3_t01;
  logic [63:0] stage3_t23;
  logic [15:0] stage3_ds_dx;
  logic [15:0] stage3_ds_dy;
  logic [31:0] stage3_dt_dx;
  logic [31:0] stage3_dt_dy;
  logic [17:0] stage3_tag;
  logic [6:0]  stage3_texture;

  logic [31:0] ds_dx;
  logic [31:0] ds_dy;
  logic [31:0] dt_dx;
  logic [31:0] dt_dy;
  logic [15:0] ds_dx_half;
  logic [15:0] ds_dy_half;
  logic [15:0] dt_dx_half;
  logic [15:0] dt_dy_half;
  logic [4:0]  ticket;
  logic [1:0]  ticket_core;
  logic [6:0]  ticket_dest;
  logic [4:0]  ticket_quad;
  logic [3:0]  ticket_mask;

  // lane selection by kind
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
      t_first = t_first | (lane0_data[core*BRES_W +: BRES_W] & {BRES_W{t_first_hit[core]}});
      s_second = s_second | (lane1_data[core*BRES_W +: BRES_W] & {BRES_W{s_second_hit[core]}});
      t_second = t_second | (lane1_data[core*BRES_W +: BRES_W] & {BRES_W{t_second_hit[core]}});
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      texreq_valid <= 1'b0;
    end else begin
      stage1_valid <= |s_first_hit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      texreq_valid <= stage3_valid;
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
  end

  // s differences
  lisr_fp_add u_ds_dx (
    .a   (stage1_s01[63:32]),
    .b   ({~stage1_s01[31], stage1_s01[30:0]}),
    .sum (ds_dx)
  );

  lisr_fp_add u_ds_dy (
    .a   (s_second[BRES_VALUE +: 32]),
    .b   ({~stage1_s01[31], stage1_s01[30:0]}),
    .sum (ds_dy)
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
    stage2_ds_dx <= ds_dx;
    stage2_ds_dy <= ds_dy;
    stage2_tag <= stage1_tag;
    stage2_texture <= t_first[BRES_DEST +: 7];
  end

  // t differences, s conversion
  lisr_fp_add u_dt_dx (
    .a   (stage2_t01[63:32]),
    .b   ({~stage2_t01[31], stage2_t01[30:0]}),
    .sum (dt_dx)
  );

  lisr_fp_add u_dt_dy (
    .a   (t_second[BRES_VALUE +: 32]),
    .b   ({~stage2_t01[31], stage2_t01[30:0]}),
    .sum (dt_dy)
  );

  lisr_fp16_convert u_ds_dx_half (
    .value (stage2_ds_dx),
    .half  (ds_dx_half)
  );

  lisr_fp16_convert u_ds_dy_half (
    .value (stage2_ds_dy),
    .half  (ds_dy_half)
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
    stage3_ds_dx <= ds_dx_half;
    stage3_ds_dy <= ds_dy_half;
    stage3_dt_dx <= dt_dx;
    stage3_dt_dy <= dt_dy;
    stage3_tag <= stage2_tag;
    stage3_texture <= stage2_texture;
  end

  // t conversion
  lisr_fp16_convert u_dt_dx_half (
    .value (stage3_dt_dx),
    .half  (dt_dx_half)
  );

  lisr_fp16_convert u_dt_dy_half (
    .value (stage3_dt_dy),
    .half  (dt_dy_half)
  );

  // ticket allocation
  assign {ticket_core, ticket_dest, ticket_quad, ticket_mask} = stage3_tag;

  lisr_ticket_table u_tickets (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .free_ticket    (ticket),
    .allocate       (stage3_valid),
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
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (texreq_clk)
  );

  always_ff @(posedge texreq_clk) begin
    texreq_data <= {
      ticket_mask,
      stage3_texture,
      ticket,
      dt_dy_half,
      stage3_ds_dy,
      dt_dx_half,
      stage3_ds_dx,
      stage3_t23[63:32],
      stage3_s23[63:32],
      stage3_t23[31:0],
      stage3_s23[31:0],
      stage3_t01[63:32],
      stage3_s01[63:32],
      stage3_t01[31:0],
      stage3_s01[31:0]
    };
  end

  // s and t of one sample arrive on one sub-core in consecutive cycles, and samples start at most once a cycle
  always @(posedge clk) begin
    if (!rst) begin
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
      end
    end
  end

endmodule
