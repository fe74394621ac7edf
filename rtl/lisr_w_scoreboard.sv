module lisr_w_scoreboard (
  input  logic        clk,
  input  logic        rst,
  input  logic        position_valid,
  input  logic [4:0]  position_quad,
  output logic [31:0] quad_pending,
  output logic [31:0] quad_has_w,
  output logic        arrive_valid,
  output logic [4:0]  arrive_quad
);

  import lisr_pkg::*;

  // positions arrive a cycle after their dispatch, the allocator decides a cycle
  // before the dispatch register and reads the scoreboard through a per-entry
  // register, so the line is three stages short of the distance
  localparam int STAGES = W_READY_DISTANCE - 3;

  logic [STAGES-1:0]      line_valid;
  logic [STAGES-1:0][4:0] line_quad;

  // one position every second cycle at most, so a delay line replaces a timer per quad
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-2:0], position_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_quad <= {line_quad[STAGES-2:0], position_quad};
  end

  assign arrive_valid = line_valid[STAGES-1];
  assign arrive_quad = line_quad[STAGES-1];

  // quad states
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_pending <= '0;
      quad_has_w <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        if (position_valid && position_quad == 5'(q)) begin
          quad_pending[q] <= 1'b1;
        end else if (arrive_valid && arrive_quad == 5'(q)) begin
          quad_pending[q] <= 1'b0;
        end
        if (arrive_valid && arrive_quad == 5'(q)) begin
          quad_has_w[q] <= 1'b1;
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

  // a position is never dispatched while its quad is pending, so it never meets its own arrival
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(position_valid && arrive_valid && position_quad == arrive_quad))
        else $error("position of quad %0d dispatched in the cycle its w arrives", position_quad);
    end
  end

endmodule
