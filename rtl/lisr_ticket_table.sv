module lisr_ticket_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  output logic [4:0] free_ticket,
  input  logic       allocate,
  input  logic [1:0] allocate_core,
  input  logic [6:0] allocate_dest,
  input  logic [3:0] allocate_mask,
  input  logic [4:0] allocate_quad,
  input  logic [4:0] lookup_ticket,
  output logic [1:0] lookup_core,
  output logic [6:0] lookup_dest,
  output logic [3:0] lookup_mask,
  output logic [4:0] lookup_quad,
  input  logic       release_valid,
  input  logic [4:0] release_ticket
);

  logic [31:0]       busy;
  logic [17:0]       entry [32];
  logic [17:0]       lookup_entry;

  // lowest free ticket
  always_comb begin
    free_ticket = '0;
    for (int ticket = 31; ticket >= 0; ticket--) begin
      if (!busy[ticket]) begin
        free_ticket = 5'(ticket);
      end
    end
  end

  // busy flags
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int ticket = 0; ticket < 32; ticket++) begin
        if (allocate && free_ticket == 5'(ticket)) begin
          busy[ticket] <= 1'b1;
        end else if (release_valid && release_ticket == 5'(ticket)) begin
          busy[ticket] <= 1'b0;
        end
      end
    end
  end

  // entries
  for (genvar ticket = 0; ticket < 32; ticket++) begin : g_entry
    logic        entry_clk;
    logic [17:0] fields;

    lisr_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_ticket == 5'(ticket)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= {allocate_core, allocate_dest, allocate_mask, allocate_quad};
    end

    assign entry[ticket] = fields;
  end

  assign lookup_entry = entry[lookup_ticket];
  assign {lookup_core, lookup_dest, lookup_mask, lookup_quad} = lookup_entry;

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // the request crossbar holds a credit for every ticket in use
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!allocate || !(&busy))
        else $error("ticket allocated with none free");
      assert (!release_valid || busy[release_ticket])
        else $error("ticket %0d released while free", release_ticket);
    end
  end

endmodule
