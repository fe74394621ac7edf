module lisr_setup_router #(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    setup_valid,
  output logic                    setup_ready,
  input  logic [10:0]             setup_slot,
  input  logic [127:0]            setup_data,
  output logic [NUM_BANKS-1:0]    bank_setup_valid,
  input  logic [NUM_BANKS-1:0]    bank_setup_ready,
  output logic [NUM_BANKS*8-1:0]  bank_setup_entry,
  output logic [NUM_BANKS*128-1:0] bank_setup_data,
  output logic                    setup_slot_error
);

  localparam int SLOTS = 256 * NUM_BANKS;

  // input register at the west port
  logic         pending;
  logic [10:0]  pending_slot;
  logic [127:0] pending_data;
  logic         accept;
  logic         leave;

  assign accept = setup_valid && setup_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (leave) begin
      pending <= 1'b0;
    end
  end

  logic clk_input;

  lisr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    pending_slot <= setup_slot;
    pending_data <= setup_data;
  end

  // bank and entry
  logic                 slot_exists;
  logic [NUM_BANKS-1:0] bank_select;
  logic [7:0]           entry;

  assign slot_exists = 32'(pending_slot) < SLOTS;
  assign entry = 8'(32'(pending_slot) / NUM_BANKS);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_select[b] = 32'(pending_slot) % NUM_BANKS == b;
    end
  end

  // bank occupancy
  // bank ready comes back through a register, so it lags by a cycle. A bank
  // may take a write only if its registered ready is high and no write went to
  // it in either of the last two cycles, which guarantees that its ready is
  // high when the write arrives.
  logic [NUM_BANKS-1:0] ready_seen;
  logic [NUM_BANKS-1:0] sent_before;
  logic [NUM_BANKS-1:0] bank_free;
  logic                 send;
  logic                 drop;

  assign bank_free = ready_seen & ~bank_setup_valid & ~sent_before;
  assign send = pending && slot_exists && (|(bank_free & bank_select));
  assign drop = pending && !slot_exists;
  assign leave = send || drop;
  assign setup_ready = !rst && (!pending || leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= '0;
      sent_before <= '0;
      bank_setup_valid <= '0;
      setup_slot_error <= 1'b0;
    end else begin
      ready_seen <= bank_setup_ready;
      sent_before <= bank_setup_valid;
      bank_setup_valid <= send ? bank_select : '0;
      setup_slot_error <= drop;
    end
  end

  // one output register drives every bank, only the valids are per bank
  logic         clk_output;
  logic [7:0]   output_entry;
  logic [127:0] output_data;

  lisr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    output_entry <= entry;
    output_data <= pending_data;
  end

  assign bank_setup_entry = {NUM_BANKS{output_entry}};
  assign bank_setup_data = {NUM_BANKS{output_data}};

endmodule
