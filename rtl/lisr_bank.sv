module lisr_bank
  import lisr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                req_valid,
  input  logic [BREQ_W-1:0]   req_data,
  input  logic                w_valid,
  input  logic [4:0]          w_quad,
  input  logic                w_half,
  input  logic [W_DATA_W-1:0] w_data,
  input  logic                setup_valid,
  output logic                setup_ready,
  input  logic [7:0]          setup_entry,
  input  logic [ENTRY_W-1:0]  setup_data,
  output logic                res_valid,
  output logic [BRES_W-1:0]   res_data,
  output logic                err_parity,
  output logic                err_tag,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic                request_valid;
  logic [BREQ_W-1:0]   request;
  logic [19:0]         request_info;
  logic [8:0]          x_lower_factor;
  logic [8:0]          x_upper_factor;
  logic [8:0]          y_first_factor;
  logic [8:0]          y_second_factor;
  logic                setup_accept;
  logic                setup_pending;
  logic                setup_write;
  logic                setup_held;
  logic                setup_empty;
  logic [7:0]          setup_entry_q;
  logic [ENTRY_W-1:0]  setup_data_q;
  logic                sram_ce;
  logic [7:0]          sram_addr;
  logic [ENTRY_W-1:0]  entry;
  logic                lookup_valid;
  logic [35:0]         lookup_factors;
  logic [15:0]         lookup_tag;
  logic [19:0]         lookup_info;
  logic                parity_error;
  logic                tag_error;
  logic                entry_first;
  logic                entry_second;
  logic [95:0]         coefficients;
  logic [35:0]         entry_factors;
  logic [21:0]         entry_info;
  logic                term_valid;
  logic [22:0]         term_info;
  logic                sum_valid;
  logic [22:0]         sum_info;
  logic                half_valid;
  logic [22:0]         half_info;
  logic                offset_valid;
  logic [22:0]         offset_info;
  logic                operand_valid;
  logic [22:0]         operand_info;
  logic                product_valid;
  logic [22:0]         product_info;
  logic                w_valid_q;
  logic [4:0]          w_quad_q;
  logic                w_half_q;
  logic [W_DATA_W-1:0] w_data_q;
  logic [63:0]         w_read;
  logic                position;
  logic [31:0]         v_lower;
  logic [31:0]         v_upper;
  logic [31:0]         result_lower;
  logic [31:0]         result_upper;

  assign scan_out = 4'b0000;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  lisr_gated_register #(.WIDTH(BREQ_W)) u_request (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .d           (req_data),
    .q           (request)
  );

  // setup holding register
  assign setup_ready = setup_empty;
  assign setup_accept = setup_valid & setup_ready;
  assign setup_write = setup_pending & ~request_valid;
  assign setup_held = setup_accept | (setup_pending & ~setup_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_pending <= 1'b0;
      setup_empty <= 1'b0;
    end else begin
      setup_pending <= setup_held;
      setup_empty <= ~setup_held;
    end
  end

  lisr_gated_register #(.WIDTH(8 + ENTRY_W)) u_setup (
    .clk         (clk),
    .enable      (setup_accept),
    .test_enable (scan_en),
    .d           ({setup_entry, setup_data}),
    .q           ({setup_entry_q, setup_data_q})
  );

  // sram access, a held setup write takes a cycle without a read
  assign sram_ce = request_valid | setup_write;
  assign sram_addr = request_valid ? request[BREQ_ENTRY +: 8] : setup_entry_q;

  lisr_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (setup_write),
    .addr  (sram_addr),
    .wdata (setup_data_q[63:0]),
    .rdata (entry[63:0])
  );

  lisr_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (setup_write),
    .addr  (sram_addr),
    .wdata (setup_data_q[127:64]),
    .rdata (entry[127:64])
  );

  // pixel factors 2x+1 and 2y+1 during the sram cycle
  assign request_info = {request[BREQ_MASK +: 4], request[BREQ_QUAD +: 5], request[BREQ_DEST +: 7], request[BREQ_KIND +: 2], request[BREQ_CORE +: 2]};

  lisr_odd_factor u_x_lower_factor (
    .factor      ({request[BREQ_QX +: 4], 2'b01}),
    .significand (x_lower_factor[5:0]),
    .exponent    (x_lower_factor[8:6])
  );

  lisr_odd_factor u_x_upper_factor (
    .factor      ({request[BREQ_QX +: 4], 2'b11}),
    .significand (x_upper_factor[5:0]),
    .exponent    (x_upper_factor[8:6])
  );

  lisr_odd_factor u_y_first_factor (
    .factor      ({request[BREQ_QY +: 4], 2'b01}),
    .significand (y_first_factor[5:0]),
    .exponent    (y_first_factor[8:6])
  );

  lisr_odd_factor u_y_second_factor (
    .factor      ({request[BREQ_QY +: 4], 2'b11}),
    .significand (y_second_factor[5:0]),
    .exponent    (y_second_factor[8:6])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  lisr_gated_register #(.WIDTH(72)) u_lookup (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .d           ({request_info, request[BREQ_TAG +: 16], y_second_factor, y_first_factor, x_upper_factor, x_lower_factor}),
    .q           ({lookup_info, lookup_tag, lookup_factors})
  );

  // entry checks on the sram outputs
  lisr_parity_check u_parity_check (
    .entry        (entry),
    .tag          (lookup_tag),
    .parity_error (parity_error),
    .tag_error    (tag_error)
  );

  // entry register, held for both halves
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_first <= 1'b0;
      entry_second <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
      half_valid <= 1'b0;
      offset_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      entry_first <= lookup_valid;
      entry_second <= entry_first;
      term_valid <= entry_first | entry_second;
      sum_valid <= term_valid;
      half_valid <= sum_valid;
      offset_valid <= half_valid;
      operand_valid <= offset_valid;
      product_valid <= operand_valid;
    end
  end

  lisr_gated_register #(.WIDTH(154)) u_entry (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .d           ({tag_error, parity_error, lookup_info, lookup_factors, entry[95:0]}),
    .q           ({entry_info, entry_factors, coefficients})
  );

  // stage fields, one half per cycle
  lisr_gated_register #(.WIDTH(23)) u_term_info (
    .clk         (clk),
    .enable      (entry_first | entry_second),
    .test_enable (scan_en),
    .d           ({entry_info, entry_second}),
    .q           (term_info)
  );

  lisr_gated_register #(.WIDTH(23)) u_sum_info (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .d           (term_info),
    .q           (sum_info)
  );

  lisr_gated_register #(.WIDTH(23)) u_half_info (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .d           (sum_info),
    .q           (half_info)
  );

  lisr_gated_register #(.WIDTH(23)) u_offset_info (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .d           (half_info),
    .q           (offset_info)
  );

  lisr_gated_register #(.WIDTH(23)) u_operand_info (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .d           (offset_info),
    .q           (operand_info)
  );

  lisr_gated_register #(.WIDTH(23)) u_product_info (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .d           (operand_info),
    .q           (product_info)
  );

  // plane evaluation
  lisr_plane_eval u_plane_eval (
    .clk             (clk),
    .scan_en         (scan_en),
    .first_half      (entry_first),
    .second_half     (entry_second),
    .term_valid      (term_valid),
    .sum_valid       (sum_valid),
    .half_valid      (half_valid),
    .a               (coefficients[31:0]),
    .b               (coefficients[63:32]),
    .c               (coefficients[95:64]),
    .x_lower_factor  (entry_factors[8:0]),
    .x_upper_factor  (entry_factors[17:9]),
    .y_first_factor  (entry_factors[26:18]),
    .y_second_factor (entry_factors[35:27]),
    .v_lower         (v_lower),
    .v_upper         (v_upper)
  );

  // w broadcast into the table
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= w_valid;
    end
  end

  lisr_gated_register #(.WIDTH(6 + W_DATA_W)) u_w_input (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .d           ({w_quad, w_half, w_data}),
    .q           ({w_quad_q, w_half_q, w_data_q})
  );

  lisr_w_table u_w_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (w_valid_q),
    .write_quad  (w_quad_q),
    .write_half  (w_half_q),
    .write_data  (w_data_q),
    .read_quad   (offset_info[16:12]),
    .read_half   (offset_info[0]),
    .read_data   (w_read)
  );

  // multiply by w
  assign position = offset_info[4:3] == KIND_POSITION;

  lisr_w_multiply u_w_multiply (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_valid (offset_valid),
    .product_valid (operand_valid),
    .position      (position),
    .v_lower       (v_lower),
    .v_upper       (v_upper),
    .w             (w_read),
    .result_lower  (result_lower),
    .result_upper  (result_upper)
  );

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      err_parity <= 1'b0;
      err_tag <= 1'b0;
    end else begin
      res_valid <= product_valid;
      err_parity <= product_valid & ~product_info[0] & product_info[21];
      err_tag <= product_valid & ~product_info[0] & product_info[22];
    end
  end

  lisr_gated_register #(.WIDTH(BRES_W)) u_result (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .d           ({result_upper, result_lower, product_info[20:1], product_info[0]}),
    .q           (res_data)
  );

endmodule
