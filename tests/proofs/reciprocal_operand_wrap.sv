// proof wrapper: the reciprocal with its operand taken from the banks' result ports, against the reciprocal fed
// by the return crossbar's lanes
// the banks' result valid bits are made legal first: a bank's result is dropped when a lower bank's result goes
// to the same lane, since the allocator never sends two components of one sub-core half to a lane in a cycle
// (the return crossbar asserts it); any legal input passes unchanged
module reciprocal_operand_wrap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   res_valid_raw,
  input  logic [679:0] res_data,
`ifdef FREE
  // the first stage's inputs, free (cut points of the proof's fourth step)
  input  logic         cut_valid,
  input  logic [4:0]   cut_quad,
  input  logic         cut_half,
  input  logic [31:0]  cut_lower,
  input  logic [31:0]  cut_upper,
`endif
  output logic         w_valid,
  output logic [4:0]   w_quad,
  output logic         w_half,
  output logic [63:0]  w_data
);
  import lisr_pkg::*;

  logic [7:0] res_valid;
  logic       shift;
  assign shift = 1'b0;
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      res_valid[b] = res_valid_raw[b];
      for (int c = 0; c < b; c++) begin
        if (res_valid_raw[c] && res_data[c*BRES_W +: 3] == res_data[b*BRES_W +: 3]) res_valid[b] = 1'b0;
      end
    end
  end

`ifdef LANES
  logic [3:0]   lane0_valid;
  logic [339:0] lane0_data;
  logic [3:0]   lane1_valid;
  logic [339:0] lane1_data;
  lisr_return_xbar #(.NUM_BANKS(8)) u_return_xbar (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (shift),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .err_parity         (8'h00),
    .err_tag            (8'h00),
    .lane0_valid        (lane0_valid),
    .lane0_data         (lane0_data),
    .lane1_valid        (lane1_valid),
    .lane1_data         (lane1_data),
    .parity_error_count (),
    .tag_error_count    ()
  );
  lisr_reciprocal u_reciprocal (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (shift),
    .lane0_valid (lane0_valid),
    .lane0_data  (lane0_data),
    .lane1_valid (lane1_valid),
    .lane1_data  (lane1_data),
`ifdef FREE
    .cut_valid   (cut_valid),
    .cut_quad    (cut_quad),
    .cut_half    (cut_half),
    .cut_lower   (cut_lower),
    .cut_upper   (cut_upper),
`endif
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data)
  );
`else
  lisr_reciprocal u_reciprocal (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (shift),
    .res_valid (res_valid),
    .res_data  (res_data),
`ifdef FREE
    .cut_valid (cut_valid),
    .cut_quad  (cut_quad),
    .cut_half  (cut_half),
    .cut_lower (cut_lower),
    .cut_upper (cut_upper),
`endif
    .w_valid   (w_valid),
    .w_quad    (w_quad),
    .w_half    (w_half),
    .w_data    (w_data)
  );
`endif
endmodule
