module lisr_allocator #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [3:0][3:0]               entry_valid,
  input  logic [3:0][3:0][62:0]         entry_data,
  input  logic [3:0][3:0][7:0]          entry_remaining,
  input  logic [3:0][3:0][3:0]          entry_older,
  input  logic [31:0]                   quad_pending,
  input  logic [NUM_BANKS-1:0]          bank_busy,
  input  logic                          credit_available,
  input  logic [3:0]                    hold_req,
  output logic [3:0]                    take_valid,
  output logic [3:0][3:0]               take_entry,
  output logic [3:0][7:0]               take_component,
  output logic [3:0][NUM_BANKS-1:0]     take_bank,
  output logic [3:0]                    take_drop,
  output logic                          position_taken,
  output logic [4:0]                    position_quad,
  output logic                          sample_taken
);

  import lisr_pkg::*;

  localparam int SLOTS = 256 * NUM_BANKS;

  typedef logic [NUM_BANKS-1:0] bank_vector_t;

  logic [2:0]                          cycle;
  logic                                last_position;
  logic [3:0]                          t_due;
  logic [3:0][3:0]                     t_entry;
  logic [3:0][NUM_BANKS-1:0]           t_bank;
  logic [3:0][4:0]                     wait_count;
  logic                                starve_active;
  logic [3:0]                          starve_core;

  logic [3:0][3:0]                     is_sample;
  logic [3:0][3:0]                     is_position;
  logic [3:0][3:0][4:0]                quad;
  logic [3:0][3:0][10:0]               slot;
  logic [3:0][3:0][7:0][NUM_BANKS-1:0] bank_of;
  logic [3:0][3:0][7:0]                exists;

  logic [3:0][3:0]                     not_pending;
  logic [3:0][3:0]                     w_ok;
  logic [3:0][3:0]                     position_ok;
  logic [3:0][3:0]                     position_left;
  logic [3:0][3:0]                     oldest_position;
  logic [3:0]                          starving;
  logic [NUM_BANKS-1:0]                starve_bank;

  logic [3:0]                          core_open;
  logic [3:0]                          position_open;
  logic [3:0][3:0][7:0]                attribute_candidate;
  logic [3:0][3:0][7:0]                drop_candidate;
  logic [3:0][3:0]                     position_candidate;
  logic [3:0][3:0]                     sample_candidate;

  logic [3:0][NUM_BANKS-1:0]           own;
  logic [NUM_BANKS-1:0]                t_reserved;
  logic [3:0][NUM_BANKS-1:0]           available;
  logic [3:0][NUM_BANKS-1:0]           request_attribute;
  logic [3:0][NUM_BANKS-1:0]           request_position;
  logic [3:0][NUM_BANKS-1:0]           request_sample;
  logic [NUM_BANKS-1:0]                claim;

  logic [3:0]                          position_own;
  logic [3:0]                          position_fit;
  logic [3:0]                          position_token;
  logic [3:0][3:0]                     sample_fit;
  logic [3:0][3:0]                     sample_pick;
  logic [3:0][NUM_BANKS-1:0]           sample_bank;
  logic [3:0][NUM_BANKS-1:0]           sample_t_bank;
  logic [3:0]                          sample_own;
  logic [3:0]                          sample_any;
  logic [3:0]                          sample_token;
  logic [NUM_BANKS-1:0]                sample_reserved;

  logic [3:0][NUM_BANKS-1:0]           request;
  logic [3:0][NUM_BANKS-1:0]           grant;
  logic [3:0][3:0][7:0]                hit;
  logic [3:0][3:0][7:0]                first_hit;
  logic [3:0][3:0]                     entry_hit;
  logic [3:0][3:0]                     pick_entry;

  logic [3:0]                          took_position;
  logic [3:0]                          took_sample;
  logic [3:0][4:0]                     wait_next;
  logic [3:0]                          wait_full;
  logic [3:0]                          wait_clear;
  logic                                starve_release;

  // one-hot helpers
  function automatic logic [3:0] first_from(input logic [3:0] set, input logic [1:0] start);
    logic [3:0] pick;
    pick = '0;
    for (int i = 0; i < 4; i++) begin
      if (set[2'(int'(start) + i)] && pick == '0) begin
        pick[2'(int'(start) + i)] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] oldest(input logic [3:0] set, input logic [3:0][3:0] older);
    logic [3:0] pick;
    for (int j = 0; j < 4; j++) begin
      pick[j] = set[j];
      for (int i = 0; i < 4; i++) begin
        if (i != j && set[i] && older[i][j]) begin
          pick[j] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] set);
    logic [7:0] pick;
    pick = '0;
    for (int k = 0; k < 8; k++) begin
      if (set[k] && pick == '0) begin
        pick[k] = 1'b1;
      end
    end
    return pick;
  endfunction

  // request fields and component banks
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        is_sample[p][r] = entry_data[p][r][ISSUE_OP];
        is_position[p][r] = entry_data[p][r][ISSUE_POS] & ~entry_data[p][r][ISSUE_OP];
        quad[p][r] = entry_data[p][r][ISSUE_QUAD +: 5];
        slot[p][r] = entry_data[p][r][ISSUE_SLOT +: 11];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_core
    for (genvar r = 0; r < 4; r++) begin : g_entry
      if (NUM_BANKS == 8) begin : g_slice
        logic [7:0] first_bank;

        always_comb begin
          first_bank = '0;
          first_bank[slot[p][r][2:0]] = 1'b1;
          for (int k = 0; k < 8; k++) begin
            bank_of[p][r][k] = 8'((16'(first_bank) << k) | (16'(first_bank) >> (8 - k)));
            exists[p][r][k] = 1'b1;
          end
        end
      end else begin : g_divide
        logic [7:0][10:0] flat;
        logic [7:0]       present;

        always_comb begin
          for (int k = 0; k < 8; k++) begin
            flat[k] = slot[p][r] + 11'(k);
            present[k] = (int'(flat[k]) < SLOTS);
            bank_of[p][r][k] = '0;
            bank_of[p][r][k][int'(flat[k]) % NUM_BANKS] = 1'b1;
          end
          exists[p][r] = present;
          if (is_sample[p][r]) begin
            exists[p][r][1:0] = {2{present[0] & present[1]}};
          end
        end
      end
    end
  end

  // ordering inside each window
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        position_left[p][r] = entry_valid[p][r] & is_position[p][r] & entry_remaining[p][r][0];
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        logic older_holds;
        logic position_ahead;
        older_holds = 1'b0;
        position_ahead = position_left[p][r];
        for (int i = 0; i < 4; i++) begin
          if (i != r && entry_valid[p][i] && entry_older[p][i][r] && quad[p][i] == quad[p][r]) begin
            older_holds = 1'b1;
            position_ahead = position_ahead | position_left[p][i];
          end
        end
        not_pending[p][r] = ~quad_pending[quad[p][r]];
        w_ok[p][r] = entry_valid[p][r] & not_pending[p][r] & ~position_ahead;
        position_ok[p][r] = entry_valid[p][r] & not_pending[p][r] & ~older_holds;
      end
      oldest_position[p] = oldest(position_left[p], entry_older[p]);
    end
  end

  // starvation of an oldest position
  always_comb begin
    starving = starve_core & {4{starve_active}};
    starve_bank = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        if (starving[p] && oldest_position[p][r]) begin
          starve_bank = bank_of[p][r][0];
        end
      end
    end
  end

  // candidates, before bank and token
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      core_open[p] = ~hold_req[p] & ~t_due[p];
      position_open[p] = core_open[p] & ~last_position & (~starve_active | starving[p]);
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 8; k++) begin
          logic attribute;
          attribute = ~is_sample[p][r] & ~(k == 0 && is_position[p][r]);
          attribute_candidate[p][r][k] = core_open[p] & (~starving[p] | |(bank_of[p][r][k] & starve_bank))
                                         & entry_remaining[p][r][k] & exists[p][r][k] & attribute & w_ok[p][r];
          drop_candidate[p][r][k] = core_open[p] & ~starving[p] & entry_valid[p][r]
                                    & entry_remaining[p][r][k] & ~exists[p][r][k];
        end
        position_candidate[p][r] = position_open[p] & position_left[p][r] & exists[p][r][0]
                                   & position_ok[p][r] & (~starving[p] | oldest_position[p][r]);
        sample_candidate[p][r] = core_open[p] & ~starving[p] & is_sample[p][r] & entry_remaining[p][r][0]
                                 & exists[p][r][0] & w_ok[p][r] & credit_available;
      end
    end
  end

  // rotation and free banks
  always_comb begin
    t_reserved = '0;
    for (int p = 0; p < 4; p++) begin
      t_reserved = t_reserved | (t_bank[p] & {NUM_BANKS{t_due[p]}});
    end
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [2:0] phase;
        phase = cycle - 3'(b);
        own[p][b] = ~phase[0] & (phase[2:1] == 2'(p));
        available[p][b] = ~bank_busy[b] & ~t_reserved[b] & ~(starve_bank[b] & ~starving[p]);
      end
    end
  end

  // bank requests of every core
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request_attribute[p] = '0;
      request_position[p] = '0;
      request_sample[p] = '0;
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 8; k++) begin
          request_attribute[p] = request_attribute[p] | (bank_of[p][r][k] & {NUM_BANKS{attribute_candidate[p][r][k]}});
        end
        request_position[p] = request_position[p] | (bank_of[p][r][0] & {NUM_BANKS{position_candidate[p][r]}});
        request_sample[p] = request_sample[p] | (bank_of[p][r][0] & {NUM_BANKS{sample_candidate[p][r]}});
      end
      request_attribute[p] = request_attribute[p] & available[p];
      request_position[p] = request_position[p] & available[p];
      request_sample[p] = request_sample[p] & available[p];
    end
    claim = '0;
    for (int p = 0; p < 4; p++) begin
      claim = claim | (own[p] & (request_attribute[p] | request_position[p] | request_sample[p]));
    end
  end

  // position token, one position in any two cycles
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      position_own[p] = |(request_position[p] & own[p]);
      position_fit[p] = |(request_position[p] & (own[p] | ~claim));
    end
    if (position_own != '0) begin
      position_token = first_from(position_own, cycle[1:0]);
    end else begin
      position_token = first_from(position_fit, cycle[1:0]);
    end
  end

  // sample token, one s per cycle with the t bank kept free
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        logic [NUM_BANKS-1:0] t_free;
        t_free = ~t_reserved & ~claim & ~(starve_bank & {NUM_BANKS{~starving[p]}});
        sample_fit[p][r] = sample_candidate[p][r]
                           & |(bank_of[p][r][0] & available[p] & (own[p] | ~claim))
                           & |(bank_of[p][r][1] & t_free);
      end
      sample_pick[p] = oldest(sample_fit[p], entry_older[p]);
      sample_bank[p] = '0;
      sample_t_bank[p] = '0;
      for (int r = 0; r < 4; r++) begin
        sample_bank[p] = sample_bank[p] | (bank_of[p][r][0] & {NUM_BANKS{sample_pick[p][r]}});
        sample_t_bank[p] = sample_t_bank[p] | (bank_of[p][r][1] & {NUM_BANKS{sample_pick[p][r]}});
      end
      sample_own[p] = |(sample_bank[p] & own[p]);
      sample_any[p] = |sample_fit[p];
    end
    if (sample_own != '0) begin
      sample_token = first_from(sample_own, cycle[1:0]);
    end else begin
      sample_token = first_from(sample_any, cycle[1:0]);
    end
    sample_reserved = '0;
    for (int p = 0; p < 4; p++) begin
      sample_reserved = sample_reserved | (sample_t_bank[p] & {NUM_BANKS{sample_token[p]}});
    end
  end

  // bank grant, rotation owner first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = (request_attribute[p]
                   | (request_position[p] & {NUM_BANKS{position_token[p]}})
                   | (sample_bank[p] & {NUM_BANKS{sample_token[p]}}))
                   & ~sample_reserved;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [3:0] bidders;
      logic [3:0] owner_bid;
      logic [3:0] winner;
      for (int p = 0; p < 4; p++) begin
        bidders[p] = request[p][b];
        owner_bid[p] = request[p][b] & own[p][b];
      end
      if (owner_bid != '0) begin
        winner = owner_bid;
      end else begin
        winner = first_from(bidders, cycle[1:0]);
      end
      for (int p = 0; p < 4; p++) begin
        grant[p][b] = winner[p];
      end
    end
  end

  // each core takes its oldest granted component
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 8; k++) begin
          logic granted;
          logic tokened;
          granted = |(bank_of[p][r][k] & grant[p]);
          tokened = attribute_candidate[p][r][k];
          if (k == 0) begin
            tokened = tokened | (position_candidate[p][r] & position_token[p])
                              | (sample_candidate[p][r] & sample_pick[p][r] & sample_token[p]);
          end
          hit[p][r][k] = (tokened & granted) | drop_candidate[p][r][k];
        end
        first_hit[p][r] = lowest(hit[p][r]);
        entry_hit[p][r] = |hit[p][r];
      end
      pick_entry[p] = oldest(entry_hit[p], entry_older[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take_entry[p] = pick_entry[p];
      take_component[p] = '0;
      take_bank[p] = '0;
      take_drop[p] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (pick_entry[p][r]) begin
          take_component[p] = first_hit[p][r];
        end
        for (int k = 0; k < 8; k++) begin
          if (pick_entry[p][r] && first_hit[p][r][k]) begin
            take_bank[p] = bank_of[p][r][k] & {NUM_BANKS{exists[p][r][k]}};
            take_drop[p] = ~exists[p][r][k];
          end
        end
      end
      // t goes in the cycle after its s even under hold_req, because the sample builder
      // pairs them by cycle and t takes no register-file write slot
      if (t_due[p]) begin
        take_entry[p] = t_entry[p];
        take_component[p] = 8'b0000_0010;
        take_bank[p] = t_bank[p];
        take_drop[p] = 1'b0;
      end
      take_valid[p] = (take_entry[p] != '0);
    end
  end

  // positions and samples taken
  always_comb begin
    position_taken = 1'b0;
    position_quad = '0;
    sample_taken = 1'b0;
    for (int p = 0; p < 4; p++) begin
      took_position[p] = 1'b0;
      took_sample[p] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (take_entry[p][r] && take_component[p][0] && !take_drop[p] && !t_due[p]) begin
          took_position[p] = is_position[p][r];
          took_sample[p] = is_sample[p][r];
        end
        if (take_entry[p][r] && take_component[p][0] && !take_drop[p] && !t_due[p] && is_position[p][r]) begin
          position_quad = position_quad | quad[p][r];
        end
      end
      position_taken = position_taken | took_position[p];
      sample_taken = sample_taken | took_sample[p];
    end
  end

  // wait counters for the starvation bound
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic blocked;
      blocked = 1'b0;
      for (int r = 0; r < 4; r++) begin
        blocked = blocked | (oldest_position[p][r] & position_ok[p][r] & exists[p][r][0]);
      end
      wait_next[p] = '0;
      if (took_position[p] && (take_entry[p] & oldest_position[p]) != '0) begin
        wait_next[p] = '0;
      end else if (hold_req[p] || t_due[p]) begin
        wait_next[p] = wait_count[p];
      end else if (blocked) begin
        wait_next[p] = (wait_count[p] == 5'd16) ? 5'd16 : wait_count[p] + 5'd1;
      end
      wait_full[p] = (wait_next[p] == 5'd16);
      wait_clear[p] = (wait_next[p] == '0);
    end
    starve_release = ~starve_active | |(starving & wait_clear);
  end

  // allocation state
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      last_position <= 1'b0;
      t_due <= '0;
      wait_count <= '0;
      starve_active <= 1'b0;
      starve_core <= '0;
    end else begin
      cycle <= cycle + 3'd1;
      last_position <= position_taken;
      t_due <= took_sample;
      wait_count <= wait_next;
      if (starve_release) begin
        starve_active <= (wait_full != '0);
        starve_core <= first_from(wait_full, cycle[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (took_sample[p]) begin
        t_entry[p] <= take_entry[p];
        t_bank[p] <= sample_t_bank[p];
      end
    end
  end

endmodule
