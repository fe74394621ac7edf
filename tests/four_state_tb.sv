`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_SETTLE = 8;
  localparam int UNKNOWN_CYCLES = 12;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 160;
  localparam int SHOWN_LIMIT = 20;

  // a flat entry with c = 1.0 and this tag at slot 9 (bank 1, entry 1)
  localparam logic [10:0] PROBE_SLOT = 11'd9;
  localparam logic [15:0] PROBE_TAG = 16'h5A3C;
  localparam logic [31:0] PROBE_C = 32'h3F80_0000;
  localparam logic [143:0] PROBE_WRITE = {5'd3, 4'hF, 7'd42, {4{PROBE_C}}};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic         rst_n;
  logic         ring_rst_n;
  logic [3:0]   issue_valid;
  logic [63:0]  issue_data [4];
  wire  [3:0]   issue_ready;
  wire  [3:0]   rfwrite_valid;
  wire  [143:0] rfwrite_data [4];
  wire          texreq_valid;
  wire  [335:0] texreq_data;
  logic         texret_valid;
  wire          texret_ready;
  logic [271:0] texret_data;
  logic         setup_valid;
  wire          setup_ready;
  logic [10:0]  setup_slot;
  logic [127:0] setup_data;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [36:0]  scan_out;

  lisr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .issue0_valid   (issue_valid[0]),
    .issue0_ready   (issue_ready[0]),
    .issue0_data    (issue_data[0]),
    .issue1_valid   (issue_valid[1]),
    .issue1_ready   (issue_ready[1]),
    .issue1_data    (issue_data[1]),
    .issue2_valid   (issue_valid[2]),
    .issue2_ready   (issue_ready[2]),
    .issue2_data    (issue_data[2]),
    .issue3_valid   (issue_valid[3]),
    .issue3_ready   (issue_ready[3]),
    .issue3_data    (issue_data[3]),
    .rfwrite0_valid (rfwrite_valid[0]),
    .rfwrite0_data  (rfwrite_data[0]),
    .rfwrite1_valid (rfwrite_valid[1]),
    .rfwrite1_data  (rfwrite_data[1]),
    .rfwrite2_valid (rfwrite_valid[2]),
    .rfwrite2_data  (rfwrite_data[2]),
    .rfwrite3_valid (rfwrite_valid[3]),
    .rfwrite3_data  (rfwrite_data[3]),
    .texreq_valid   (texreq_valid),
    .texreq_data    (texreq_data),
    .texret_valid   (texret_valid),
    .texret_ready   (texret_ready),
    .texret_data    (texret_data),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready),
    .setup_slot     (setup_slot),
    .setup_data     (setup_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (37'b0),
    .scan_out       (scan_out)
  );

  int  failures = 0;
  int  core_checks = 0;
  int  ring_checks = 0;
  int  writes_seen = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;
  bit  data_known = 1'b0;
  bit  ring_reset_done = 1'b0;

  int unknown_count [12];

  function automatic string output_name(input int index);
    case (index)
      0, 1, 2, 3: return $sformatf("issue%0d_ready", index);
      4, 5, 6, 7: return $sformatf("rfwrite%0d_valid", index - 4);
      8: return "texreq_valid";
      9: return "texret_ready";
      10: return "setup_ready";
      default: return "ring_out_valid";
    endcase
  endfunction

  task automatic check_known(input int index, input logic value);
    if ($isunknown(value)) begin
      failures++;
      unknown_count[index]++;
      if (failures <= SHOWN_LIMIT) begin
        $display("unknown %s = %b at %0.3f ns", output_name(index), value, $realtime);
      end
    end
  endtask

  function automatic logic [63:0] random_word64();
    return {$urandom, $urandom};
  endfunction

  // control outputs of the core domain
  always @(posedge clk) begin
    if (core_checking) begin
      core_checks++;
      for (int p = 0; p < 4; p++) begin
        check_known(p, issue_ready[p]);
        check_known(4 + p, rfwrite_valid[p]);
        if (rfwrite_valid[p] === 1'b1) begin
          writes_seen++;
          if (p != 0 || rfwrite_data[p] !== PROBE_WRITE) begin
            failures++;
            $display("rfwrite%0d wrote %h, expected %h on rfwrite0", p, rfwrite_data[p], PROBE_WRITE);
          end
        end
      end
      check_known(8, texreq_valid);
      check_known(9, texret_ready);
      check_known(10, setup_ready);
    end
  end

  // control output of the ring domain
  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      check_known(11, ring_out_valid);
    end
  end

  // data inputs are unknown before reset and random from then on
  always @(posedge clk) begin
    if (data_known) begin
      for (int p = 0; p < 4; p++) begin
        if (!issue_valid[p]) issue_data[p] <= random_word64();
      end
      if (!setup_valid) begin
        setup_slot <= 11'($urandom);
        setup_data <= {random_word64(), random_word64()};
      end
      texret_data <= {16'($urandom), random_word64(), random_word64(), random_word64(), random_word64()};
    end
  end

  always @(posedge ring_clk) begin
    if (data_known && !ring_in_valid) ring_in_data <= $urandom;
  end

  function automatic logic [127:0] flat_entry(logic [15:0] tag, logic [31:0] c);
    logic [111:0] payload;
    logic [15:0]  parity;
    payload = {tag, c, 32'd0, 32'd0};
    for (int k = 0; k < 16; k++) begin
      parity[k] = 1'b0;
      for (int g = 0; g < 7; g++) parity[k] ^= payload[k + 16 * g];
    end
    return {parity, payload};
  endfunction

  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  initial begin
    logic [63:0] request;
    int          waited;
    real         reset_start;

    for (int i = 0; i < 12; i++) unknown_count[i] = 0;

    // power-up: every input unknown except the mode pin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    issue_valid = 'x;
    for (int p = 0; p < 4; p++) issue_data[p] = 'x;
    texret_valid = 1'bx;
    texret_data = 'x;
    setup_valid = 1'bx;
    setup_slot = 'x;
    setup_data = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // both resets at their minimum length, the ring reset inside the core reset
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    reset_start = $realtime;
    issue_valid = '0;
    texret_valid = 1'b0;
    setup_valid = 1'b0;
    data_known = 1'b1;
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        @(posedge ring_clk);
        #(0.1);
        ring_checking = 1'b1;
        repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reset_done = 1'b1;
      end
      begin
        repeat (RESET_SETTLE) @(posedge clk);
        #(CLK_PERIOD * 0.1);
        core_checking = 1'b1;
      end
    join
    wait (ring_reset_done);
    #(reset_start + CLK_PERIOD * RESET_CYCLES - $realtime);
    $display("resets applied: rst_n low for %0d clk cycles, ring_rst_n low for %0d ring cycles",
             RESET_CYCLES, RING_RESET_CYCLES);
    rst_n = 1'b1;

    // idle after reset
    repeat (IDLE_CYCLES) @(posedge clk);

    // first transfers: a setup write, its position request and a ring read of ID
    @(negedge clk);
    setup_valid = 1'b1;
    setup_slot = PROBE_SLOT;
    setup_data = flat_entry(PROBE_TAG, PROBE_C);
    waited = 0;
    while (setup_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    setup_valid = 1'b0;

    repeat (10) @(posedge clk);
    request = '0;
    request[1] = 1'b1;
    request[6:2] = 5'd3;
    request[18:15] = 4'hF;
    request[29:19] = PROBE_SLOT;
    request[39:33] = 7'd42;
    request[55:40] = PROBE_TAG;
    @(negedge clk);
    issue_valid[0] = 1'b1;
    issue_data[0] = request;
    waited = 0;
    while (issue_ready[0] !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    issue_valid[0] = 1'b0;

    ring_word(32'h0000_0000);
    ring_word($urandom);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    repeat (TRAFFIC_CYCLES) @(posedge clk);
    core_checking = 1'b0;
    ring_checking = 1'b0;

    $display("%0d core-cycle checks of 11 outputs, %0d ring-cycle checks of ring_out_valid, %0d register-file writes",
             core_checks, ring_checks, writes_seen);
    for (int i = 0; i < 12; i++) begin
      if (unknown_count[i] != 0) begin
        $display("%s unknown in %0d checks", output_name(i), unknown_count[i]);
      end
    end
    if (writes_seen != 1) begin
      failures++;
      $display("the request after reset gave %0d register-file writes, expected 1", writes_seen);
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: no control output of lisr_top unknown after reset");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control values or wrong writes", failures);
    end
    $finish;
  end

endmodule
