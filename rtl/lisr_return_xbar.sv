module lisr_return_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [NUM_BANKS-1:0]    res_valid,
  input  logic [NUM_BANKS*85-1:0] res_data,
  input  logic [NUM_BANKS-1:0]    err_parity,
  input  logic [NUM_BANKS-1:0]    err_tag,
  output logic [3:0]              lane0_valid,
  output logic [4*85-1:0]         lane0_data,
  output logic [3:0]              lane1_valid,
  output logic [4*85-1:0]         lane1_data,
  output logic [3:0]              parity_error_count,
  output logic [3:0]              tag_error_count
);

  import lisr_pkg::*;

  // lane index is 4 * half + sub-core
  logic [NUM_BANKS-1:0] steer [8];
  logic [7:0]           lane_load;
  logic [BRES_W-1:0]    lane_next [8];
  logic [3:0]           parity_sum;
  logic [3:0]           tag_sum;

  // bank to lane steering
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_next[lane] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        steer[lane][bank] = res_valid[bank]
                         && res_data[bank*BRES_W+BRES_HALF] == 1'(lane / 4)
                         && res_data[bank*BRES_W+BRES_CORE +: 2] == 2'(lane % 4);
        lane_next[lane] = lane_next[lane] | (res_data[bank*BRES_W +: BRES_W] & {BRES_W{steer[lane][bank]}});
      end
      lane_load[lane] = |steer[lane];
    end
  end

  // error pulse counts
  always_comb begin
    parity_sum = '0;
    tag_sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      parity_sum = parity_sum + 4'(err_parity[bank]);
      tag_sum = tag_sum + 4'(err_tag[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_valid <= '0;
      lane1_valid <= '0;
      parity_error_count <= '0;
      tag_error_count <= '0;
    end else begin
      lane0_valid <= lane_load[3:0];
      lane1_valid <= lane_load[7:4];
      parity_error_count <= parity_sum;
      tag_error_count <= tag_sum;
    end
  end

  // lane data registers
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic              lane_clk;
    logic [BRES_W-1:0] data;

    lisr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= lane_next[lane];
    end

    if (lane < 4) begin : g_first
      assign lane0_data[BRES_W*lane +: BRES_W] = data;
    end else begin : g_second
      assign lane1_data[BRES_W*(lane-4) +: BRES_W] = data;
    end
  end

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // the allocator sends at most one component per sub-core per cycle, so a lane never has two sources
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int lane = 0; lane < 8; lane++) begin
        assert ($countones(steer[lane]) <= 1)
          else $error("return lane %0d driven by more than one bank", lane);
      end
    end
  end

endmodule
