module lisr_ticket_credits (
  input  logic clk,
  input  logic rst,
  input  logic take,
  input  logic give,
  output logic available
);

  import lisr_pkg::*;

  logic       taken;
  logic [5:0] credits;

  // take arrives late from the allocator, so it is counted a cycle later and
  // subtracted from the count in the meantime
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      credits <= 6'(TICKETS);
    end else begin
      taken <= take;
      if (taken && !give) begin
        credits <= credits - 6'd1;
      end else if (give && !taken) begin
        credits <= credits + 6'd1;
      end
    end
  end

  assign available = (credits != '0) & ~(taken & (credits == 6'd1));

endmodule
