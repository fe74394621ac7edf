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

  logic [3:0][3:0]                  entry_valid;
  logic [3:0][3:0][62:0]            entry_data;
  logic [3:0][3:0][7:0]             entry_remaining;
  logic [3:0][3:0][3:0]             entry_older;
  logic [3:0][3:0]                  entry_write;
  logic [3:0][4:0]                  write_quad;
  logic [31:0]                      quad_pending;
  logic [31:0]                      quad_has_w;
  logic                             arrive_valid;
  logic [4:0]                       arrive_quad;
  logic                             credit_available;
  logic                             credit_kept;
  logic                             credit_taken;
  logic [3:0][3:0]                  take_entry;
  logic [3:0][7:0]                  take_component;
  logic [3:0]                       take_last;
  logic [3:0]                       take_drop;
  logic [NUM_BANKS-1:0]             bank_take;
  logic [NUM_BANKS-1:0][BREQ_W-1:0] bank_payload;
  logic [3:0]                       w_error;
  logic [3:0]                       w_error_seen;
  logic [3:0]                       slot_error_seen;
  logic                             last_position;
  logic [4:0]                       last_quad;
  logic                             sample_taken;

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
      .clear_last      (take_last[p]),
      .entry_valid     (entry_valid[p]),
      .entry_data      (entry_data[p]),
      .entry_remaining (entry_remaining[p]),
      .entry_older     (entry_older[p]),
      .entry_write     (entry_write[p])
    );

    assign write_quad[p] = issue_data[64*p + ISSUE_QUAD +: 5];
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
    .entry_write      (entry_write),
    .write_quad       (write_quad),
    .quad_pending     (quad_pending),
    .quad_has_w       (quad_has_w),
    .arrive_valid     (arrive_valid),
    .arrive_quad      (arrive_quad),
    .bank_busy        (disp_valid),
    .credit_available (credit_available),
    .credit_kept      (credit_kept),
    .credit_taken     (credit_taken),
    .hold_req         (hold_req),
    .take_entry       (take_entry),
    .take_component   (take_component),
    .take_last        (take_last),
    .take_drop        (take_drop),
    .bank_take        (bank_take),
    .bank_payload     (bank_payload),
    .w_error          (w_error),
    .last_position    (last_position),
    .last_quad        (last_quad),
    .sample_taken     (sample_taken)
  );

  lisr_w_scoreboard u_scoreboard (
    .clk            (clk),
    .rst            (rst),
    .position_valid (last_position),
    .position_quad  (last_quad),
    .quad_pending   (quad_pending),
    .quad_has_w     (quad_has_w),
    .arrive_valid   (arrive_valid),
    .arrive_quad    (arrive_quad)
  );

  lisr_ticket_credits u_credits (
    .clk             (clk),
    .rst             (rst),
    .take            (sample_taken),
    .give            (credit_return),
    .available       (credit_available),
    .available_kept  (credit_kept),
    .available_taken (credit_taken)
  );

  // dispatch registers
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= bank_take;
    end
  end

  // a free bank's word register loads in every cycle, taken or not, to keep the grant
  // off the gate enable. the bank reads the word only with req_valid.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_dispatch
    logic              gated_clk;
    logic [BREQ_W-1:0] stored;

    lisr_clock_gate u_gate (
      .clk         (clk),
      .enable      (~disp_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= bank_payload[b];
    end

    assign disp_data[BREQ_W*b +: BREQ_W] = stored;
  end

  // error counts
  // the flags come late from the pick, so they are registered before they are counted
  always_ff @(posedge clk) begin
    if (rst) begin
      w_error_seen <= '0;
      slot_error_seen <= '0;
      w_error_count <= '0;
      slot_error_count <= '0;
    end else begin
      w_error_seen <= w_error;
      slot_error_seen <= take_drop;
      w_error_count <= 3'(w_error_seen[0]) + 3'(w_error_seen[1]) + 3'(w_error_seen[2]) + 3'(w_error_seen[3]);
      slot_error_count <= 3'(slot_error_seen[0]) + 3'(slot_error_seen[1]) + 3'(slot_error_seen[2]) + 3'(slot_error_seen[3]);
    end
  end

endmodule
