module lisr_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       lane0_valid,
  input  logic [4*85-1:0]  lane0_data,
  input  logic [3:0]       lane1_valid,
  input  logic [4*85-1:0]  lane1_data,
  output logic [3:0]       rfwrite_valid,
  output logic [4*144-1:0] rfwrite_data,
  input  logic             texret_valid,
  output logic             texret_ready,
  input  logic [271:0]     texret_data,
  output logic [3:0]       hold_req,
  output logic             credit_return,
  output logic [4:0]       credit_ticket,
  output logic [4:0]       lookup_ticket,
  input  logic [1:0]       lookup_core,
  input  logic [6:0]       lookup_dest,
  input  logic [3:0]       lookup_mask,
  input  logic [4:0]       lookup_quad
);

  import lisr_pkg::*;

  // the hold distance runs to the register-file port, and this stage loads one cycle before it
  localparam int HOLD_STAGES = HOLD_DISTANCE - 1;

  logic [3:0]             first_hit;
  logic [3:0]             second_hit;
  logic [3:0]             first_valid;
  logic [63:0]            first_value [4];
  logic [3:0]             texel_valid;
  logic [4*144-1:0]       texel_data;
  logic [3:0]             texel_taken;
  logic [4*4-1:0]         pending_writes;
  logic [3:0]             rfwrite_load;
  logic [143:0]           rfwrite_next [4];
  logic [HOLD_STAGES-1:0] hold_pipe [4];
  logic [3:0]             holds_ahead [4];
  logic [3:0]             hold_next;

  lisr_texret_buffer u_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .texret_valid   (texret_valid),
    .texret_ready   (texret_ready),
    .texret_data    (texret_data),
    .lookup_ticket  (lookup_ticket),
    .lookup_core    (lookup_core),
    .lookup_dest    (lookup_dest),
    .lookup_mask    (lookup_mask),
    .lookup_quad    (lookup_quad),
    .write_valid    (texel_valid),
    .write_data     (texel_data),
    .write_taken    (texel_taken),
    .pending_writes (pending_writes),
    .credit_return  (credit_return),
    .credit_ticket  (credit_ticket)
  );

  // interpolated halves, attributes and positions only
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      first_hit[port] = lane0_valid[port] && !lane0_data[port*BRES_W+BRES_KIND+1];
      second_hit[port] = lane1_valid[port] && !lane1_data[port*BRES_W+BRES_KIND+1];
    end
  end

  // a texel write takes any cycle the port has no interpolated result
  assign texel_taken = texel_valid & ~second_hit;
  assign rfwrite_load = second_hit | texel_taken;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (second_hit[port]) begin
        rfwrite_next[port] = {
          lane1_data[port*BRES_W+BRES_QUAD +: 5],
          lane1_data[port*BRES_W+BRES_MASK +: 4],
          lane1_data[port*BRES_W+BRES_DEST +: 7],
          lane1_data[port*BRES_W+BRES_VALUE +: 64],
          first_value[port]
        };
      end else begin
        rfwrite_next[port] = texel_data[144*port +: 144];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rfwrite_valid <= '0;
      first_valid <= '0;
    end else begin
      rfwrite_valid <= rfwrite_load;
      first_valid <= first_hit;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic         first_clk;
    logic         rfwrite_clk;
    logic [63:0]  first;
    logic [143:0] rfwrite;

    lisr_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_hit[port]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= lane0_data[port*BRES_W+BRES_VALUE +: 64];
    end

    assign first_value[port] = first;

    lisr_clock_gate u_rfwrite_gate (
      .clk         (clk),
      .enable      (rfwrite_load[port]),
      .test_enable (scan_en),
      .gated_clk   (rfwrite_clk)
    );

    always_ff @(posedge rfwrite_clk) begin
      rfwrite <= rfwrite_next[port];
    end

    assign rfwrite_data[144*port +: 144] = rfwrite;
  end

  // hold requests
  // a hold seen by the request crossbar in cycle t keeps this port's load in cycle
  // t + HOLD_STAGES free of results, so ask only while the waiting writes outnumber the holds in flight
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      holds_ahead[port] = 4'(hold_req[port]);
      for (int stage = 0; stage < HOLD_STAGES - 1; stage++) begin
        holds_ahead[port] = holds_ahead[port] + 4'(hold_pipe[port][stage]);
      end
      hold_next[port] = pending_writes[4*port +: 4] - 4'(texel_taken[port]) > holds_ahead[port];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_req <= '0;
      for (int port = 0; port < 4; port++) begin
        hold_pipe[port] <= '0;
      end
    end else begin
      hold_req <= hold_next;
      for (int port = 0; port < 4; port++) begin
        hold_pipe[port] <= {hold_pipe[port][HOLD_STAGES-2:0], hold_req[port]};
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
      for (int port = 0; port < 4; port++) begin
        assert (!second_hit[port] || first_valid[port])
          else $error("second half on port %0d without its first half", port);
        assert (!hold_pipe[port][HOLD_STAGES-1] || !second_hit[port])
          else $error("interpolated result on port %0d in a held slot", port);
      end
    end
  end

endmodule
