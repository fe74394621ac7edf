module lisr_ticket_credits (
  input  logic clk,
  input  logic rst,
  input  logic take,
  input  logic give,
  output logic available
);

  import lisr_pkg::*;

  logic [5:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(TICKETS);
    end else if (take != give) begin
      credits <= take ? credits - 6'd1 : credits + 6'd1;
    end
  end

  assign available = (credits != '0);

endmodule
