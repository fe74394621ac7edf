module lisr_issue_queue (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  output logic                 issue_ready,
  input  logic [63:0]          issue_data,
  input  logic [3:0]           clear_entry,
  input  logic [7:0]           clear_component,
  input  logic                 clear_last,
  output logic [3:0]           entry_valid,
  output logic [3:0][62:0]     entry_data,
  output logic [3:0][7:0]      entry_remaining,
  output logic [3:0][3:0]      entry_older,
  output logic [3:0]           entry_write
);

  import lisr_pkg::*;

  logic [3:0]      free_entry;
  logic [3:0]      write_entry;
  logic            accept;
  logic [7:0]      initial_remaining;
  logic [2:0]      count;
  logic [3:0]      valid_next;
  logic [3:0][7:0] remaining_next;

  // free entry and handshake
  assign issue_ready = ~rst & ~(&entry_valid);
  assign accept = issue_valid & issue_ready;
  assign entry_write = write_entry;

  // the lowest free entry comes from registers alone and is kept as a net of its own, so that issue_valid
  // reaches each entry's clock-gate enable and write through one gate
  (* keep *) logic [3:0] lowest_free;

  always_comb begin
    free_entry = ~entry_valid;
    for (int i = 0; i < 4; i++) begin
      lowest_free[i] = issue_ready & free_entry[i] & ~|(free_entry & 4'((1 << i) - 1));
    end
  end

  assign write_entry = {4{issue_valid}} & lowest_free;

  // components still to dispatch
  assign count = issue_data[ISSUE_COUNT +: 3];

  always_comb begin
    initial_remaining = '0;
    for (int k = 0; k < 8; k++) begin
      initial_remaining[k] = (k <= int'(count));
    end
    if (issue_data[ISSUE_OP]) begin
      initial_remaining = 8'b0000_0011;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      remaining_next[i] = entry_remaining[i];
      if (clear_entry[i]) begin
        remaining_next[i] = entry_remaining[i] & ~clear_component;
      end
      valid_next[i] = entry_valid[i] & ~(clear_entry[i] & clear_last);
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_remaining <= '0;
      entry_older <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        entry_valid[i] <= valid_next[i] | write_entry[i];
        entry_remaining[i] <= write_entry[i] ? initial_remaining : remaining_next[i];
        for (int j = 0; j < 4; j++) begin
          if (write_entry[j]) begin
            entry_older[i][j] <= entry_valid[i];
            entry_older[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int i = 0; i < 4; i++) begin
        assert (valid_next[i] == (entry_valid[i] & (remaining_next[i] != '0)))
          else $error("entry %0d freed with components left, or kept with none", i);
      end
    end
  end

  // request payload
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        gated_clk;
    logic [62:0] stored;

    lisr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // the count field is taken when the entry is written and never read from the entry
    always_ff @(posedge gated_clk) begin
      stored <= {issue_data[62:ISSUE_COUNT+3], 3'd0, issue_data[ISSUE_COUNT-1:0]};
    end

    assign entry_data[i] = stored;
  end

endmodule
