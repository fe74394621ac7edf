// the sample builder of a given commit (gold_sample_builder) against the working tree's, on the same inputs
// the protocol of the sample builder's own checks is assumed on the lanes alone, outside reset as the checks are,
// so that a wrong select register in either copy cannot bend it
module sample_builder_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   lane0_valid,
  input  logic [339:0] lane0_data,
  input  logic [3:0]   lane1_valid,
  input  logic [339:0] lane1_data,
  input  logic [4:0]   lookup_ticket,
  input  logic         release_valid,
  input  logic [4:0]   release_ticket
);
  import lisr_pkg::*;

  logic         gold_texreq_valid;
  logic [335:0] gold_texreq_data;
  logic [1:0]   gold_lookup_core;
  logic [6:0]   gold_lookup_dest;
  logic [3:0]   gold_lookup_mask;
  logic [4:0]   gold_lookup_quad;
  logic         gate_texreq_valid;
  logic [335:0] gate_texreq_data;
  logic [1:0]   gate_lookup_core;
  logic [6:0]   gate_lookup_dest;
  logic [3:0]   gate_lookup_mask;
  logic [4:0]   gate_lookup_quad;

  gold_sample_builder u_gold (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane0_valid    (lane0_valid),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_data     (lane1_data),
    .texreq_valid   (gold_texreq_valid),
    .texreq_data    (gold_texreq_data),
    .lookup_ticket  (lookup_ticket),
    .lookup_core    (gold_lookup_core),
    .lookup_dest    (gold_lookup_dest),
    .lookup_mask    (gold_lookup_mask),
    .lookup_quad    (gold_lookup_quad),
    .release_valid  (release_valid),
    .release_ticket (release_ticket)
  );

  lisr_sample_builder u_gate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane0_valid    (lane0_valid),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_data     (lane1_data),
    .texreq_valid   (gate_texreq_valid),
    .texreq_data    (gate_texreq_data),
    .lookup_ticket  (lookup_ticket),
    .lookup_core    (gate_lookup_core),
    .lookup_dest    (gate_lookup_dest),
    .lookup_mask    (gate_lookup_mask),
    .lookup_quad    (gate_lookup_quad),
    .release_valid  (release_valid),
    .release_ticket (release_ticket)
  );

  // kinds on the lanes
  logic [3:0] s_first_hit;
  logic [3:0] t_first_hit;
  logic [3:0] s_second_hit;
  logic [3:0] t_second_hit;

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      s_first_hit[core] = lane0_valid[core] && lane0_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_S;
      t_first_hit[core] = lane0_valid[core] && lane0_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_T;
      s_second_hit[core] = lane1_valid[core] && lane1_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_S;
      t_second_hit[core] = lane1_valid[core] && lane1_data[core*BRES_W+BRES_KIND +: 2] == KIND_SAMPLE_T;
    end
  end

  // s first halves of the last two cycles, cleared by reset as the stage valids are
  logic       first_cycle;
  logic [3:0] started_one_ago;
  logic [3:0] started_two_ago;

  initial first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    started_one_ago <= rst ? 4'b0 : s_first_hit;
    started_two_ago <= rst ? 4'b0 : started_one_ago;
  end

  // protocol
  // scan_en is held low, since in shift mode the stage registers load in every cycle and hold scan data
  always_comb begin
    assume (!first_cycle || rst);
    assume (!scan_en);
    if (!rst) begin
      // at most one s first half, on lane0, in a cycle
      assume ($countones(s_first_hit) <= 1);

      // in the next cycle its s second half on lane1 and its t first half on lane0 of its sub-core, and no other
      assume (s_second_hit == started_one_ago);
      assume (t_first_hit == started_one_ago);

      // two cycles after it its t second half on lane1 of its sub-core, and no other
      assume (t_second_hit == started_two_ago);
    end
  end

  // invariant groups
  // a stage's registers match while the stage holds a sample, and the gate's sub-core selects match the lanes of
  // its s first half. a stage without a sample can hold different values, since its registers load without the
  // protocol in a cycle of reset
  localparam int CONTROL = 0;
  localparam int STAGE2 = 1;
  localparam int STAGE2_DS_DY = 2;
  localparam int STAGE3 = 3;
  localparam int STAGE3_DT_DX = 4;
  localparam int STAGE3_DT_DY = 5;
  localparam int STAGE4 = 6;
  localparam int TICKETS = 7;
  localparam int OUTPUTS = 8;
  localparam int GROUPS = 9;

  logic [GROUPS-1:0] holds;
  logic [31:0]       ticket_match;

  for (genvar ticket = 0; ticket < 32; ticket++) begin : g_ticket
    assign ticket_match[ticket] = u_gold.u_tickets.g_entry[ticket].fields == u_gate.u_tickets.g_entry[ticket].fields;
  end

  always_comb begin
    holds[CONTROL] = u_gold.stage1_valid == u_gate.stage1_valid
                  && u_gold.stage2_valid == u_gate.stage2_valid
                  && u_gold.stage3_valid == u_gate.stage3_valid
                  && u_gold.stage4_valid == u_gate.stage4_valid
                  && (|started_one_ago) == u_gate.stage1_valid
                  && (|started_two_ago) == u_gate.stage2_valid
                  && (!u_gate.stage1_valid || u_gate.stage1_core_select == started_one_ago)
                  && (!u_gate.stage2_valid || u_gate.stage2_core_select == started_two_ago)
                  && u_gold.stage1_s01 == u_gate.stage1_s01
                  && u_gold.stage1_tag == u_gate.stage1_tag;

    holds[STAGE2] = !u_gate.stage2_valid
                 || (u_gold.stage2_s01 == u_gate.stage2_s01
                  && u_gold.stage2_s23 == u_gate.stage2_s23
                  && u_gold.stage2_t01 == u_gate.stage2_t01
                  && u_gold.stage2_ds_dx == u_gate.stage2_ds_dx
                  && u_gold.stage2_tag == u_gate.stage2_tag
                  && u_gold.stage2_texture == u_gate.stage2_texture);

    holds[STAGE2_DS_DY] = !u_gate.stage2_valid || u_gold.stage2_ds_dy == u_gate.stage2_ds_dy;

    holds[STAGE3] = !u_gate.stage3_valid
                 || (u_gold.stage3_s01 == u_gate.stage3_s01
                  && u_gold.stage3_s23 == u_gate.stage3_s23
                  && u_gold.stage3_t01 == u_gate.stage3_t01
                  && u_gold.stage3_t23 == u_gate.stage3_t23
                  && u_gold.stage3_ds_dx == u_gate.stage3_ds_dx
                  && u_gold.stage3_ds_dy == u_gate.stage3_ds_dy
                  && u_gold.stage3_tag == u_gate.stage3_tag
                  && u_gold.stage3_texture == u_gate.stage3_texture);

    holds[STAGE3_DT_DX] = !u_gate.stage3_valid || u_gold.stage3_dt_dx == u_gate.stage3_dt_dx;

    holds[STAGE3_DT_DY] = !u_gate.stage3_valid || u_gold.stage3_dt_dy == u_gate.stage3_dt_dy;

    holds[STAGE4] = !u_gate.stage4_valid
                 || (u_gold.stage4_s01 == u_gate.stage4_s01
                  && u_gold.stage4_s23 == u_gate.stage4_s23
                  && u_gold.stage4_t01 == u_gate.stage4_t01
                  && u_gold.stage4_t23 == u_gate.stage4_t23
                  && u_gold.stage4_ds_dx == u_gate.stage4_ds_dx
                  && u_gold.stage4_ds_dy == u_gate.stage4_ds_dy
                  && u_gold.stage4_dt_dx == u_gate.stage4_dt_dx
                  && u_gold.stage4_dt_dy == u_gate.stage4_dt_dy
                  && u_gold.stage4_tag == u_gate.stage4_tag
                  && u_gold.stage4_texture == u_gate.stage4_texture);

    holds[TICKETS] = u_gold.u_tickets.busy == u_gate.u_tickets.busy && &ticket_match;

    holds[OUTPUTS] = gold_texreq_valid == gate_texreq_valid
                  && gold_texreq_data == gate_texreq_data
                  && gold_lookup_core == gate_lookup_core
                  && gold_lookup_dest == gate_lookup_dest
                  && gold_lookup_mask == gate_lookup_mask
                  && gold_lookup_quad == gate_lookup_quad;
  end

  // groups proved and groups assumed
  // one solver call on every group did not finish in 15 minutes, so each run proves the groups of PROVED and
  // assumes the others as they held in the cycle before. runs that together prove every group prove all of them,
  // by induction over the cycles, since no run assumes anything of the cycle that it checks
  parameter logic [GROUPS-1:0] PROVED = '1;

  logic [GROUPS-1:0] held;

  always_ff @(posedge clk) begin
    held <= holds;
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      if (PROVED[group]) begin
        assert (holds[group]);
      end else if (!first_cycle) begin
        assume (held[group]);
      end
    end
  end

endmodule
