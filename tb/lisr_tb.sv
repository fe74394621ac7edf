`timescale 1ns/1ps

module lisr_tb;

  localparam int MAX_SETUP = 4096;
  localparam int MAX_ISSUE = 4096;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_TEXREQ = 4096;
  localparam int MAX_WRITES = 65536;
  localparam int MAX_PACKETS = 4096;
  localparam int BANKS = 8;
  localparam int TICKETS = 32;
  localparam int SETUP_TO_ISSUE = 8;
  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_SETTLE = 8;
  localparam int CONTROL_SETTLE = 10;
  localparam int SPEC_LATENCY = 16;
  localparam int MAX_LATENCY = 16;
  localparam int SAMPLE_LATENCY = 19;
  localparam int STARVATION_CYCLES = 8;
  localparam int ROTATION_CYCLES = 8;
  localparam int ACCEPT_TO_DISPATCH = 2;
  localparam int DISPATCH_TO_WRITE = SPEC_LATENCY - ACCEPT_TO_DISPATCH;
  localparam int DISPATCH_TO_REQUEST = SAMPLE_LATENCY - ACCEPT_TO_DISPATCH;
  localparam int RESET_EDGES = 4;
  localparam int TIMED_BARRIER = 64;
  localparam int W_READY_CYCLES = 10;
  localparam int RESERVE_CYCLES = 16;
  localparam int MAX_PENDING = 64;
  localparam int NO_DISPATCH = -1000000;
  localparam int STALL_LIMIT = 2000;
  localparam int QUIET_CYCLES = 40;
  localparam int BURST_RETURNS = 8;
  localparam real RING_PERIOD = 10.0;
  localparam real MIN_COMPONENTS_PER_CYCLE = 16.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_PARITY = 8'h02;
  localparam logic [7:0] ADDRESS_TAG = 8'h03;
  localparam logic [7:0] ADDRESS_W = 8'h04;
  localparam logic [7:0] ADDRESS_SLOT = 8'h05;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4C49_5352;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0007;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_2048;

  // probe entries and requests
  localparam logic [10:0] PROBE_SLOT_GOOD = 11'd2000;
  localparam logic [10:0] PROBE_SLOT_BAD = 11'd2001;
  localparam logic [10:0] HELD_SLOT_ISSUE = 11'd1998;
  localparam logic [10:0] HELD_SLOT_SETUP = 11'd1999;
  localparam logic [15:0] PROBE_TAG_GOOD = 16'h1234;
  localparam logic [15:0] PROBE_TAG_BAD = 16'h4321;
  localparam logic [31:0] PROBE_C_GOOD = 32'h4040_0000;
  localparam logic [31:0] PROBE_C_BAD = 32'hC0A0_0000;
  localparam logic [31:0] HELD_C_ISSUE = 32'h4128_0000;
  localparam logic [31:0] HELD_C_SETUP = 32'hC2F6_8000;
  localparam logic [10:0] SAMPLE_SLOT = 11'd1989;
  localparam logic [31:0] SAMPLE_C_POSITION = 32'h3F80_0000;
  localparam logic [31:0] SAMPLE_C_S = 32'h4049_0FDB;
  localparam logic [31:0] SAMPLE_C_T = 32'hC02D_F854;
  localparam logic [10:0] FLOOD_SLOT = 11'd1976;
  localparam int FLOOD_REQUESTS = 2048;
  localparam logic [10:0] READY_SLOT = 11'd200;
  localparam int COUNTER_MAX = 32'hFFFF;

  typedef struct packed {
    logic        valid;
    logic        reset_n;
    logic [31:0] data;
    logic [15:0] id;
    logic        position;
  } ring_word_t;

  string test_name = "";
  int seed = 1;
  int error_count = 0;
  real clk_period = 1.176;
  real ring_phase = 3.3;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the ring clock gets an odd phase that differs between runs
  initial begin
    string name;
    int hash;
    name = "";
    hash = 7;
    void'($value$plusargs("test=%s", name));
    for (int i = 0; i < name.len(); i++) begin
      hash = hash * 31 + int'(name[i]);
    end
    ring_phase = 1.013 + real'((hash & 32'h7fff_ffff) % 797) / 97.0;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // pins
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         bench_reset = 1'b1;
  logic [3:0]   issue_valid = '0;
  logic [63:0]  issue_data [4] = '{default: '0};
  wire  [3:0]   issue_ready;
  wire  [3:0]   rfwrite_valid;
  wire  [143:0] rfwrite_data [4];
  wire          texreq_valid;
  wire  [335:0] texreq_data;
  logic         texret_valid = 1'b0;
  wire          texret_ready;
  logic [271:0] texret_data = '0;
  logic         setup_valid = 1'b0;
  wire          setup_ready;
  logic [10:0]  setup_slot = '0;
  logic [127:0] setup_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [36:0]  scan_out;

  lisr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .issue0_valid   (issue_valid[0] & ~bench_reset),
    .issue0_ready   (issue_ready[0]),
    .issue0_data    (issue_data[0]),
    .issue1_valid   (issue_valid[1] & ~bench_reset),
    .issue1_ready   (issue_ready[1]),
    .issue1_data    (issue_data[1]),
    .issue2_valid   (issue_valid[2] & ~bench_reset),
    .issue2_ready   (issue_ready[2]),
    .issue2_data    (issue_data[2]),
    .issue3_valid   (issue_valid[3] & ~bench_reset),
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
    .texret_valid   (texret_valid & ~bench_reset),
    .texret_ready   (texret_ready),
    .texret_data    (texret_data),
    .setup_valid    (setup_valid & ~bench_reset),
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

  // case storage
  int           case_count [10] = '{default: 0};
  logic [31:0]  count_load [10];
  logic [15:0]  counter_load [4];
  logic [15:0]  counter_expect [4] = '{default: '0};
  logic [151:0] setup_line [MAX_SETUP];
  logic [71:0]  issue_load [MAX_ISSUE];
  logic [72:0]  issue_line [4][MAX_ISSUE];
  logic [147:0] expect_load [MAX_EXPECT];
  logic [147:0] expect_line [4][MAX_EXPECT];
  bit           expect_used [4][MAX_EXPECT];
  logic [336:0] texreq_line [MAX_TEXREQ];
  bit           texreq_used [MAX_TEXREQ];

  int setup_count = 0;
  int issue_count [4] = '{default: 0};
  int expect_count [4] = '{default: 0};
  int texreq_count = 0;
  int setup_last_upto [256];
  int issue_last_below [4][256];

  // progress
  int cycle = 0;
  int progress_cycle = 0;
  int setup_next = 0;
  int issue_next [4] = '{default: 0};
  int setup_accept_cycle [MAX_SETUP];
  int expect_seen [4] = '{default: 0};
  int expect_first_open [4] = '{default: 0};
  int texreq_seen = 0;
  int texreq_first_open = 0;
  int texret_done = 0;
  int write_total = 0;
  int write_cycle [MAX_WRITES];
  logic [3:0] writes_at [MAX_WRITES];
  int last_write_cycle = 0;
  int last_accept_cycle = 0;

  // cycles seen at the ports, for the tests that time single dispatches
  int rotation_origin = 0;
  int issue_accept_cycle [4][MAX_ISSUE];
  int written_at [4][128];
  int texture_request_at [128];
  int texture_return_at [128];
  int outstanding_at_target = 0;

  // stimulus settings
  bit traffic_on = 1'b0;
  bit latency_mode = 1'b0;
  int setup_gap_percent = 0;
  int issue_gap_percent = 0;
  int texret_gap_percent = 0;
  int texture_delay_min = 1;
  int texture_delay_max = 24;
  bit texture_hold = 1'b0;
  bit texture_in_order = 1'b0;
  bit burst_mode = 1'b0;
  int issue_barrier_open = 255;

  // attributes that must be written within a bound while no ticket credit is free
  bit         bound_armed = 1'b0;
  bit [3:0]   bound_open = '0;
  bit [3:0]   bound_seen = '0;
  int         bound_accept [4];
  logic [4:0] bound_quad [4];
  logic [6:0] bound_register [4];

  // components followed by the starvation check, oldest first on each port
  typedef struct packed {
    int         request;
    int         index;
    logic       position;
    logic [4:0] quad;
    logic [6:0] destination;
    int         bank;
    int         accept;
    int         dispatch;
  } component_t;

  bit         starvation_armed = 1'b0;
  component_t pending [4][MAX_PENDING];
  int         pending_count [4] = '{default: 0};
  int         request_number [4] = '{default: 0};
  int         position_dispatch [32][4];
  bit         oldest_valid [4] = '{default: 1'b0};
  bit         oldest_late [4] = '{default: 1'b0};
  int         oldest_request [4];
  int         oldest_index [4];
  int         oldest_since [4];
  int         oldest_extra [4];
  bit         reserve_valid [4] = '{default: 1'b0};
  int         reserve_request [4];
  int         reserve_since [4];
  int         timed_count [4] = '{default: 0};
  int         longest_wait [4] = '{default: 0};
  int         late_count = 0;
  int         reserve_cycles = 0;
  int         early_count = 0;

  // texture unit
  bit           ticket_busy [TICKETS] = '{default: 1'b0};
  logic [255:0] ticket_coordinates [TICKETS];
  int           ticket_due [TICKETS] = '{default: 0};
  int           ticket_texture [TICKETS] = '{default: 0};
  int           tickets_outstanding = 0;
  int           tickets_full_cycle = -1;
  bit           texret_offered = 1'b0;
  int           texret_ticket = 0;
  int           texreq_after_hold = 0;
  logic [1:0]   ticket_owed [TICKETS] = '{default: '0};
  logic [3:0]   ticket_mask [TICKETS];
  int           ticket_return_cycle [TICKETS] = '{default: 0};
  int           ticket_first_cycle [TICKETS] = '{default: 0};
  int           ticket_done_cycle [TICKETS] = '{default: 0};
  int           ticket_first_port [TICKETS];
  logic [6:0]   ticket_first_register [TICKETS];
  logic [4:0]   ticket_first_quad [TICKETS];

  // latency measurement
  bit          latency_pending = 1'b0;
  int          latency_port = 0;
  int          latency_accept = 0;
  logic [63:0] latency_request = '0;
  int          bank_latency [BANKS] = '{default: -1};
  int          position_latency [BANKS] = '{default: -1};
  int          sample_latency = -1;

  // reset monitor
  int reset_low_edges = 0;
  bit reset_acted = 1'b0;
  int reset_fall_cycle = 0;
  real reset_fall_time = 0.0;

  bit setup_offered = 1'b0;
  bit [3:0] issue_offered = '0;

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic logic [127:0] random_word128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR test=%s cycle=%0d time=%0t: %s", test_name, cycle, $realtime, message);
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // $finish lets the time step complete, so the calling process is parked to keep it from going on
  task automatic abort_run(input string message);
    report_error(message);
    finish_run();
    wait (1'b0);
  endtask

  function automatic logic [127:0] with_parity(logic [111:0] payload);
    logic [15:0] parity;
    for (int k = 0; k < 16; k++) begin
      parity[k] = 1'b0;
      for (int g = 0; g < 7; g++) begin
        parity[k] ^= payload[k + 16 * g];
      end
    end
    return {parity, payload};
  endfunction

  function automatic logic [255:0] texels_for(logic [255:0] coordinates);
    logic [255:0] texels;
    for (int p = 0; p < 4; p++) begin
      texels[64 * p +: 16] = coordinates[64 * p + 16 +: 16];
      texels[64 * p + 16 +: 16] = coordinates[64 * p + 48 +: 16];
      texels[64 * p + 32 +: 16] = coordinates[64 * p +: 16];
      texels[64 * p + 48 +: 16] = coordinates[64 * p + 32 +: 16];
    end
    return texels;
  endfunction

  function automatic string kind_name(logic [63:0] request);
    if (request[0]) begin
      return "sample";
    end
    return request[1] ? "position" : "attribute";
  endfunction

  function automatic string describe_write(logic [143:0] word);
    return $sformatf("reg %0d mask %h quad %0d values %h %h %h %h", word[134:128], word[138:135],
                     word[143:139], word[127:96], word[95:64], word[63:32], word[31:0]);
  endfunction

  // case loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic clear_case();
    setup_count = 0;
    texreq_count = 0;
    setup_next = 0;
    texreq_seen = 0;
    texreq_first_open = 0;
    texret_done = 0;
    write_total = 0;
    for (int p = 0; p < 4; p++) begin
      issue_count[p] = 0;
      expect_count[p] = 0;
      issue_next[p] = 0;
      expect_seen[p] = 0;
      expect_first_open[p] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      counter_expect[k] = '0;
    end
    tickets_full_cycle = -1;
    texreq_after_hold = 0;
  endtask

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      abort_run($sformatf("vector file %s is missing", path));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    clear_case();

    require_file({folder, "count.hex"});
    for (int i = 0; i < 10; i++) begin
      count_load[i] = '1;
    end
    $readmemh({folder, "count.hex"}, count_load);
    for (int i = 0; i < 10; i++) begin
      case_count[i] = int'(count_load[i]);
    end
    if (count_load[9] === '1 || case_count[0] > MAX_SETUP || case_count[9] > MAX_TEXREQ) begin
      abort_run($sformatf("%scount.hex is short or out of range", folder));
    end

    setup_count = case_count[0];
    for (int i = 0; i < MAX_SETUP; i++) begin
      setup_line[i] = '1;
    end
    if (setup_count > 0) begin
      require_file({folder, "setup.hex"});
      $readmemh({folder, "setup.hex"}, setup_line);
      if (setup_line[setup_count - 1] === '1 || (setup_count < MAX_SETUP && setup_line[setup_count] !== '1)) begin
        abort_run($sformatf("%ssetup.hex does not hold %0d lines", folder, setup_count));
      end
    end

    for (int p = 0; p < 4; p++) begin
      issue_count[p] = case_count[1 + p];
      expect_count[p] = case_count[5 + p];
      if (issue_count[p] > MAX_ISSUE || expect_count[p] > MAX_EXPECT) begin
        abort_run($sformatf("%scount.hex: port %0d is too large for the bench", folder, p));
      end

      for (int i = 0; i < MAX_ISSUE; i++) begin
        issue_load[i] = '1;
      end
      if (issue_count[p] > 0) begin
        require_file($sformatf("%sissue%0d.hex", folder, p));
        $readmemh($sformatf("%sissue%0d.hex", folder, p), issue_load);
        if (issue_load[issue_count[p] - 1] === '1 || issue_load[issue_count[p]] !== '1) begin
          abort_run($sformatf("%sissue%0d.hex does not hold %0d lines", folder, p, issue_count[p]));
        end
      end
      for (int i = 0; i < issue_count[p]; i++) begin
        issue_line[p][i] = {1'b0, issue_load[i]};
      end

      for (int i = 0; i < MAX_EXPECT; i++) begin
        expect_load[i] = '1;
      end
      if (expect_count[p] > 0) begin
        require_file($sformatf("%sexpect%0d.hex", folder, p));
        $readmemh($sformatf("%sexpect%0d.hex", folder, p), expect_load);
        if (expect_load[expect_count[p] - 1] === '1 || expect_load[expect_count[p]] !== '1) begin
          abort_run($sformatf("%sexpect%0d.hex does not hold %0d lines", folder, p, expect_count[p]));
        end
      end
      for (int i = 0; i < expect_count[p]; i++) begin
        expect_line[p][i] = expect_load[i];
        expect_used[p][i] = 1'b0;
      end
    end

    texreq_count = case_count[9];
    for (int i = 0; i < MAX_TEXREQ; i++) begin
      texreq_line[i] = '1;
      texreq_used[i] = 1'b0;
    end
    if (texreq_count > 0) begin
      require_file({folder, "texreq.hex"});
      $readmemh({folder, "texreq.hex"}, texreq_line);
      if (texreq_line[texreq_count - 1] === '1 || texreq_line[texreq_count] !== '1) begin
        abort_run($sformatf("%stexreq.hex does not hold %0d lines", folder, texreq_count));
      end
    end

    require_file({folder, "counters.hex"});
    for (int k = 0; k < 4; k++) begin
      counter_load[k] = '1;
    end
    $readmemh({folder, "counters.hex"}, counter_load);
    for (int k = 0; k < 4; k++) begin
      counter_expect[k] = counter_load[k];
    end

    build_barriers();
    $display("case %s: %0d setup writes, %0d %0d %0d %0d requests, %0d %0d %0d %0d writes, %0d texture requests",
             name, setup_count, issue_count[0], issue_count[1], issue_count[2], issue_count[3],
             expect_count[0], expect_count[1], expect_count[2], expect_count[3], texreq_count);
  endtask

  // barrier tables
  task automatic build_barriers();
    int barrier;
    for (int k = 0; k < 256; k++) begin
      setup_last_upto[k] = -1;
      for (int p = 0; p < 4; p++) begin
        issue_last_below[p][k] = -1;
      end
    end
    for (int i = 0; i < setup_count; i++) begin
      barrier = int'(setup_line[i][151:144]);
      for (int k = barrier; k < 256; k++) begin
        setup_last_upto[k] = i;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < issue_count[p]; i++) begin
        barrier = int'(issue_line[p][i][71:64]);
        for (int k = barrier + 1; k < 256; k++) begin
          issue_last_below[p][k] = i;
        end
      end
    end
  endtask

  // bench-made lines
  task automatic add_setup(input logic [10:0] slot, input logic [127:0] entry);
    setup_line[setup_count] = {8'd0, 5'd0, slot, entry};
    setup_count++;
  endtask

  task automatic add_issue(input int port, input logic [63:0] request);
    issue_line[port][issue_count[port]] = {1'b0, 8'd0, request};
    issue_count[port]++;
  endtask

  // a request that reads an entry written before the last core reset needs no barrier
  task automatic prepend_issue(input int port, input logic [63:0] request);
    for (int i = issue_count[port]; i > 0; i--) begin
      issue_line[port][i] = issue_line[port][i - 1];
    end
    issue_line[port][0] = {1'b1, 8'd0, request};
    issue_count[port]++;
  endtask

  task automatic prepend_setup(input logic [10:0] slot, input logic [127:0] entry);
    for (int i = setup_count; i > 0; i--) begin
      setup_line[i] = setup_line[i - 1];
    end
    setup_line[0] = {8'd0, 5'd0, slot, entry};
    setup_count++;
  endtask

  task automatic add_expect(input int port, input logic [143:0] word, input bit value_check);
    expect_line[port][expect_count[port]] = {3'd0, value_check, word};
    expect_used[port][expect_count[port]] = 1'b0;
    expect_count[port]++;
  endtask

  function automatic logic [63:0] make_request(bit sample, bit position, int quad, int quad_x, int quad_y,
                                               int mask, int slot, int count, int dest, int tag);
    logic [63:0] request;
    request = '0;
    request[0] = sample;
    request[1] = position;
    request[6:2] = quad[4:0];
    request[10:7] = quad_x[3:0];
    request[14:11] = quad_y[3:0];
    request[18:15] = mask[3:0];
    request[29:19] = slot[10:0];
    request[32:30] = count[2:0];
    request[39:33] = dest[6:0];
    request[55:40] = tag[15:0];
    return request;
  endfunction

  // barrier rules
  function automatic bit issue_barrier_ok(int port, int index);
    int last;
    if (int'(issue_line[port][index][71:64]) > issue_barrier_open) begin
      return 1'b0;
    end
    if (issue_line[port][index][72]) begin
      return 1'b1;
    end
    last = setup_last_upto[issue_line[port][index][71:64]];
    if (last < 0) begin
      return 1'b1;
    end
    if (setup_next <= last) begin
      return 1'b0;
    end
    return cycle + 1 - setup_accept_cycle[last] >= SETUP_TO_ISSUE;
  endfunction

  // a setup write waits for the requests of earlier barriers, so it never overtakes their acceptance
  function automatic bit setup_barrier_ok(int index);
    int barrier;
    barrier = int'(setup_line[index][151:144]);
    for (int p = 0; p < 4; p++) begin
      if (issue_next[p] <= issue_last_below[p][barrier]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // one request at a time on an idle core, lowest barrier first
  function automatic bit issue_turn_ok(int port);
    int best;
    int best_barrier;
    if (!latency_mode) begin
      return 1'b1;
    end
    if (latency_pending || cycle - last_accept_cycle < 40 || cycle - last_write_cycle < 20) begin
      return 1'b0;
    end
    best = -1;
    best_barrier = 256;
    for (int p = 0; p < 4; p++) begin
      if (issue_next[p] < issue_count[p] && int'(issue_line[p][issue_next[p]][71:64]) < best_barrier) begin
        best = p;
        best_barrier = int'(issue_line[p][issue_next[p]][71:64]);
      end
    end
    return best == port;
  endfunction

  // one-component attributes accepted while the credits are out
  task automatic track_bound_accept(input int port, input logic [63:0] request);
    if (request[0] || request[1] || request[32:30] != 3'd0) begin
      return;
    end
    if (bound_open[port]) begin
      report_error($sformatf("issue%0d: a second attribute accepted while the credits are out", port));
    end
    bound_open[port] = 1'b1;
    bound_seen[port] = 1'b1;
    bound_accept[port] = cycle;
    bound_quad[port] = request[6:2];
    bound_register[port] = request[39:33];
  endtask

  task automatic track_bound_write(input int port, input logic [143:0] word);
    if (bound_open[port] && word[143:139] == bound_quad[port] && word[134:128] == bound_register[port]) begin
      $display("credits out: port %0d attribute written %0d cycles after its request", port,
               cycle - bound_accept[port]);
      bound_open[port] = 1'b0;
    end
  endtask

  task automatic check_bound_overdue();
    for (int p = 0; p < 4; p++) begin
      if (bound_open[p] && cycle - bound_accept[p] > SPEC_LATENCY + STARVATION_CYCLES) begin
        report_error($sformatf("rfwrite%0d: attribute not written within %0d cycles while its sample waits for a credit",
                               p, SPEC_LATENCY + STARVATION_CYCLES));
        bound_open[p] = 1'b0;
      end
    end
  endtask

  // starvation bound
  task automatic starvation_arm();
    for (int p = 0; p < 4; p++) begin
      pending_count[p] = 0;
      oldest_valid[p] = 1'b0;
      oldest_late[p] = 1'b0;
      reserve_valid[p] = 1'b0;
      timed_count[p] = 0;
      longest_wait[p] = 0;
    end
    for (int q = 0; q < 32; q++) begin
      for (int k = 0; k < 4; k++) begin
        position_dispatch[q][k] = NO_DISPATCH;
      end
    end
    late_count = 0;
    reserve_cycles = 0;
    early_count = 0;
    starvation_armed = 1'b1;
  endtask

  task automatic starvation_disarm(input string name, input logic [3:0] ports);
    int longest;
    int port;
    starvation_armed = 1'b0;
    longest = 0;
    port = 0;
    for (int p = 0; p < 4; p++) begin
      if (longest_wait[p] > longest) begin
        longest = longest_wait[p];
        port = p;
      end
      if (ports[p] && timed_count[p] == 0) begin
        report_error($sformatf("%s: no component of sub-core %0d was timed against the starvation bound", name, p));
      end
      if (pending_count[p] != 0) begin
        report_error($sformatf("%s: %0d components of sub-core %0d never written", name, pending_count[p], p));
      end
    end
    $display("starvation bound on %s: %0d %0d %0d %0d components timed, longest wait %0d cycles (sub-core %0d), %0d late, %0d cycles with a possible position reservation, %0d attributes dispatched in the tenth cycle after their position",
             name, timed_count[0], timed_count[1], timed_count[2], timed_count[3], longest, port, late_count,
             reserve_cycles, early_count);
  endtask

  task automatic note_accept(input int port, input logic [63:0] request);
    component_t component;
    if (request[0]) begin
      report_error($sformatf("issue%0d: a sample was accepted, which the starvation check does not model", port));
      return;
    end
    // no abort here, since a task that can wait would turn the issue driver into a process that samples late
    for (int k = 0; k <= int'(request[32:30]); k++) begin
      if (pending_count[port] >= MAX_PENDING) begin
        report_error($sformatf("starvation check: more than %0d components pending on sub-core %0d", MAX_PENDING, port));
        return;
      end
      component.request = request_number[port];
      component.index = k;
      component.position = request[1] && k == 0;
      component.quad = request[6:2];
      component.destination = request[39:33] + 7'(k);
      component.bank = (int'(request[29:19]) + k) % BANKS;
      component.accept = cycle;
      component.dispatch = NO_DISPATCH;
      pending[port][pending_count[port]] = component;
      pending_count[port]++;
    end
    request_number[port]++;
  endtask

  task automatic note_write(input int port, input logic [143:0] word);
    int dispatch;
    dispatch = cycle - DISPATCH_TO_WRITE;
    for (int i = 0; i < pending_count[port]; i++) begin
      if (pending[port][i].dispatch == NO_DISPATCH && pending[port][i].quad == word[143:139] &&
          pending[port][i].destination == word[134:128]) begin
        if (dispatch < pending[port][i].accept + ACCEPT_TO_DISPATCH) begin
          report_error($sformatf("rfwrite%0d: reg %0d quad %0d written %0d cycles after its request, fewer than %0d",
                                 port, word[134:128], word[143:139], cycle - pending[port][i].accept, SPEC_LATENCY));
        end
        pending[port][i].dispatch = dispatch;
        if (pending[port][i].position) begin
          for (int k = 3; k > 0; k--) begin
            position_dispatch[word[143:139]][k] = position_dispatch[word[143:139]][k - 1];
          end
          position_dispatch[word[143:139]][0] = dispatch;
        end
        return;
      end
    end
    report_error($sformatf("rfwrite%0d: reg %0d quad %0d matches no component that the starvation check follows",
                           port, word[134:128], word[143:139]));
  endtask

  function automatic int last_position(logic [4:0] quad, int moment);
    for (int k = 0; k < 4; k++) begin
      if (position_dispatch[quad][k] < moment) begin
        return position_dispatch[quad][k];
      end
    end
    return NO_DISPATCH;
  endfunction

  // older components count as eligible from the earliest cycle that either reading of the w-ready time allows
  // (the tenth cycle after the position's dispatch, or the eleventh with the two-cycle allocation), and the
  // timed one from the latest, so that neither reading can fail the check by itself
  function automatic bit can_dispatch(int port, int i, int moment, bit latest);
    component_t component;
    int ready;
    int last;
    component = pending[port][i];
    ready = latest ? W_READY_CYCLES + 1 : W_READY_CYCLES;
    if (component.dispatch != NO_DISPATCH && component.dispatch < moment) begin
      return 1'b0;
    end
    if (moment < component.accept + ACCEPT_TO_DISPATCH) begin
      return 1'b0;
    end
    for (int j = 0; j < i; j++) begin
      if (pending[port][j].quad == component.quad &&
          (pending[port][j].dispatch == NO_DISPATCH || pending[port][j].dispatch >= moment)) begin
        if (component.position && pending[port][j].request != component.request) begin
          return 1'b0;
        end
        if (!component.position && pending[port][j].position) begin
          return 1'b0;
        end
      end
    end
    last = last_position(component.quad, moment);
    if (last == NO_DISPATCH) begin
      return component.position || !latest;
    end
    return moment >= last + ready;
  endfunction

  // positions are not timed. one that has been eligible for 14 cycles, two short of the reservation to cover
  // both readings of eligibility, may hold its bank, and each such cycle gives the other sub-cores' components
  // on that bank eight cycles more. samples and texel writes are not modelled, so a sample accepted while the
  // check is armed fails the run
  task automatic judge_starvation(input int moment);
    int reserved [4];
    int first;
    component_t component;
    bit same;

    // possible position reservations
    for (int q = 0; q < 4; q++) begin
      reserved[q] = -1;
      first = -1;
      for (int i = 0; i < pending_count[q] && first < 0; i++) begin
        if (pending[q][i].position && can_dispatch(q, i, moment, 1'b0)) begin
          first = i;
        end
      end
      if (first < 0) begin
        reserve_valid[q] = 1'b0;
      end else begin
        if (!reserve_valid[q] || reserve_request[q] != pending[q][first].request) begin
          reserve_valid[q] = 1'b1;
          reserve_request[q] = pending[q][first].request;
          reserve_since[q] = moment;
        end
        if (moment - reserve_since[q] >= RESERVE_CYCLES - 2) begin
          reserved[q] = pending[q][first].bank;
          reserve_cycles++;
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      first = -1;
      for (int i = 0; i < pending_count[p] && first < 0; i++) begin
        if (can_dispatch(p, i, moment, 1'b0)) begin
          first = i;
        end
      end
      for (int i = 0; i < pending_count[p]; i++) begin
        if (pending[p][i].dispatch == moment && !pending[p][i].position && !can_dispatch(p, i, moment, 1'b1)) begin
          early_count++;
        end
      end
      if (first < 0 || pending[p][first].position || !can_dispatch(p, first, moment, 1'b1)) begin
        oldest_valid[p] = 1'b0;
        continue;
      end
      component = pending[p][first];
      same = oldest_valid[p] && oldest_request[p] == component.request && oldest_index[p] == component.index;
      if (!same) begin
        oldest_valid[p] = 1'b1;
        oldest_late[p] = 1'b0;
        oldest_request[p] = component.request;
        oldest_index[p] = component.index;
        oldest_since[p] = moment;
        oldest_extra[p] = 0;
      end
      for (int q = 0; q < 4; q++) begin
        if (q != p && reserved[q] == component.bank) begin
          oldest_extra[p]++;
          break;
        end
      end

      // the eight cycles start at the first cycle in which the component can be dispatched
      if (component.dispatch == moment) begin
        timed_count[p]++;
        if (moment - oldest_since[p] > longest_wait[p]) begin
          longest_wait[p] = moment - oldest_since[p];
        end
        if (oldest_late[p]) begin
          $display("starvation: sub-core %0d quad %0d reg %0d dispatched in cycle %0d after %0d cycles as the oldest eligible",
                   p, component.quad, component.destination, moment, moment - oldest_since[p]);
        end
        oldest_valid[p] = 1'b0;
      end else if (!oldest_late[p] && moment - oldest_since[p] >= STARVATION_CYCLES * (1 + oldest_extra[p])) begin
        late_count++;
        oldest_late[p] = 1'b1;
        report_error($sformatf("starvation: sub-core %0d quad %0d reg %0d (component %0d) on bank %0d, the oldest eligible from cycle %0d, not dispatched by cycle %0d",
                               p, component.quad, component.destination, component.index, component.bank,
                               oldest_since[p], moment));
      end
    end

    // written components leave
    for (int p = 0; p < 4; p++) begin
      first = 0;
      for (int i = 0; i < pending_count[p]; i++) begin
        if (pending[p][i].dispatch == NO_DISPATCH || pending[p][i].dispatch > moment) begin
          pending[p][first] = pending[p][i];
          first++;
        end
      end
      pending_count[p] = first;
    end
  endtask

  // setup and issue drivers
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (bench_reset) begin
      setup_valid <= 1'b0;
      issue_valid <= '0;
      setup_offered = 1'b0;
      issue_offered = '0;
    end else begin
      if (setup_offered && setup_ready) begin
        setup_accept_cycle[setup_next] = cycle;
        setup_next++;
        setup_offered = 1'b0;
        progress_cycle = cycle;
      end
      if (!setup_offered) begin
        if (traffic_on && setup_next < setup_count && setup_barrier_ok(setup_next) && !chance(setup_gap_percent)) begin
          setup_valid <= 1'b1;
          setup_slot <= setup_line[setup_next][138:128];
          setup_data <= setup_line[setup_next][127:0];
          setup_offered = 1'b1;
        end else begin
          setup_valid <= 1'b0;
          setup_slot <= 11'($urandom);
          setup_data <= random_word128();
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (issue_offered[p] && issue_ready[p]) begin
          if (latency_mode) begin
            latency_pending = 1'b1;
            latency_port = p;
            latency_accept = cycle;
            latency_request = issue_line[p][issue_next[p]][63:0];
          end
          if (bound_armed) begin
            track_bound_accept(p, issue_line[p][issue_next[p]][63:0]);
          end
          if (starvation_armed) begin
            note_accept(p, issue_line[p][issue_next[p]][63:0]);
          end
          last_accept_cycle = cycle;
          issue_accept_cycle[p][issue_next[p]] = cycle;
          issue_next[p]++;
          issue_offered[p] = 1'b0;
          progress_cycle = cycle;
        end
        if (!issue_offered[p]) begin
          if (traffic_on && issue_next[p] < issue_count[p] && issue_barrier_ok(p, issue_next[p]) &&
              issue_turn_ok(p) && !chance(issue_gap_percent)) begin
            issue_valid[p] <= 1'b1;
            issue_data[p] <= issue_line[p][issue_next[p]][63:0];
            issue_offered[p] = 1'b1;
          end else begin
            issue_valid[p] <= 1'b0;
            issue_data[p] <= {$urandom, $urandom};
          end
        end
      end
    end
  end

  // scoreboard
  function automatic int find_expect(int port, logic [143:0] word);
    int fallback;
    fallback = -1;
    for (int i = expect_first_open[port]; i < expect_count[port]; i++) begin
      if (!expect_used[port][i] && expect_line[port][i][143:128] == word[143:128]) begin
        if (expect_line[port][i][144]) begin
          if (expect_line[port][i][127:0] == word[127:0]) begin
            return i;
          end
        end else if (fallback < 0) begin
          fallback = i;
        end
      end
    end
    return fallback;
  endfunction

  function automatic int find_near_expect(int port, logic [143:0] word);
    for (int i = expect_first_open[port]; i < expect_count[port]; i++) begin
      if (!expect_used[port][i] && expect_line[port][i][143:128] == word[143:128]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // a line with bit 336 set is a sample whose coordinates are not defined, known by its texture and mask
  function automatic int find_texreq(logic [335:0] word);
    logic [335:0] key;
    key = word;
    key[324:320] = '0;
    for (int i = texreq_first_open; i < texreq_count; i++) begin
      if (!texreq_used[i] && texreq_line[i][336] && texreq_line[i][335:325] == key[335:325]) begin
        return i;
      end
      if (!texreq_used[i] && !texreq_line[i][336] && texreq_line[i][335:0] == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_write(input int port, input logic [143:0] word);
    int index;
    index = find_expect(port, word);
    if (index < 0) begin
      index = find_near_expect(port, word);
      if (index < 0) begin
        report_error($sformatf("rfwrite%0d unexpected write: %s", port, describe_write(word)));
      end else begin
        report_error($sformatf("rfwrite%0d wrong values: %s, expected %s", port, describe_write(word),
                               describe_write(expect_line[port][index][143:0])));
      end
      return;
    end
    expect_used[port][index] = 1'b1;
    expect_seen[port]++;
    while (expect_first_open[port] < expect_count[port] && expect_used[port][expect_first_open[port]]) begin
      expect_first_open[port]++;
    end
    if (write_total < MAX_WRITES) begin
      write_cycle[write_total] = cycle;
    end
    if (cycle < MAX_WRITES) begin
      writes_at[cycle][port] = 1'b1;
    end
    write_total++;
  endtask

  task automatic check_texreq(input logic [335:0] word);
    int index;
    index = find_texreq(word);
    if (index < 0) begin
      report_error($sformatf("unexpected texture request: ticket %0d texture %0d mask %h derivatives %h coordinates %h",
                             word[324:320], word[331:325], word[335:332], word[319:256], word[255:0]));
      return;
    end
    texreq_used[index] = 1'b1;
    texreq_seen++;
    while (texreq_first_open < texreq_count && texreq_used[texreq_first_open]) begin
      texreq_first_open++;
    end
  endtask

  // both writes of a return, channels 0 and 1 first, before its ticket comes back
  function automatic logic [127:0] texel_write_values(int ticket, int second);
    logic [255:0] texels;
    logic [127:0] values;
    texels = texels_for(ticket_coordinates[ticket]);
    for (int p = 0; p < 4; p++) begin
      values[32 * p +: 32] = texels[64 * p + 32 * second +: 32];
    end
    return values;
  endfunction

  function automatic bit texels_match(int ticket, int second, logic [143:0] word);
    return word[138:135] == ticket_mask[ticket] && word[127:0] == texel_write_values(ticket, second);
  endfunction

  function automatic bit follows_first(int ticket, int port, logic [143:0] word);
    return ticket_first_port[ticket] == port && word[134:128] == ticket_first_register[ticket] + 7'd1 &&
           word[143:139] == ticket_first_quad[ticket];
  endfunction

  function automatic bit same_request(int ticket, int other);
    return ticket_mask[ticket] == ticket_mask[other] && ticket_coordinates[ticket] == ticket_coordinates[other];
  endfunction

  task automatic take_first_write(input int ticket, input int port, input logic [143:0] word);
    ticket_owed[ticket][0] = 1'b0;
    ticket_first_cycle[ticket] = cycle;
    ticket_first_port[ticket] = port;
    ticket_first_register[ticket] = word[134:128];
    ticket_first_quad[ticket] = word[143:139];
  endtask

  // the returns of a repeated request carry the same texels, so a second write is matched to its
  // ticket by the port, register and quad of the first write that it follows
  task automatic track_texel_write(input int port, input logic [143:0] word);
    int oldest;

    // second write after its own first
    for (int t = 0; t < TICKETS; t++) begin
      if (ticket_owed[t] == 2'b10 && texels_match(t, 1, word) && follows_first(t, port, word)) begin
        ticket_owed[t] = 2'b00;
        ticket_done_cycle[t] = cycle;
        return;
      end
    end

    // first write, given to the oldest return with these texels
    oldest = -1;
    for (int t = 0; t < TICKETS; t++) begin
      if (ticket_owed[t][0] && texels_match(t, 0, word) &&
          (oldest < 0 || ticket_return_cycle[t] < ticket_return_cycle[oldest])) begin
        oldest = t;
      end
    end
    if (oldest >= 0) begin
      take_first_write(oldest, port, word);
      return;
    end

    // the first write went to another return with the same first half, which then owes it again
    for (int t = 0; t < TICKETS; t++) begin
      if (ticket_owed[t] == 2'b11 && texels_match(t, 1, word)) begin
        for (int u = 0; u < TICKETS; u++) begin
          if (u != t && ticket_owed[u] == 2'b10 && follows_first(u, port, word) &&
              ticket_first_cycle[u] > ticket_return_cycle[t] && ticket_mask[u] == ticket_mask[t] &&
              texel_write_values(u, 0) == texel_write_values(t, 0)) begin
            ticket_owed[t] = 2'b00;
            ticket_done_cycle[t] = cycle;
            ticket_owed[u] = 2'b11;
            return;
          end
        end
      end
    end

    // second writes that no first write leads to
    for (int t = 0; t < TICKETS; t++) begin
      if (ticket_owed[t][1] && texels_match(t, 1, word)) begin
        if (ticket_owed[t][0]) begin
          report_error($sformatf("rfwrite%0d: second write of ticket %0d before its first", port, t));
        end else begin
          report_error($sformatf("rfwrite%0d: second write of ticket %0d to reg %0d quad %0d, its first to rfwrite%0d reg %0d quad %0d",
                                 port, t, word[134:128], word[143:139], ticket_first_port[t], ticket_first_register[t],
                                 ticket_first_quad[t]));
        end
        ticket_owed[t] = 2'b00;
        return;
      end
    end
  endtask

  // output monitor and texture unit
  always @(posedge clk) begin
    bit quiet;
    int ticket;
    int start;
    int chosen;

    // reset window
    quiet = 1'b0;
    if (!rst_n) begin
      reset_low_edges++;
      quiet = reset_low_edges > RESET_SETTLE;
    end else begin
      quiet = reset_low_edges > RESET_SETTLE;
      reset_low_edges = 0;
    end
    if (quiet) begin
      reset_acted = 1'b1;
    end
    if (!reset_acted) begin
      quiet = 1'b1;
    end else if (quiet) begin
      if (issue_ready != '0 || setup_ready || texret_ready) begin
        report_error($sformatf("ready during core reset: issue_ready %b setup_ready %b texret_ready %b",
                               issue_ready, setup_ready, texret_ready));
      end
      if (rfwrite_valid != '0 || texreq_valid) begin
        report_error($sformatf("output during core reset: rfwrite_valid %b texreq_valid %b",
                               rfwrite_valid, texreq_valid));
      end
    end

    // register-file writes
    for (int p = 0; p < 4; p++) begin
      if (rfwrite_valid[p] && !quiet) begin
        check_write(p, rfwrite_data[p]);
        track_texel_write(p, rfwrite_data[p]);
        track_bound_write(p, rfwrite_data[p]);
        if (starvation_armed) begin
          note_write(p, rfwrite_data[p]);
        end
        last_write_cycle = cycle;
        written_at[p][rfwrite_data[p][134:128]] = cycle;
        progress_cycle = cycle;
        if (latency_pending && latency_port == p && !latency_request[0]) begin
          if (latency_request[1]) begin
            position_latency[int'(latency_request[29:19]) % BANKS] = cycle - latency_accept;
          end else if (latency_request[32:30] == 3'd0) begin
            bank_latency[int'(latency_request[29:19]) % BANKS] = cycle - latency_accept;
          end
          $display("latency: port %0d slot %0d bank %0d %s %0d cycles", p, latency_request[29:19],
                   int'(latency_request[29:19]) % BANKS, kind_name(latency_request), cycle - latency_accept);
          latency_pending = 1'b0;
        end
      end
    end

    check_bound_overdue();
    if (starvation_armed) begin
      judge_starvation(cycle - DISPATCH_TO_WRITE);
    end

    // texture requests
    if (texreq_valid && !quiet) begin
      check_texreq(texreq_data);
      texture_request_at[texreq_data[331:325]] = cycle;
      progress_cycle = cycle;
      if (latency_pending && latency_request[0]) begin
        sample_latency = cycle - latency_accept;
        $display("latency: sample on port %0d, texture request after %0d cycles", latency_port, sample_latency);
        latency_pending = 1'b0;
      end
      if (!bench_reset) begin
        ticket = int'(texreq_data[324:320]);
        if (texture_hold && tickets_full_cycle >= 0) begin
          texreq_after_hold++;
        end
        if (tickets_outstanding >= TICKETS) begin
          report_error($sformatf("texture request %0d sent while %0d are outstanding", TICKETS + 1,
                                 tickets_outstanding));
        end else if (ticket_busy[ticket]) begin
          report_error($sformatf("ticket %0d reused before its return", ticket));
        end else begin
          // a return of the same request, written while this one was out, may have been given its writes
          for (int u = 0; u < TICKETS && ticket_owed[ticket] != '0; u++) begin
            if (u != ticket && !ticket_busy[u] && ticket_owed[u] == '0 && same_request(u, ticket) &&
                ticket_done_cycle[u] > ticket_return_cycle[ticket]) begin
              ticket_owed[u] = ticket_owed[ticket];
              ticket_return_cycle[u] = ticket_return_cycle[ticket];
              ticket_first_cycle[u] = ticket_first_cycle[ticket];
              ticket_first_port[u] = ticket_first_port[ticket];
              ticket_first_register[u] = ticket_first_register[ticket];
              ticket_first_quad[u] = ticket_first_quad[ticket];
              ticket_owed[ticket] = '0;
            end
          end
          if (ticket_owed[ticket] != '0) begin
            report_error($sformatf("ticket %0d reused before both writes of its return", ticket));
          end
          ticket_busy[ticket] = 1'b1;
          ticket_mask[ticket] = texreq_data[335:332];
          ticket_coordinates[ticket] = texreq_data[255:0];
          ticket_texture[ticket] = int'(texreq_data[331:325]);
          ticket_due[ticket] = cycle + int'($urandom_range(texture_delay_max, texture_delay_min));
          tickets_outstanding++;
          if (tickets_outstanding == TICKETS && tickets_full_cycle < 0) begin
            tickets_full_cycle = cycle;
          end
        end
      end
    end

    // texel returns
    if (bench_reset) begin
      texret_valid <= 1'b0;
      texret_offered = 1'b0;
      for (int t = 0; t < TICKETS; t++) begin
        ticket_busy[t] = 1'b0;
        ticket_owed[t] = '0;
      end
      tickets_outstanding = 0;
    end else begin
      if (burst_mode) begin
        if (tickets_outstanding >= BURST_RETURNS || texreq_seen == texreq_count) begin
          texture_hold = 1'b0;
        end else if (tickets_outstanding == 0) begin
          texture_hold = 1'b1;
        end
      end
      if (texret_offered && texret_ready) begin
        ticket_busy[texret_ticket] = 1'b0;
        ticket_owed[texret_ticket] = 2'b11;
        ticket_return_cycle[texret_ticket] = cycle;
        texture_return_at[ticket_texture[texret_ticket]] = cycle;
        tickets_outstanding--;
        texret_done++;
        texret_offered = 1'b0;
        progress_cycle = cycle;
      end
      if (!texret_offered) begin
        texret_valid <= 1'b0;
        texret_data <= {$urandom, random_word128(), random_word128()};
        if (!texture_hold && !chance(texret_gap_percent)) begin
          start = int'($urandom_range(TICKETS - 1));
          chosen = -1;
          for (int k = 0; k < TICKETS; k++) begin
            ticket = (start + k) % TICKETS;
            if (ticket_busy[ticket] && ticket_due[ticket] <= cycle &&
                (chosen < 0 || (texture_in_order && ticket_due[ticket] < ticket_due[chosen]))) begin
              chosen = ticket;
            end
          end
          if (chosen >= 0) begin
            texret_valid <= 1'b1;
            texret_data <= {11'($urandom), chosen[4:0], texels_for(ticket_coordinates[chosen])};
            texret_ticket = chosen;
            texret_offered = 1'b1;
          end
        end
      end
    end
  end

  // ring driver and monitor
  ring_word_t  ring_queue [$];
  int          ring_edge = 0;
  logic        ring_sent_valid [8] = '{default: 1'b0};
  logic        ring_sent_reset_n [8] = '{default: 1'b0};
  logic [15:0] ring_sent_id [8] = '{default: '0};
  logic        ring_sent_position [8] = '{default: 1'b0};
  logic [15:0] ring_current_id = '0;
  logic        ring_current_position = 1'b0;
  int          packet_next = 1;
  logic [31:0] packet_header [MAX_PACKETS];
  logic [31:0] packet_data [MAX_PACKETS];
  logic [31:0] packet_result [MAX_PACKETS];
  int          packet_state [MAX_PACKETS];
  real         packet_time [MAX_PACKETS];

  function automatic logic [31:0] ring_expected_header(logic [31:0] header);
    if (header[9]) begin
      return header;
    end
    if (header[7:0] == 8'd0) begin
      return header | 32'h200;
    end
    return {header[31:8], header[7:0] - 8'd1};
  endfunction

  always @(posedge ring_clk) begin
    ring_word_t word;
    int old;
    int id;
    logic [31:0] header;

    ring_sent_valid[ring_edge % 8] = ring_in_valid;
    ring_sent_reset_n[ring_edge % 8] = ring_rst_n;
    ring_sent_id[ring_edge % 8] = ring_current_id;
    ring_sent_position[ring_edge % 8] = ring_current_position;
    if (ring_in_valid && ring_current_position == 1'b0 && ring_current_id != 0) begin
      packet_time[ring_current_id] = $realtime;
    end

    // every word leaves two ring cycles after it entered
    if (ring_edge >= 2) begin
      old = (ring_edge - 2) % 8;
      id = int'(ring_sent_id[old]);
      if (ring_sent_reset_n[old] && ring_sent_reset_n[(ring_edge - 1) % 8]) begin
        if (ring_out_valid !== ring_sent_valid[old]) begin
          report_error($sformatf("ring_out_valid %b two ring cycles after ring_in_valid %b",
                                 ring_out_valid, ring_sent_valid[old]));
        end
        if (ring_sent_valid[old] && id != 0) begin
          header = packet_header[id];
          if (!ring_sent_position[old]) begin
            if (ring_out_data !== ring_expected_header(header)) begin
              report_error($sformatf("ring header %h left as %h, expected %h", header, ring_out_data,
                                     ring_expected_header(header)));
            end
            packet_state[id] = 1;
          end else begin
            packet_result[id] = ring_out_data;
            if (!(header[9] == 1'b0 && header[7:0] == 8'd0 && header[8] == 1'b0) &&
                ring_out_data !== packet_data[id]) begin
              report_error($sformatf("ring data word %h after header %h left as %h", packet_data[id], header,
                                     ring_out_data));
            end
            packet_state[id] = packet_state[id] == 1 ? 2 : 3;
          end
        end
      end else if (ring_sent_valid[old] && id != 0) begin
        packet_state[id] = 3;
      end
    end

    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_valid <= word.valid;
      ring_in_data <= word.valid ? word.data : $urandom;
      ring_rst_n <= word.reset_n;
      ring_current_id = word.id;
      ring_current_position = word.position;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
      ring_rst_n <= 1'b1;
      ring_current_id = '0;
      ring_current_position = 1'b0;
    end
    ring_edge++;
  end

  task automatic ring_reset_words(input int cycles);
    repeat (cycles) begin
      ring_queue.push_back('{valid: 1'b0, reset_n: 1'b0, data: 32'd0, id: 16'd0, position: 1'b0});
    end
  endtask

  task automatic ring_send(input logic [31:0] header, input logic [31:0] data, output int id);
    if (packet_next >= MAX_PACKETS) begin
      abort_run("ring packet table full");
    end
    id = packet_next;
    packet_next++;
    packet_header[id] = header;
    packet_data[id] = data;
    packet_result[id] = '0;
    packet_state[id] = 0;
    packet_time[id] = -1.0;
    ring_queue.push_back('{valid: 1'b1, reset_n: 1'b1, data: header, id: 16'(id), position: 1'b0});
    ring_queue.push_back('{valid: 1'b1, reset_n: 1'b1, data: data, id: 16'(id), position: 1'b1});
  endtask

  task automatic ring_wait(input int id);
    int waited;
    waited = 0;
    while (packet_state[id] < 2) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        abort_run($sformatf("watchdog: ring packet %0d (header %h) never came back", id, packet_header[id]));
      end
    end
    if (packet_state[id] == 3) begin
      report_error($sformatf("ring packet %0d (header %h) was cut", id, packet_header[id]));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    int id;
    ring_send({8'd0, address, 16'h0000}, $urandom, id);
    ring_wait(id);
    value = packet_result[id];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    int id;
    ring_send({8'd0, address, 16'h0100}, value, id);
    ring_wait(id);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic check_counters(input int parity, input int tag, input int w, input int slot, input string what);
    ring_expect(ADDRESS_PARITY, 32'(parity), {what, " PARITY_ERRORS"});
    ring_expect(ADDRESS_TAG, 32'(tag), {what, " TAG_ERRORS"});
    ring_expect(ADDRESS_W, 32'(w), {what, " W_ERRORS"});
    ring_expect(ADDRESS_SLOT, 32'(slot), {what, " SLOT_ERRORS"});
  endtask

  // core reset
  task automatic core_reset_begin();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    bench_reset = 1'b1;
    traffic_on = 1'b0;
    latency_pending = 1'b0;
    reset_fall_cycle = cycle;
    reset_fall_time = $realtime;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    rotation_origin = cycle + RESET_EDGES;
  endtask

  task automatic core_reset();
    core_reset_begin();
    #(clk_period * RESET_CYCLES);
    core_reset_end();
    clear_case();
    bench_reset = 1'b0;
  endtask

  task automatic start_of_run();
    rst_n = 1'b0;
    bench_reset = 1'b1;
    ring_reset_words(6);
    repeat (RESET_CYCLES + 6) @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
    rotation_origin = cycle + RESET_EDGES;
    bench_reset = 1'b0;
    repeat (4) @(posedge clk);
    while (ring_queue.size() > 0) @(posedge ring_clk);
    ring_cycles(2);
  endtask

  // traffic
  function automatic bit traffic_done();
    if (setup_next < setup_count || texreq_seen < texreq_count || tickets_outstanding != 0) begin
      return 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      if (issue_next[p] < issue_count[p] || expect_seen[p] < expect_count[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string traffic_state();
    return $sformatf("setup %0d/%0d, issue %0d/%0d %0d/%0d %0d/%0d %0d/%0d, writes %0d/%0d %0d/%0d %0d/%0d %0d/%0d, texture requests %0d/%0d, outstanding %0d, returned %0d",
                     setup_next, setup_count, issue_next[0], issue_count[0], issue_next[1], issue_count[1],
                     issue_next[2], issue_count[2], issue_next[3], issue_count[3], expect_seen[0], expect_count[0],
                     expect_seen[1], expect_count[1], expect_seen[2], expect_count[2], expect_seen[3],
                     expect_count[3], texreq_seen, texreq_count, tickets_outstanding, texret_done);
  endfunction

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < expect_count[p]; i++) begin
        if (!expect_used[p][i] && shown < 8) begin
          report_error($sformatf("rfwrite%0d never wrote %s", p, describe_write(expect_line[p][i][143:0])));
          shown++;
        end
      end
    end
    for (int i = 0; i < texreq_count; i++) begin
      if (!texreq_used[i] && shown < 12) begin
        report_error($sformatf("texture request %0d never sent: texture %0d mask %h coordinates %h", i,
                               texreq_line[i][331:325], texreq_line[i][335:332], texreq_line[i][255:0]));
        shown++;
      end
    end
  endtask

  task automatic wait_traffic();
    progress_cycle = cycle;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        $display("stalled: %s", traffic_state());
        report_missing();
        abort_run($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
      end
    end
    repeat (40) @(posedge clk);
    traffic_on = 1'b0;
  endtask

  task automatic run_traffic();
    traffic_on = 1'b1;
    wait_traffic();
  endtask

  function automatic logic [127:0] flat_entry(logic [15:0] tag, logic [31:0] c);
    return with_parity({tag, c, 32'd0, 32'd0});
  endfunction

  // probe traffic on sub-core 0 with known error counts
  task automatic run_probe(input bit with_w_errors, input bit write_entries);
    clear_case();
    if (write_entries) begin
      add_setup(PROBE_SLOT_GOOD, flat_entry(PROBE_TAG_GOOD, PROBE_C_GOOD));
      add_setup(PROBE_SLOT_BAD, flat_entry(PROBE_TAG_BAD, PROBE_C_BAD) ^ (128'd1 << 115));
    end
    build_barriers();
    add_issue(0, make_request(0, 1, 1, 3, 5, 15, PROBE_SLOT_GOOD, 0, 20, PROBE_TAG_GOOD ^ 16'h00FF));
    add_expect(0, {5'd1, 4'hF, 7'd20, {4{PROBE_C_GOOD}}}, 1'b1);
    add_issue(0, make_request(0, 1, 3, 6, 2, 15, PROBE_SLOT_BAD, 0, 21, PROBE_TAG_BAD));
    add_expect(0, {5'd3, 4'hF, 7'd21, {4{PROBE_C_BAD}}}, 1'b1);
    if (with_w_errors) begin
      add_issue(0, make_request(0, 0, 2, 9, 9, 15, PROBE_SLOT_GOOD, 0, 22, PROBE_TAG_GOOD));
      add_expect(0, {5'd2, 4'hF, 7'd22, 128'd0}, 1'b0);
      add_issue(0, make_request(0, 0, 2, 9, 9, 15, PROBE_SLOT_GOOD, 0, 23, PROBE_TAG_GOOD));
      add_expect(0, {5'd2, 4'hF, 7'd23, 128'd0}, 1'b0);
    end
    run_traffic();
    ring_cycles(CONTROL_SETTLE);
  endtask

  // a flat entry at w = 1 writes its c, which differs for each of the eight slots
  function automatic logic [31:0] flood_value(int component);
    return component == 0 ? 32'h3F80_0000 : 32'h4100_0000 | (32'(component) << 19);
  endfunction

  // every component reads an entry with a parity fault and another tag, 65,536 components in all
  task automatic run_error_flood();
    logic [6:0] dest;
    logic [4:0] quad;
    clear_case();
    for (int k = 0; k < 8; k++) begin
      add_setup(FLOOD_SLOT + 11'(k), flat_entry(PROBE_TAG_GOOD, flood_value(k)) ^ (128'd1 << (112 + 2 * k)));
    end
    build_barriers();
    for (int i = 0; i < FLOOD_REQUESTS; i++) begin
      for (int p = 0; p < 4; p++) begin
        quad = 5'(8 * p + i % 8);
        dest = 7'(8 * (i % 16));
        add_issue(p, make_request(0, 1, int'(quad), i % 16, p, 15, FLOOD_SLOT, 7, int'(dest), PROBE_TAG_BAD));
        for (int k = 0; k < 8; k++) begin
          add_expect(p, {quad, 4'hF, dest + 7'(k), {4{flood_value(k)}}}, 1'b1);
        end
      end
    end
    run_traffic();
    ring_cycles(CONTROL_SETTLE);
  endtask

  function automatic int probe_count(logic [31:0] control, int bit_index, int per_probe);
    if (control[8] || !control[bit_index]) begin
      return 0;
    end
    return per_probe;
  endfunction

  task automatic check_case_counters(input string name);
    ring_cycles(CONTROL_SETTLE);
    check_counters(counter_expect[0], counter_expect[1], counter_expect[2], counter_expect[3], {name, " case"});
  endtask

  // tests
  task automatic test_workload();
    int first;
    int last;
    int writes;
    int shown;
    real rate;
    for (int i = 0; i < MAX_WRITES; i++) begin
      writes_at[i] = '0;
    end
    load_case("workload");
    starvation_arm();
    run_traffic();
    starvation_disarm("workload", 4'hF);
    check_case_counters("workload");
    if (write_total < 400 || write_total > MAX_WRITES) begin
      report_error($sformatf("workload gave %0d writes, too few for a throughput window", write_total));
      return;
    end
    // the window leaves out the first and last tenth of the writes, where the pipeline fills and drains
    first = write_cycle[write_total / 10];
    last = write_cycle[write_total - 1 - write_total / 10];
    writes = 0;
    for (int i = 0; i < write_total; i++) begin
      if (write_cycle[i] >= first && write_cycle[i] < last) begin
        writes++;
      end
    end
    rate = 4.0 * real'(writes) / real'(last - first);
    shown = 0;
    for (int c = first; c < last && c < MAX_WRITES; c++) begin
      if (writes_at[c] != 4'hF) begin
        if (shown < 20) begin
          $display("cycle %0d: writes on ports %b only", c, writes_at[c]);
        end
        shown++;
      end
    end
    $display("throughput window: cycles %0d to %0d, %0d writes, %0d cycles without four writes", first, last,
             writes, shown);
    $display("FIGURE components_per_cycle %0.2f", rate);
    if (rate < MIN_COMPONENTS_PER_CYCLE) begin
      report_error($sformatf("%0.2f pixel-components per cycle, below %0.1f", rate, MIN_COMPONENTS_PER_CYCLE));
    end
  endtask

  task automatic test_latency();
    int worst;
    load_case("latency");
    latency_mode = 1'b1;
    last_accept_cycle = cycle;
    run_traffic();
    latency_mode = 1'b0;
    check_case_counters("latency");
    worst = -1;
    for (int b = 0; b < BANKS; b++) begin
      $display("bank %0d latency %0d (position %0d)", b, bank_latency[b], position_latency[b]);
      if (bank_latency[b] < 0) begin
        report_error($sformatf("bank %0d: no attribute latency was measured", b));
      end else begin
        if (bank_latency[b] != bank_latency[0]) begin
          report_error($sformatf("bank %0d latency %0d differs from bank 0 (%0d)", b, bank_latency[b], bank_latency[0]));
        end
        if (bank_latency[b] > MAX_LATENCY || bank_latency[b] != SPEC_LATENCY) begin
          report_error($sformatf("bank %0d latency %0d, specified %0d", b, bank_latency[b], SPEC_LATENCY));
        end
        if (bank_latency[b] > worst) begin
          worst = bank_latency[b];
        end
      end
    end
    $display("FIGURE latency_cycles %0d", worst);

    // a position of 1.0 gives w = 1.0 exactly, so flat s and t planes give known coordinates
    clear_case();
    add_setup(SAMPLE_SLOT, flat_entry(PROBE_TAG_GOOD, SAMPLE_C_POSITION));
    add_setup(SAMPLE_SLOT + 11'd1, flat_entry(PROBE_TAG_GOOD, SAMPLE_C_S));
    add_setup(SAMPLE_SLOT + 11'd2, flat_entry(PROBE_TAG_GOOD, SAMPLE_C_T));
    build_barriers();
    add_issue(0, make_request(0, 1, 5, 4, 12, 15, SAMPLE_SLOT, 0, 100, PROBE_TAG_GOOD));
    add_expect(0, {5'd5, 4'hF, 7'd100, {4{SAMPLE_C_POSITION}}}, 1'b1);
    add_issue(0, make_request(1, 0, 5, 4, 12, 15, SAMPLE_SLOT + 11'd1, 0, 110, PROBE_TAG_GOOD) | (64'd77 << 56));
    add_expect(0, {5'd5, 4'hF, 7'd110, {4{SAMPLE_C_T[31:16], SAMPLE_C_S[31:16]}}}, 1'b1);
    add_expect(0, {5'd5, 4'hF, 7'd111, {4{SAMPLE_C_T[15:0], SAMPLE_C_S[15:0]}}}, 1'b1);
    texreq_line[0] = {4'hF, 7'd77, 5'd0, 64'd0, {4{SAMPLE_C_T, SAMPLE_C_S}}};
    texreq_used[0] = 1'b0;
    texreq_count = 1;
    latency_mode = 1'b1;
    last_accept_cycle = cycle;
    run_traffic();
    latency_mode = 1'b0;
    $display("sample latency %0d", sample_latency);
    if (sample_latency != SAMPLE_LATENCY) begin
      report_error($sformatf("sample latency %0d, specified %0d", sample_latency, SAMPLE_LATENCY));
    end
  endtask

  // a sample that waits for a credit holds back no younger attribute of its sub-core, which is then
  // the oldest eligible component and goes within the starvation bound
  task automatic test_credits();
    int wait_cycles;
    load_case("credits");
    texture_hold = 1'b1;
    issue_barrier_open = 0;
    traffic_on = 1'b1;

    // barrier 0 takes every credit
    wait_cycles = 0;
    while (tickets_full_cycle < 0) begin
      @(posedge clk);
      wait_cycles++;
      if (texreq_seen == texreq_count || wait_cycles > 20000) begin
        abort_run($sformatf("the credits case never held %0d requests: %s", TICKETS, traffic_state()));
      end
    end

    // barrier 1 while the returns are held
    bound_seen = '0;
    bound_armed = 1'b1;
    issue_barrier_open = 255;
    wait_cycles = 0;
    while (issue_next[0] + issue_next[1] + issue_next[2] + issue_next[3] <
           issue_count[0] + issue_count[1] + issue_count[2] + issue_count[3] || bound_open != '0) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 2 * STALL_LIMIT) begin
        abort_run($sformatf("barrier 1 of the credits case was not taken: %s", traffic_state()));
      end
    end
    bound_armed = 1'b0;
    if (bound_seen != 4'hF) begin
      report_error($sformatf("attributes measured while the credits were out on ports %b only", bound_seen));
    end
    if (texreq_after_hold != 0) begin
      report_error($sformatf("%0d texture requests sent with no free credit", texreq_after_hold));
    end

    texture_hold = 1'b0;
    texture_delay_min = 0;
    texture_delay_max = 30;
    wait_traffic();
    check_case_counters("credits");
  endtask

  function automatic int samples_through(int barrier);
    int total;
    total = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < issue_count[p]; i++) begin
        if (issue_line[p][i][0] && int'(issue_line[p][i][71:64]) <= barrier) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic bit barrier_taken(int barrier);
    for (int p = 0; p < 4; p++) begin
      if (issue_next[p] <= issue_last_below[p][barrier + 1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the returns of each round are held until all of its samples are out, and then each comes back as many
  // cycles after the release as its texture index, while one sub-core streams attributes on its port
  task automatic test_texel_returns();
    int last;
    int samples;
    load_case("texel_returns");
    last = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < issue_count[p]; i++) begin
        if (int'(issue_line[p][i][71:64]) > last) begin
          last = int'(issue_line[p][i][71:64]);
        end
      end
    end
    texture_hold = 1'b1;
    traffic_on = 1'b1;

    for (int round = 0; round < last; round++) begin
      issue_barrier_open = round;
      samples = samples_through(round);
      progress_cycle = cycle;
      while (texreq_seen < samples) begin
        @(posedge clk);
        if (cycle - progress_cycle > STALL_LIMIT) begin
          abort_run($sformatf("texel_returns: the samples of round %0d were not sent: %s", round, traffic_state()));
        end
      end

      // release
      for (int t = 0; t < TICKETS; t++) begin
        ticket_due[t] = cycle + ticket_texture[t];
      end
      texture_in_order = 1'b1;
      texture_hold = 1'b0;
      progress_cycle = cycle;
      while (!barrier_taken(round) || tickets_outstanding != 0 || cycle - last_write_cycle <= QUIET_CYCLES) begin
        @(posedge clk);
        if (cycle - progress_cycle > STALL_LIMIT) begin
          abort_run($sformatf("texel_returns: round %0d did not finish: %s", round, traffic_state()));
        end
      end
      texture_hold = 1'b1;
      texture_in_order = 1'b0;
    end

    // every credit has come back, so the last barrier's samples all go out while their returns are held
    issue_barrier_open = last;
    samples = samples_through(last);
    progress_cycle = cycle;
    while (texreq_seen < samples && cycle - progress_cycle <= STALL_LIMIT) begin
      @(posedge clk);
    end
    $display("texel_returns: %0d rounds, then %0d texture requests outstanding with the returns held", last - 1,
             tickets_outstanding);
    if (tickets_outstanding != TICKETS) begin
      report_error($sformatf("texel_returns: %0d texture requests outstanding with every return held, not %0d",
                             tickets_outstanding, TICKETS));
    end
    issue_barrier_open = 255;
    texture_delay_min = 0;
    texture_delay_max = 30;
    texture_hold = 1'b0;
    wait_traffic();
    check_case_counters("texel_returns");
  endtask

  // barrier 0 gives every quad its w, and barrier 1 is held until all of its positions are written
  task automatic run_starvation_case(input string name, input logic [3:0] ports, input int phase);
    int positions;
    int wait_cycles;
    load_case(name);
    starvation_arm();
    issue_barrier_open = 0;
    traffic_on = 1'b1;

    wait_cycles = 0;
    for (int p = 0; p < 4; p++) begin
      positions = 0;
      for (int i = 0; i < issue_count[p]; i++) begin
        if (issue_line[p][i][71:64] == 8'd0) begin
          positions++;
        end
      end
      while (expect_seen[p] < positions) begin
        @(posedge clk);
        wait_cycles++;
        if (wait_cycles > STALL_LIMIT) begin
          abort_run($sformatf("%s: the positions of sub-core %0d were not written: %s", name, p, traffic_state()));
        end
      end
    end

    // a bank that is kept busy is taken in cycles of one parity, so the release cycle sets whether its rotation
    // owners or the other bidders get it
    while (cycle % ROTATION_CYCLES != phase) begin
      @(posedge clk);
    end
    $display("%s: attribute traffic released in cycle %0d, %0d modulo %0d", name, cycle, phase, ROTATION_CYCLES);
    issue_barrier_open = 255;
    wait_traffic();
    starvation_disarm(name, ports);
    check_case_counters(name);
  endtask

  // first offers of a free bank, timed at the ports
  // the core leaves reset RESET_EDGES cycles after rst_n rises between two edges, counting the next edge as the
  // first, and t is 0 in the cycle after that
  function automatic int rotation_t(int moment);
    return ((moment - rotation_origin) % ROTATION_CYCLES + ROTATION_CYCLES) % ROTATION_CYCLES;
  endfunction

  // returns a quarter period after the edge that starts the cycle, so that the drivers see a change at its end
  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
      #(clk_period * 0.25);
    end
  endtask

  function automatic logic [31:0] timed_value(int slot);
    return 32'h4200_0000 | (32'(slot) << 8);
  endfunction

  task automatic add_timed_issue(input int port, input int offset, input logic [63:0] request);
    issue_line[port][issue_count[port]] = {1'b0, 8'(offset == 0 ? 0 : TIMED_BARRIER + offset), request};
    issue_count[port]++;
  endtask

  task automatic clear_timed_case();
    clear_case();
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 128; r++) begin
        written_at[p][r] = NO_DISPATCH;
      end
    end
    for (int k = 0; k < 128; k++) begin
      texture_request_at[k] = NO_DISPATCH;
      texture_return_at[k] = NO_DISPATCH;
    end
    add_setup(READY_SLOT, flat_entry(PROBE_TAG_GOOD, SAMPLE_C_POSITION));
  endtask

  task automatic timed_position(input int port, input int offset, input int quad, input int slot, input int dest);
    if (slot != READY_SLOT) begin
      add_setup(11'(slot), flat_entry(PROBE_TAG_GOOD, SAMPLE_C_POSITION));
    end
    add_timed_issue(port, offset, make_request(0, 1, quad, quad % 16, port, 15, slot, 0, dest, PROBE_TAG_GOOD));
    add_expect(port, {5'(quad), 4'hF, 7'(dest), {4{SAMPLE_C_POSITION}}}, 1'b1);
  endtask

  // sent and written ahead of the timed requests, so the quad's w is 1.0 and ready
  task automatic ready_quad(input int port, input int quad, input int dest);
    timed_position(port, 0, quad, READY_SLOT, dest);
  endtask

  task automatic timed_attribute(input int port, input int offset, input int quad, input int slot, input int count,
                                 input int dest);
    for (int k = 0; k <= count; k++) begin
      add_setup(11'(slot + k), flat_entry(PROBE_TAG_GOOD, timed_value(slot + k)));
      add_expect(port, {5'(quad), 4'hF, 7'(dest + k), {4{timed_value(slot + k)}}}, 1'b1);
    end
    add_timed_issue(port, offset, make_request(0, 0, quad, quad % 16, port, 15, slot, count, dest, PROBE_TAG_GOOD));
  endtask

  task automatic timed_sample(input int port, input int offset, input int quad, input int slot, input int dest,
                              input int texture);
    logic [31:0] s;
    logic [31:0] t;
    s = timed_value(slot);
    t = timed_value(slot + 1);
    add_setup(11'(slot), flat_entry(PROBE_TAG_GOOD, s));
    add_setup(11'(slot + 1), flat_entry(PROBE_TAG_GOOD, t));
    add_timed_issue(port, offset, make_request(1, 0, quad, quad % 16, port, 15, slot, 0, dest, PROBE_TAG_GOOD) |
                                  (64'(texture) << 56));
    add_expect(port, {5'(quad), 4'hF, 7'(dest), {4{t[31:16], s[31:16]}}}, 1'b1);
    add_expect(port, {5'(quad), 4'hF, 7'(dest + 1), {4{t[15:0], s[15:0]}}}, 1'b1);
    texreq_line[texreq_count] = {4'hF, 7'(texture), 5'd0, 64'd0, {4{t, s}}};
    texreq_used[texreq_count] = 1'b0;
    texreq_count++;
  endtask

  // the requests at offset 0 are written first, then each timed request is accepted in cycle target + offset
  task automatic run_timed_case(input string name, input int phase, input int texture_offset, output int target);
    int ready_count;
    int waited;
    int planned;
    build_barriers();
    issue_barrier_open = 0;
    traffic_on = 1'b1;

    waited = 0;
    for (int p = 0; p < 4; p++) begin
      ready_count = 0;
      for (int i = 0; i < issue_count[p]; i++) begin
        if (issue_line[p][i][71:64] == 8'd0) begin
          ready_count++;
        end
      end
      while (expect_seen[p] < ready_count) begin
        @(posedge clk);
        waited++;
        if (waited > STALL_LIMIT) begin
          abort_run($sformatf("%s: the positions of sub-core %0d were not written: %s", name, p, traffic_state()));
        end
      end
    end

    @(posedge clk);
    #(clk_period * 0.25);
    target = cycle + TIMED_BARRIER;
    while (rotation_t(target) != phase) begin
      target++;
    end
    for (int offset = 1 - TIMED_BARRIER; offset < 0; offset++) begin
      wait_cycle(target + offset - 1);
      issue_barrier_open = TIMED_BARRIER + offset;
      if (offset == texture_offset) begin
        for (int k = 0; k < TICKETS; k++) begin
          ticket_due[k] = cycle;
        end
        texture_hold = 1'b0;
      end
    end
    issue_barrier_open = 255;
    wait_cycle(target);
    outstanding_at_target = tickets_outstanding;
    wait_traffic();

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < issue_count[p]; i++) begin
        if (issue_line[p][i][71:64] != 8'd0) begin
          planned = target + int'(issue_line[p][i][71:64]) - TIMED_BARRIER;
          if (issue_accept_cycle[p][i] != planned) begin
            report_error($sformatf("%s: situation not reached, issue%0d request %0d accepted in cycle %0d, planned %0d",
                                   name, p, i, issue_accept_cycle[p][i], planned));
          end
        end
      end
    end
  endtask

  function automatic int dispatch_cycle(int port, int dest);
    if (written_at[port][dest] == NO_DISPATCH) begin
      return NO_DISPATCH;
    end
    return written_at[port][dest] - DISPATCH_TO_WRITE;
  endfunction

  function automatic string cycle_text(int moment);
    if (moment == NO_DISPATCH) begin
      return "never";
    end
    return $sformatf("in cycle %0d (t = %0d)", moment, rotation_t(moment));
  endfunction

  // a setup step that did not happen as planned fails the run as well, since the case then proves nothing
  task automatic require_dispatch(input string name, input string what, input int moment, input int planned);
    if (moment != planned) begin
      report_error($sformatf("%s: situation not reached, %s dispatched %s, planned %s", name, what, cycle_text(moment),
                             cycle_text(planned)));
    end
  endtask

  task automatic expect_dispatch(input string name, input string what, input string reason, input int moment,
                                 input int planned);
    if (moment != planned) begin
      report_error($sformatf("%s: %s dispatched %s, expected %s, where %s", name, what, cycle_text(moment),
                             cycle_text(planned), reason));
    end else begin
      $display("%s: %s dispatched %s", name, what, cycle_text(moment));
    end
  endtask

  // sub-core 2 takes an older attribute, so the position of sub-core 0 is the only one that can go
  task automatic first_offer_older_component();
    string name;
    int target;
    name = "first_offer older component";
    clear_timed_case();
    ready_quad(1, 9, 100);
    ready_quad(2, 17, 100);

    // bank 6 taken at t = 3 by its only bidder, so the attribute of sub-core 2 cannot go before t = 5
    timed_attribute(1, -4, 9, 22, 0, 10);
    timed_attribute(2, -3, 17, 14, 0, 10);
    timed_position(2, -2, 18, 9, 11);
    timed_position(0, -2, 3, 37, 10);
    run_timed_case(name, 5, NO_DISPATCH, target);

    require_dispatch(name, "sub-core 1 attribute on bank 6", dispatch_cycle(1, 10), target - 2);
    require_dispatch(name, "sub-core 2 attribute on bank 6", dispatch_cycle(2, 10), target);
    expect_dispatch(name, "sub-core 0 position on bank 5",
                    "bank 5 is first offered to sub-core 0 and sub-core 2 takes its older attribute instead of its position",
                    dispatch_cycle(0, 10), target);
  endtask

  // sub-core 2 is held for a texel write in the cycle that banks 3 and 5 are first offered to sub-cores 3 and 2
  task automatic first_offer_texel_hold();
    string name;
    int target;
    name = "first_offer texel hold";
    clear_timed_case();
    ready_quad(2, 17, 100);
    texture_hold = 1'b1;
    timed_sample(2, -40, 17, 42, 40, 5);

    // five attributes on the banks first offered to sub-core 2 in t = 0 to 4, so its port is busy when the
    // texels come back, and the merge must hold the sub-core to write them
    timed_attribute(2, -19, 17, 108, 4, 20);
    timed_position(2, -2, 16, 21, 30);
    timed_position(3, -2, 25, 59, 30);

    // the return is taken at t = 6 and waits behind those writes, so sub-core 2 is held at t = 1 and 2
    run_timed_case(name, 1, -3, target);

    for (int k = 0; k < 5; k++) begin
      require_dispatch(name, $sformatf("sub-core 2 attribute %0d on bank %0d", k, (4 + k) % BANKS),
                       dispatch_cycle(2, 20 + k), target - 17 + k);
    end
    if (texture_return_at[5] != target - 3 || written_at[2][40] <= target) begin
      report_error($sformatf("%s: situation not reached, the return for sub-core 2 was taken %s and first written %s, planned to wait in the merge from %s past %s",
                             name, cycle_text(texture_return_at[5]), cycle_text(written_at[2][40]),
                             cycle_text(target - 3), cycle_text(target)));
    end
    if (dispatch_cycle(2, 30) == target) begin
      report_error($sformatf("%s: situation not reached, sub-core 2 was not held and dispatched its position on bank 5 %s",
                             name, cycle_text(target)));
    end
    expect_dispatch(name, "sub-core 3 position on bank 3",
                    "bank 3 is first offered to sub-core 3 and sub-core 2 is held for a texel write",
                    dispatch_cycle(3, 30), target);
  endtask

  // sub-core 1 takes an older attribute, so the s of sub-core 2 is the only one that can go
  task automatic first_offer_sample();
    string name;
    int target;
    name = "first_offer sample";
    clear_timed_case();
    ready_quad(1, 9, 100);
    ready_quad(1, 10, 101);
    ready_quad(2, 17, 100);
    ready_quad(3, 26, 100);

    // bank 4 taken at t = 2 by sub-core 3, its first offer, so the attribute of sub-core 1 cannot go before t = 4
    timed_attribute(3, -4, 26, 52, 0, 50);
    timed_attribute(1, -3, 9, 60, 0, 50);
    timed_sample(1, -2, 10, 10, 60, 11);
    timed_sample(2, -2, 17, 16, 60, 12);
    run_timed_case(name, 4, NO_DISPATCH, target);

    if (outstanding_at_target != 0) begin
      report_error($sformatf("%s: situation not reached, %0d texture requests outstanding %s", name,
                             outstanding_at_target, cycle_text(target)));
    end
    require_dispatch(name, "sub-core 3 attribute on bank 4", dispatch_cycle(3, 50), target - 2);
    require_dispatch(name, "sub-core 1 attribute on bank 4", dispatch_cycle(1, 50), target);
    expect_dispatch(name, "sub-core 2 s on bank 0",
                    "bank 0 is first offered to sub-core 2, bank 1 is free and sub-core 1 takes its older attribute instead of its s",
                    texture_request_at[12] == NO_DISPATCH ? NO_DISPATCH : texture_request_at[12] - DISPATCH_TO_REQUEST,
                    target);
  endtask

  task automatic test_first_offer();
    first_offer_older_component();
    first_offer_texel_hold();
    first_offer_sample();
    ring_cycles(CONTROL_SETTLE);
    check_counters(0, 0, 0, 0, "first_offer");
  endtask

  task automatic test_sample();
    int writes_before;
    int requests_before;
    int held;
    int wait_cycles;

    test_credits();

    // returns held and then sent back to back while the write ports are busy with interpolation
    load_case("burst");
    texture_delay_min = 0;
    texture_delay_max = 0;
    burst_mode = 1'b1;
    run_traffic();
    burst_mode = 1'b0;

    test_texel_returns();

    // a credit lost in the bursts keeps the texture unit below 32
    load_case("sample");
    texture_hold = 1'b1;
    traffic_on = 1'b1;

    // credits run out while the texture unit holds every return
    wait_cycles = 0;
    while (tickets_full_cycle < 0) begin
      @(posedge clk);
      wait_cycles++;
      if (texreq_seen == texreq_count || wait_cycles > 20000) begin
        abort_run($sformatf("the texture unit never held %0d requests: %s", TICKETS, traffic_state()));
      end
    end
    writes_before = write_total;
    held = texreq_count - texret_done;
    repeat (300) @(posedge clk);
    $display("credits exhausted at cycle %0d, %0d writes while held", tickets_full_cycle, write_total - writes_before);
    if (texreq_after_hold != 0) begin
      report_error($sformatf("%0d texture requests sent with no free credit", texreq_after_hold));
    end
    if (write_total == writes_before &&
        expect_seen[0] + expect_seen[1] + expect_seen[2] + expect_seen[3] + 2 * held <
        expect_count[0] + expect_count[1] + expect_count[2] + expect_count[3]) begin
      report_error("interpolation stopped while the texture credits were exhausted");
    end

    // returns with random delays and gaps
    texture_hold = 1'b0;
    texture_delay_min = 0;
    texture_delay_max = 40;
    texret_gap_percent = 40;
    requests_before = texreq_seen;
    wait_traffic();
    $display("%0d texture requests after the credits came back", texreq_seen - requests_before);
    if (texreq_seen == requests_before) begin
      report_error("no texture request after the credits came back");
    end
    check_case_counters("sample");
  endtask

  task automatic test_errors();
    load_case("errors");
    issue_gap_percent = 30;
    setup_gap_percent = 30;
    texret_gap_percent = 30;
    run_traffic();
    ring_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL");
    check_case_counters("errors");
  endtask

  task automatic test_reset_core();
    int wait_cycles;
    int pending_interpolation;
    int after_rise;
    load_case("reset_pre");
    prepend_setup(HELD_SLOT_ISSUE, flat_entry(PROBE_TAG_GOOD, HELD_C_ISSUE));
    build_barriers();
    texture_hold = 1'b1;
    traffic_on = 1'b1;
    wait_cycles = 0;
    while (tickets_full_cycle < 0 || setup_next < setup_count) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20000 || (texreq_seen == texreq_count && tickets_full_cycle < 0)) begin
        abort_run($sformatf("reset_pre never held %0d texture requests: %s", TICKETS, traffic_state()));
      end
    end
    repeat ($urandom_range(6, 1)) @(posedge clk);
    pending_interpolation = expect_count[0] + expect_count[1] + expect_count[2] + expect_count[3]
                            - expect_seen[0] - expect_seen[1] - expect_seen[2] - expect_seen[3]
                            - 2 * (texreq_count - texret_done);
    $display("core reset with %0d texture requests outstanding: %s", tickets_outstanding, traffic_state());
    if (tickets_outstanding != TICKETS) begin
      report_error($sformatf("%0d texture requests outstanding at reset, expected %0d", tickets_outstanding, TICKETS));
    end
    if (pending_interpolation <= 0 && issue_next[0] + issue_next[1] + issue_next[2] + issue_next[3] ==
        issue_count[0] + issue_count[1] + issue_count[2] + issue_count[3]) begin
      report_error("reset_pre traffic had ended before the reset");
    end

    // the sub-cores, setup and the texture unit are reset with the core
    core_reset_begin();
    texture_hold = 1'b0;
    while (cycle < reset_fall_cycle + RESET_SETTLE + 1) @(posedge clk);
    load_case("reset_post");
    prepend_setup(HELD_SLOT_SETUP, flat_entry(PROBE_TAG_GOOD, HELD_C_SETUP));
    prepend_issue(0, make_request(0, 1, 7, 2, 9, 15, HELD_SLOT_ISSUE, 0, 127, PROBE_TAG_GOOD));
    add_expect(0, {5'd7, 4'hF, 7'd127, {4{HELD_C_ISSUE}}}, 1'b1);
    add_issue(0, make_request(0, 1, 6, 11, 4, 15, HELD_SLOT_SETUP, 0, 126, PROBE_TAG_GOOD));
    add_expect(0, {5'd6, 4'hF, 7'd126, {4{HELD_C_SETUP}}}, 1'b1);
    build_barriers();
    texture_delay_min = 0;
    texture_delay_max = 30;

    // a setup write and a request are offered during the reset and held until the core takes them
    bench_reset = 1'b0;
    traffic_on = 1'b1;
    #(reset_fall_time + clk_period * RESET_CYCLES - $realtime);
    core_reset_end();
    after_rise = cycle;
    while (setup_next == 0 || issue_next[0] == 0) begin
      @(posedge clk);
      if (cycle - after_rise > 200) begin
        abort_run($sformatf("transfers held through the core reset were not taken: %s", traffic_state()));
      end
    end
    $display("held setup write and request taken by %0d cycles after rst_n rose", cycle - after_rise);
    wait_traffic();
  endtask

  task automatic test_reset_ring();
    int id;
    int cut;
    load_case("setup");
    setup_gap_percent = 20;
    traffic_on = 1'b1;

    ring_expect(ADDRESS_ID, ID_VALUE, "ID");
    ring_write(ADDRESS_CONTROL, 32'h0000_0102);
    ring_expect(ADDRESS_CONTROL, 32'h0000_0102, "CONTROL written");
    for (int i = 0; i < 6; i++) begin
      ring_expect(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG before ring reset");
    end
    while (issue_next[0] + issue_next[1] + issue_next[2] + issue_next[3] < 30) @(posedge clk);

    // header in, then the ring reset where its data word would be
    ring_send({8'd0, ADDRESS_CONTROL, 16'h0000}, 32'h0, cut);
    void'(ring_queue.pop_back());
    ring_queue.push_back('{valid: 1'b1, reset_n: 1'b0, data: 32'h5a5a_5a5a, id: 16'd0, position: 1'b1});
    ring_reset_words(RING_RESET_CYCLES - 1);
    ring_send({8'd0, ADDRESS_CONTROL, 16'h0000}, $urandom, id);
    $display("ring reset at cycle %0d, issue %0d/%0d requests", cycle,
             issue_next[0] + issue_next[1] + issue_next[2] + issue_next[3],
             issue_count[0] + issue_count[1] + issue_count[2] + issue_count[3]);
    ring_wait(id);
    if (packet_result[id] !== CONTROL_DEFAULT) begin
      report_error($sformatf("first access after ring reset: CONTROL reads %h, expected %h", packet_result[id],
                             CONTROL_DEFAULT));
    end
    ring_expect(ADDRESS_ID, ID_VALUE, "ID after ring reset");
    ring_expect(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG after ring reset");
    wait_traffic();
    ring_cycles(CONTROL_SETTLE);
    ring_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL at the end");
    check_counters(counter_expect[0], counter_expect[1], counter_expect[2], counter_expect[3], "setup case");
  endtask

  task automatic test_reset_both();
    logic [31:0] control;
    logic [31:0] values [10];
    int id;
    real offset;
    values = '{32'h000, 32'h007, 32'h005, 32'h102, 32'h002, 32'h004, 32'h001, 32'h006, 32'h003, 32'h107};

    // random traffic, then both resets at their minimum length
    load_case("workload");
    issue_gap_percent = 20;
    traffic_on = 1'b1;
    ring_write(ADDRESS_CONTROL, 32'h0000_0003);
    while (issue_next[0] + issue_next[1] + issue_next[2] + issue_next[3] < 40) @(posedge clk);
    repeat ($urandom_range(150, 1)) @(posedge clk);
    $display("both resets at cycle %0d: %s", cycle, traffic_state());
    @(posedge ring_clk);
    ring_reset_words(RING_RESET_CYCLES);
    #(RING_PERIOD * 0.4);
    core_reset();
    issue_gap_percent = 0;
    while (ring_queue.size() > 0) @(posedge ring_clk);
    ring_cycles(CONTROL_SETTLE);
    ring_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL after both resets");
    check_counters(0, 0, 0, 0, "after both resets");
    run_probe(1'b1, 1'b1);
    check_counters(1, 1, 2, 0, "probe after both resets");

    // core reset at each ring cycle of a CONTROL write crossing to the core
    for (int i = 0; i < 10; i++) begin
      control = values[i];
      ring_send({8'd0, ADDRESS_CONTROL, 16'h0100}, control, id);
      while (packet_time[id] < 0.0) @(posedge ring_clk);
      offset = packet_time[id] + RING_PERIOD * real'(i) + 0.29 * real'(i % 4) + 0.11 - $realtime;
      if (offset > 0.0) begin
        #(offset);
      end
      $display("core reset %0d at %0.3f ns after the CONTROL write header, CONTROL %h", i,
               $realtime - packet_time[id], control);
      rst_n = 1'b0;
      bench_reset = 1'b1;
      reset_fall_cycle = cycle;
      reset_fall_time = $realtime;
      #(clk_period * RESET_CYCLES);
      rst_n = 1'b1;
      bench_reset = 1'b0;
      ring_wait(id);
      ring_cycles(CONTROL_SETTLE + 2);
      ring_expect(ADDRESS_CONTROL, control, $sformatf("CONTROL after core reset %0d", i));
      run_probe(1'b1, 1'b0);
      check_counters(probe_count(control, 0, 1), probe_count(control, 1, 1), probe_count(control, 2, 2), 0,
                     $sformatf("probe with CONTROL %h, reset at ring cycle %0d of the write", control, i));
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int id;
    int parity;
    int tag;
    int w;
    logic [7:0] unmapped [4];
    unmapped = '{8'h07, 8'h20, 8'h80, 8'hFF};

    // every register after reset
    ring_expect(ADDRESS_ID, ID_VALUE, "ID");
    ring_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL");
    check_counters(0, 0, 0, 0, "after reset");
    ring_expect(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG");
    for (int i = 0; i < 4; i++) begin
      ring_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // writes to read-only and unmapped addresses are ignored
    for (int i = 0; i < 4; i++) begin
      ring_write(unmapped[i], $urandom | 32'h1);
    end
    ring_write(ADDRESS_ID, 32'h1234_5678);
    ring_write(ADDRESS_PARITY, 32'h0000_0055);
    ring_write(ADDRESS_TAG, 32'h0000_0066);
    ring_write(ADDRESS_W, 32'h0000_0077);
    ring_write(ADDRESS_SLOT, 32'h0000_0088);
    ring_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    ring_expect(ADDRESS_ID, ID_VALUE, "ID after write");
    ring_expect(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG after write");
    for (int i = 0; i < 4; i++) begin
      ring_expect(unmapped[i], 32'h0, "unmapped address after write");
    end
    ring_cycles(CONTROL_SETTLE);
    check_counters(0, 0, 0, 0, "after writes to counters");

    // packets for other nodes and answered packets pass through
    foreach (unmapped[i]) begin
      ring_send({8'd0, ADDRESS_CONTROL, 8'h01, 8'(1 + 63 * i)}, 32'h0000_0100 | i, id);
      ring_send({8'd0, ADDRESS_ID, 8'h00, 8'(2 + 80 * i)}, $urandom, id);
      ring_send({8'd0, ADDRESS_CONTROL, 8'h03, 8'(i)}, 32'h0000_0000, id);
      ring_send({8'd0, ADDRESS_ID, 8'h02, 8'(3 * i)}, $urandom, id);
    end
    ring_send({8'd0, ADDRESS_CONTROL, 8'h01, 8'hFF}, 32'h0, id);
    ring_wait(id);
    ring_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL after passing packets");

    // case traffic with the default CONTROL
    load_case("ring");
    traffic_on = 1'b1;
    while (issue_next[0] + issue_next[1] + issue_next[2] + issue_next[3] < 8) @(posedge clk);
    ring_expect(ADDRESS_ID, ID_VALUE, "ID during traffic");
    ring_expect(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG during traffic");
    wait_traffic();
    ring_cycles(CONTROL_SETTLE);
    parity = counter_expect[0];
    tag = counter_expect[1];
    w = counter_expect[2];
    check_counters(parity, tag, w, counter_expect[3], "ring case");

    // count enables
    ring_write(ADDRESS_CONTROL, 32'h0000_0000);
    ring_cycles(CONTROL_SETTLE);
    run_probe(1'b0, 1'b1);
    check_counters(parity, tag, w, 0, "probe with counting off");
    ring_write(ADDRESS_CONTROL, 32'h0000_0001);
    ring_cycles(CONTROL_SETTLE);
    run_probe(1'b0, 1'b0);
    parity++;
    check_counters(parity, tag, w, 0, "probe counting parity only");
    ring_write(ADDRESS_CONTROL, 32'h0000_0002);
    ring_cycles(CONTROL_SETTLE);
    run_probe(1'b0, 1'b0);
    tag++;
    check_counters(parity, tag, w, 0, "probe counting tags only");

    // the clear bit holds every counter at zero
    ring_write(ADDRESS_CONTROL, 32'h0000_0107);
    ring_expect(ADDRESS_CONTROL, 32'h0000_0107, "CONTROL with clear");
    ring_cycles(CONTROL_SETTLE);
    check_counters(0, 0, 0, 0, "clear bit set");
    run_probe(1'b0, 1'b0);
    check_counters(0, 0, 0, 0, "probe while clear bit set");
    ring_write(ADDRESS_CONTROL, CONTROL_DEFAULT);
    ring_cycles(CONTROL_SETTLE);
    check_counters(0, 0, 0, 0, "clear bit released");
    run_probe(1'b0, 1'b0);
    check_counters(1, 1, 0, 0, "probe after clear");

    // the core follows the ring's CONTROL after each reset alone
    ring_write(ADDRESS_CONTROL, 32'h0000_0005);
    ring_cycles(CONTROL_SETTLE);
    core_reset();
    ring_cycles(CONTROL_SETTLE + 2);
    ring_expect(ADDRESS_CONTROL, 32'h0000_0005, "CONTROL after core reset");
    check_counters(0, 0, 0, 0, "after core reset");
    run_probe(1'b1, 1'b0);
    check_counters(1, 0, 2, 0, "probe with CONTROL 005 after core reset");
    ring_reset_words(RING_RESET_CYCLES);
    ring_read(ADDRESS_CONTROL, value);
    if (value !== CONTROL_DEFAULT) begin
      report_error($sformatf("CONTROL reads %h in the first cycle after ring reset, expected %h", value,
                             CONTROL_DEFAULT));
    end
    ring_cycles(CONTROL_SETTLE);
    check_counters(1, 0, 2, 0, "after ring reset");
    run_probe(1'b1, 1'b0);
    check_counters(2, 1, 4, 0, "probe with default CONTROL after ring reset");

    // parity and tag counters saturate and hold
    run_error_flood();
    check_counters(COUNTER_MAX, COUNTER_MAX, 4, 0, "error flood");
    run_probe(1'b0, 1'b0);
    check_counters(COUNTER_MAX, COUNTER_MAX, 4, 0, "probe after the counters saturated");
  endtask

  // watchdog
  initial begin
    int limit;
    limit = 60000;
    void'($value$plusargs("watchdog=%d", limit));
    #(clk_period * real'(limit));
    $display("watchdog: %0d cycles, %s", limit, traffic_state());
    report_error("watchdog expired");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, clk period %0.3f ns, ring phase %0.3f ns", test_name, clk_period, ring_phase);
    start_of_run();

    case (test_name)
      "workload": test_workload();
      "first_offer": test_first_offer();
      "starvation": begin
        test_first_offer();
        run_starvation_case("starvation", 4'b0011, 0);
        run_starvation_case("starvation", 4'b0011, 1);
        for (int phase = 0; phase < ROTATION_CYCLES; phase++) begin
          run_starvation_case("starvation_pair", 4'hF, phase);
        end
        run_starvation_case("attributes", 4'hF, 0);
      end
      "latency": test_latency();
      "sample": test_sample();
      "setup": begin
        load_case("setup");
        setup_gap_percent = 50;
        run_traffic();
        check_case_counters("setup");

        // rewrites offered in every cycle, so they meet the previous barrier's reads on bank 0
        load_case("setup_traffic");
        setup_gap_percent = 0;
        run_traffic();
        check_case_counters("setup_traffic");
      end
      "wrules": begin
        load_case("wrules");
        run_traffic();
        check_case_counters("wrules");

        // samples of quads with no w, which only a core reset gives back
        core_reset();
        load_case("wrules_sample");
        run_traffic();
        check_case_counters("wrules_sample");
      end
      "special": begin
        load_case("special");
        run_traffic();
        check_case_counters("special");
        load_case("special_sample");
        run_traffic();
        check_case_counters("special_sample");
        load_case("special_align");
        run_traffic();
        check_case_counters("special_align");
      end
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
