module lisr_request_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [3:0]                issue_valid,
  output logic [3:0]                issue_ready,
  input  logic [4*64-1:0]           issue_data,
  output logic [NUM_BANKS-1:0]      disp_valid,
  output logic [NUM_BANKS*52-1:0]   disp_data,
  input  logic                      credit_return,
  input  logic [3:0]                hold_req,
  output logic [2:0]                w_error_count,
  output logic [2:0]                slot_error_count
);

  import lisr_pkg::*;

  logic [3:0][3:0]              entry_valid;
  logic [3:0][3:0][62:0]        entry_data;
  logic [3:0][3:0][7:0]         entry_remaining;
  logic [3:0][3:0][3:0]         entry_older;
  logic [31:0]                  quad_pending;
  logic [31:0]                  quad_has_w;
  logic                         credit_available;
  logic [3:0]                   take_valid;
  logic [3:0][3:0]              take_entry;
  logic [3:0][7:0]              take_component;
  logic [3:0][NUM_BANKS-1:0]    take_bank;
  logic [3:0]                   take_drop;
  logic                         position_taken;
  logic [4:0]                   position_quad;
  logic                         sample_taken;
  logic [3:0][BREQ_W-1:0]       payload;
  logic [3:0]                   w_error;
  logic [NUM_BANKS-1:0]         bank_take;

  // issue queues
  for (genvar p = 0; p < 4; p++) begin : g_queue
    lisr_issue_queue u_queue (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .issue_valid     (issue_valid[p]),
      .issue_ready     (issue_ready[p]),
      .issue_data      (issue_data[64*p +: 64]),
      .clear_entry     (take_entry[p]),
      .clear_component (take_component[p]),
      .entry_valid     (entry_valid[p]),
      .entry_data      (entry_data[p]),
      .entry_remaining (entry_remaining[p]),
      .entry_older     (entry_older[p])
    );
  end

  lisr_allocator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_allocator (
    .clk              (clk),
    .rst              (rst),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_remaining  (entry_remaining),
    .entry_older      (entry_older),
    .quad_pending     (quad_pending),
    .bank_busy        (disp_valid),
    .credit_available (credit_available),
    .hold_req         (hold_req),
    .take_valid       (take_valid),
    .take_entry       (take_entry),
    .take_component   (take_component),
    .take_bank        (take_bank),
    .take_drop        (take_drop),
    .position_taken   (position_taken),
    .position_quad    (position_quad),
    .sample_taken     (sample_taken)
  );

  lisr_w_scoreboard u_scoreboard (
    .clk            (clk),
    .rst            (rst),
    .position_valid (position_taken),
    .position_quad  (position_quad),
    .quad_pending   (quad_pending),
    .quad_has_w     (quad_has_w)
  );

  lisr_ticket_credits u_credits (
    .clk       (clk),
    .rst       (rst),
    .take      (sample_taken),
    .give      (credit_return),
    .available (credit_available)
  );

  // component fields of every core
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [62:0] request;
      logic [2:0]  index;
      logic [10:0] slot;
      logic [1:0]  kind;
      logic [6:0]  dest;
      request = '0;
      for (int r = 0; r < 4; r++) begin
        request = request | (entry_data[p][r] & {63{take_entry[p][r]}});
      end
      index = '0;
      for (int k = 0; k < 8; k++) begin
        index = index | (take_component[p][k] ? 3'(k) : 3'd0);
      end
      slot = request[ISSUE_SLOT +: 11] + 11'(index);
      if (request[ISSUE_OP]) begin
        kind = (index == 3'd0) ? KIND_SAMPLE_S : KIND_SAMPLE_T;
      end else if (request[ISSUE_POS] && index == 3'd0) begin
        kind = KIND_POSITION;
      end else begin
        kind = KIND_ATTR;
      end
      dest = request[ISSUE_DEST +: 7] + 7'(index);
      if (kind == KIND_SAMPLE_T) begin
        dest = request[ISSUE_TEXTURE +: 7];
      end
      payload[p] = '0;
      payload[p][BREQ_ENTRY +: 8] = 8'(int'(slot) / NUM_BANKS);
      payload[p][BREQ_QX +: 4] = request[ISSUE_QX +: 4];
      payload[p][BREQ_QY +: 4] = request[ISSUE_QY +: 4];
      payload[p][BREQ_QUAD +: 5] = request[ISSUE_QUAD +: 5];
      payload[p][BREQ_CORE +: 2] = 2'(p);
      payload[p][BREQ_DEST +: 7] = dest;
      payload[p][BREQ_MASK +: 4] = request[ISSUE_MASK +: 4];
      payload[p][BREQ_KIND +: 2] = kind;
      payload[p][BREQ_TAG +: 16] = request[ISSUE_TAG +: 16];
      w_error[p] = take_valid[p] & ~take_drop[p] & (kind != KIND_POSITION) & ~quad_has_w[request[ISSUE_QUAD +: 5]];
    end
  end

  // dispatch registers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_take[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        bank_take[b] = bank_take[b] | take_bank[p][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= bank_take;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_dispatch
    logic              gated_clk;
    logic [BREQ_W-1:0] component;
    logic [BREQ_W-1:0] stored;

    lisr_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_take[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      component = '0;
      for (int p = 0; p < 4; p++) begin
        component = component | (payload[p] & {BREQ_W{take_bank[p][b]}});
      end
    end

    always_ff @(posedge gated_clk) begin
      stored <= component;
    end

    assign disp_data[BREQ_W*b +: BREQ_W] = stored;
  end

  // error counts
  always_ff @(posedge clk) begin
    if (rst) begin
      w_error_count <= '0;
      slot_error_count <= '0;
    end else begin
      w_error_count <= 3'(w_error[0]) + 3'(w_error[1]) + 3'(w_error[2]) + 3'(w_error[3]);
      slot_error_count <= 3'(take_drop[0]) + 3'(take_drop[1]) + 3'(take_drop[2]) + 3'(take_drop[3]);
    end
  end

endmodule
