module lisr_ticket_credits (
  input  logic clk,
  input  logic rst,
  input  logic take,
  input  logic give,
  output logic available
);

  import lisr_pkg::*;

  logic [5:0] credits;
  logic [5:0] credits_less;
  logic [5:0] credits_more;

  // both counts are formed ahead of take, which arrives late from the allocator
  assign credits_less = credits - 6'd1;
  assign credits_more = credits + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(TICKETS);
    end else if (take && !give) begin
      credits <= credits_less;
    end else if (give && !take) begin
      credits <= credits_more;
    end
  end

  assign available = (credits != '0);

endmodule
