module lisr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         issue0_valid,
  output logic         issue0_ready,
  input  logic [63:0]  issue0_data,
  input  logic         issue1_valid,
  output logic         issue1_ready,
  input  logic [63:0]  issue1_data,
  input  logic         issue2_valid,
  output logic         issue2_ready,
  input  logic [63:0]  issue2_data,
  input  logic         issue3_valid,
  output logic         issue3_ready,
  input  logic [63:0]  issue3_data,

  output logic         rfwrite0_valid,
  output logic [143:0] rfwrite0_data,
  output logic         rfwrite1_valid,
  output logic [143:0] rfwrite1_data,
  output logic         rfwrite2_valid,
  output logic [143:0] rfwrite2_data,
  output logic         rfwrite3_valid,
  output logic [143:0] rfwrite3_data,

  output logic         texreq_valid,
  output logic [335:0] texreq_data,
  input  logic         texret_valid,
  output logic         texret_ready,
  input  logic [271:0] texret_data,

  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [10:0]  setup_slot,
  input  logic [127:0] setup_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // the partitions are instantiated by name, so the bank count is fixed here
  localparam int NUM_BANKS = 8;

  // resets
  logic             rst_core;
  logic [NUM_BANKS-1:0] rst_bank;

  lisr_reset_tree #(.NUM_BANKS(NUM_BANKS)) u_reset_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_core (rst_core),
    .rst_bank (rst_bank)
  );

  // request crossbar
  logic [3:0]          issue_valid;
  logic [3:0]          issue_ready;
  logic [4*64-1:0]     issue_data;
  logic [NUM_BANKS-1:0]    disp_valid;
  logic [NUM_BANKS*52-1:0] disp_data;
  logic                credit_return;
  logic [3:0]          hold_req;
  logic [2:0]          w_error_count;
  logic [2:0]          slot_error_count;

  assign issue_valid = {issue3_valid, issue2_valid, issue1_valid, issue0_valid};
  assign issue_data = {issue3_data, issue2_data, issue1_data, issue0_data};
  assign issue0_ready = issue_ready[0];
  assign issue1_ready = issue_ready[1];
  assign issue2_ready = issue_ready[2];
  assign issue3_ready = issue_ready[3];

  lisr_request_xbar #(.NUM_BANKS(NUM_BANKS)) u_request_xbar (
    .clk              (clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_data       (issue_data),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .credit_return    (credit_return),
    .hold_req         (hold_req),
    .w_error_count    (w_error_count),
    .slot_error_count (slot_error_count)
  );

  // setup router
  logic [NUM_BANKS-1:0]     bank_setup_valid;
  logic [NUM_BANKS-1:0]     bank_setup_ready;
  logic [NUM_BANKS*8-1:0]   bank_setup_entry;
  logic [NUM_BANKS*128-1:0] bank_setup_data;
  logic                 setup_slot_error;

  lisr_setup_router #(.NUM_BANKS(NUM_BANKS)) u_setup_router (
    .clk              (clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_slot       (setup_slot),
    .setup_data       (setup_data),
    .bank_setup_valid (bank_setup_valid),
    .bank_setup_ready (bank_setup_ready),
    .bank_setup_entry (bank_setup_entry),
    .bank_setup_data  (bank_setup_data),
    .setup_slot_error (setup_slot_error)
  );

  // w broadcast
  logic        w_valid;
  logic [4:0]  w_quad;
  logic        w_half;
  logic [63:0] w_data;

  // bank partitions
  logic [NUM_BANKS-1:0]    res_valid;
  logic [NUM_BANKS*85-1:0] res_data;
  logic [NUM_BANKS-1:0]    err_parity;
  logic [NUM_BANKS-1:0]    err_tag;

  lisr_bank u_bank0 (
    .clk         (clk),
    .rst         (rst_bank[0]),
    .req_valid   (disp_valid[0]),
    .req_data    (disp_data[0*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[0]),
    .setup_ready (bank_setup_ready[0]),
    .setup_entry (bank_setup_entry[0*8 +: 8]),
    .setup_data  (bank_setup_data[0*128 +: 128]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0*85 +: 85]),
    .err_parity  (err_parity[0]),
    .err_tag     (err_tag[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*4 +: 4]),
    .scan_out    (scan_out[0*4 +: 4])
  );

  lisr_bank u_bank1 (
    .clk         (clk),
    .rst         (rst_bank[1]),
    .req_valid   (disp_valid[1]),
    .req_data    (disp_data[1*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[1]),
    .setup_ready (bank_setup_ready[1]),
    .setup_entry (bank_setup_entry[1*8 +: 8]),
    .setup_data  (bank_setup_data[1*128 +: 128]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1*85 +: 85]),
    .err_parity  (err_parity[1]),
    .err_tag     (err_tag[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*4 +: 4]),
    .scan_out    (scan_out[1*4 +: 4])
  );

  lisr_bank u_bank2 (
    .clk         (clk),
    .rst         (rst_bank[2]),
    .req_valid   (disp_valid[2]),
    .req_data    (disp_data[2*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[2]),
    .setup_ready (bank_setup_ready[2]),
    .setup_entry (bank_setup_entry[2*8 +: 8]),
    .setup_data  (bank_setup_data[2*128 +: 128]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2*85 +: 85]),
    .err_parity  (err_parity[2]),
    .err_tag     (err_tag[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*4 +: 4]),
    .scan_out    (scan_out[2*4 +: 4])
  );

  lisr_bank u_bank3 (
    .clk         (clk),
    .rst         (rst_bank[3]),
    .req_valid   (disp_valid[3]),
    .req_data    (disp_data[3*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[3]),
    .setup_ready (bank_setup_ready[3]),
    .setup_entry (bank_setup_entry[3*8 +: 8]),
    .setup_data  (bank_setup_data[3*128 +: 128]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3*85 +: 85]),
    .err_parity  (err_parity[3]),
    .err_tag     (err_tag[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*4 +: 4]),
    .scan_out    (scan_out[3*4 +: 4])
  );

  lisr_bank u_bank4 (
    .clk         (clk),
    .rst         (rst_bank[4]),
    .req_valid   (disp_valid[4]),
    .req_data    (disp_data[4*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[4]),
    .setup_ready (bank_setup_ready[4]),
    .setup_entry (bank_setup_entry[4*8 +: 8]),
    .setup_data  (bank_setup_data[4*128 +: 128]),
    .res_valid   (res_valid[4]),
    .res_data    (res_data[4*85 +: 85]),
    .err_parity  (err_parity[4]),
    .err_tag     (err_tag[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*4 +: 4]),
    .scan_out    (scan_out[4*4 +: 4])
  );

  lisr_bank u_bank5 (
    .clk         (clk),
    .rst         (rst_bank[5]),
    .req_valid   (disp_valid[5]),
    .req_data    (disp_data[5*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[5]),
    .setup_ready (bank_setup_ready[5]),
    .setup_entry (bank_setup_entry[5*8 +: 8]),
    .setup_data  (bank_setup_data[5*128 +: 128]),
    .res_valid   (res_valid[5]),
    .res_data    (res_data[5*85 +: 85]),
    .err_parity  (err_parity[5]),
    .err_tag     (err_tag[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*4 +: 4]),
    .scan_out    (scan_out[5*4 +: 4])
  );

  lisr_bank u_bank6 (
    .clk         (clk),
    .rst         (rst_bank[6]),
    .req_valid   (disp_valid[6]),
    .req_data    (disp_data[6*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[6]),
    .setup_ready (bank_setup_ready[6]),
    .setup_entry (bank_setup_entry[6*8 +: 8]),
    .setup_data  (bank_setup_data[6*128 +: 128]),
    .res_valid   (res_valid[6]),
    .res_data    (res_data[6*85 +: 85]),
    .err_parity  (err_parity[6]),
    .err_tag     (err_tag[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*4 +: 4]),
    .scan_out    (scan_out[6*4 +: 4])
  );

  lisr_bank u_bank7 (
    .clk         (clk),
    .rst         (rst_bank[7]),
    .req_valid   (disp_valid[7]),
    .req_data    (disp_data[7*52 +: 52]),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data),
    .setup_valid (bank_setup_valid[7]),
    .setup_ready (bank_setup_ready[7]),
    .setup_entry (bank_setup_entry[7*8 +: 8]),
    .setup_data  (bank_setup_data[7*128 +: 128]),
    .res_valid   (res_valid[7]),
    .res_data    (res_data[7*85 +: 85]),
    .err_parity  (err_parity[7]),
    .err_tag     (err_tag[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*4 +: 4]),
    .scan_out    (scan_out[7*4 +: 4])
  );

  // return crossbar
  logic [3:0]      lane0_valid;
  logic [4*85-1:0] lane0_data;
  logic [3:0]      lane1_valid;
  logic [4*85-1:0] lane1_data;
  logic [3:0]      parity_error_count;
  logic [3:0]      tag_error_count;

  lisr_return_xbar #(.NUM_BANKS(NUM_BANKS)) u_return_xbar (
    .clk                (clk),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .err_parity         (err_parity),
    .err_tag            (err_tag),
    .lane0_valid        (lane0_valid),
    .lane0_data         (lane0_data),
    .lane1_valid        (lane1_valid),
    .lane1_data         (lane1_data),
    .parity_error_count (parity_error_count),
    .tag_error_count    (tag_error_count)
  );

  // reciprocal
  lisr_reciprocal u_reciprocal (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .w_valid     (w_valid),
    .w_quad      (w_quad),
    .w_half      (w_half),
    .w_data      (w_data)
  );

  // sample builder and ticket table
  logic [4:0] lookup_ticket;
  logic [1:0] lookup_core;
  logic [6:0] lookup_dest;
  logic [3:0] lookup_mask;
  logic [4:0] lookup_quad;
  logic [4:0] credit_ticket;

  lisr_sample_builder u_sample_builder (
    .clk            (clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .lane0_valid    (lane0_valid),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_data     (lane1_data),
    .texreq_valid   (texreq_valid),
    .texreq_data    (texreq_data),
    .lookup_ticket  (lookup_ticket),
    .lookup_core    (lookup_core),
    .lookup_dest    (lookup_dest),
    .lookup_mask    (lookup_mask),
    .lookup_quad    (lookup_quad),
    .release_valid  (credit_return),
    .release_ticket (credit_ticket)
  );

  // merge
  logic [3:0]       rfwrite_valid;
  logic [4*144-1:0] rfwrite_data;

  lisr_merge u_merge (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .lane0_valid   (lane0_valid),
    .lane0_data    (lane0_data),
    .lane1_valid   (lane1_valid),
    .lane1_data    (lane1_data),
    .rfwrite_valid (rfwrite_valid),
    .rfwrite_data  (rfwrite_data),
    .texret_valid  (texret_valid),
    .texret_ready  (texret_ready),
    .texret_data   (texret_data),
    .hold_req      (hold_req),
    .credit_return (credit_return),
    .credit_ticket (credit_ticket),
    .lookup_ticket (lookup_ticket),
    .lookup_core   (lookup_core),
    .lookup_dest   (lookup_dest),
    .lookup_mask   (lookup_mask),
    .lookup_quad   (lookup_quad)
  );

  assign rfwrite0_valid = rfwrite_valid[0];
  assign rfwrite1_valid = rfwrite_valid[1];
  assign rfwrite2_valid = rfwrite_valid[2];
  assign rfwrite3_valid = rfwrite_valid[3];
  assign rfwrite0_data = rfwrite_data[0*144 +: 144];
  assign rfwrite1_data = rfwrite_data[1*144 +: 144];
  assign rfwrite2_data = rfwrite_data[2*144 +: 144];
  assign rfwrite3_data = rfwrite_data[3*144 +: 144];

  // control ring
  lisr_ring #(.NUM_BANKS(NUM_BANKS)) u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .parity_error_count (parity_error_count),
    .tag_error_count    (tag_error_count),
    .w_error_count      (w_error_count),
    .slot_error_count   (slot_error_count),
    .setup_slot_error   (setup_slot_error)
  );

  // top scan chains are stitched after synthesis
  assign scan_out[36:32] = 5'b0;

endmodule
