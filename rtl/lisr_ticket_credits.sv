module lisr_ticket_credits (
  input  logic clk,
  input  logic rst,
  input  logic take,
  input  logic give,
  output logic available,
  output logic available_kept,
  output logic available_taken
);

  import lisr_pkg::*;

  logic       taken;
  logic [5:0] credits;
  logic [5:0] credits_next;

  // take arrives late from the allocator, so it is counted a cycle later and
  // subtracted from the count in the meantime
  always_comb begin
    credits_next = credits;
    if (taken && !give) begin
      credits_next = credits - 6'd1;
    end else if (give && !taken) begin
      credits_next = credits + 6'd1;
    end
  end

  // next values of available without and with a take in this cycle, which the allocator
  // also folds into its registered sample masks
  assign available_kept = credits_next != '0;
  assign available_taken = credits_next > 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      credits <= 6'(TICKETS);
      available <= 1'b1;
    end else begin
      taken <= take;
      credits <= credits_next;
      available <= take ? available_taken : available_kept;
    end
  end

endmodule
