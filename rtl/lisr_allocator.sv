module lisr_allocator #(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [3:0][3:0]                     entry_valid,
  input  logic [3:0][3:0][62:0]               entry_data,
  input  logic [3:0][3:0][7:0]                entry_remaining,
  input  logic [3:0][3:0][3:0]                entry_older,
  input  logic [3:0][3:0]                     entry_write,
  input  logic [3:0][4:0]                     write_quad,
  input  logic [31:0]                         quad_pending,
  input  logic [31:0]                         quad_has_w,
  input  logic                                arrive_valid,
  input  logic [4:0]                          arrive_quad,
  input  logic [NUM_BANKS-1:0]                bank_busy,
  input  logic                                credit_available,
  input  logic [3:0]                          hold_req,
  output logic [3:0][3:0]                     take_entry,
  output logic [3:0][7:0]                     take_component,
  output logic [3:0]                          take_drop,
  output logic [NUM_BANKS-1:0]                bank_take,
  output logic [NUM_BANKS-1:0][51:0]          bank_payload,
  output logic [3:0]                          w_error,
  output logic                                position_taken,
  output logic [4:0]                          position_quad,
  output logic                                sample_taken
);

  import lisr_pkg::*;

  localparam int SLOTS = 256 * NUM_BANKS;

  logic [2:0]                          cycle;
  logic [3:0][NUM_BANKS-1:0]           own;
  logic                                last_position;
  logic [4:0]                          last_quad;
  logic [3:0]                          t_due;
  logic [3:0][3:0]                     t_entry;
  logic [3:0][NUM_BANKS-1:0]           t_bank;
  logic [3:0][4:0]                     wait_count;
  logic                                starve_active;
  logic [3:0]                          starve_core;
  logic [3:0][3:0]                     entry_pending;
  logic [3:0][3:0]                     entry_has_w;
  logic [3:0][3:0][3:0]                same_quad;

  logic [3:0][3:0]                     is_sample;
  logic [3:0][3:0]                     is_position;
  logic [3:0][3:0][4:0]                quad;
  logic [3:0][3:0][10:0]               slot;
  logic [3:0][3:0][7:0][NUM_BANKS-1:0] bank_of;
  logic [3:0][3:0][7:0]                exists;

  logic [3:0][3:0]                     pending;
  logic [3:0][3:0]                     w_ok;
  logic [3:0][3:0]                     position_ok;
  logic [3:0][3:0]                     position_left;
  logic [3:0][3:0]                     oldest_position;
  logic [3:0]                          starving;
  logic [NUM_BANKS-1:0]                starve_bank;
  logic [3:0][NUM_BANKS-1:0]           position_bank;
  logic [3:0][NUM_BANKS-1:0]           oldest_bank;

  logic [3:0]                          core_open;
  logic [3:0]                          position_open;
  logic [3:0][3:0][7:0]                attribute_candidate;
  logic [3:0][3:0][7:0]                drop_candidate;
  logic [3:0][3:0]                     position_candidate;
  logic [3:0][3:0]                     sample_candidate;

  logic [NUM_BANKS-1:0]                t_reserved;
  logic [3:0][NUM_BANKS-1:0]           available;
  logic [3:0][3:0][NUM_BANKS-1:0]      attribute_bank;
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

  logic [3:0][NUM_BANKS-1:0]           bid;
  logic [3:0][NUM_BANKS-1:0]           grant;
  logic [3:0][3:0][NUM_BANKS-1:0]      offer;
  logic [3:0][3:0][NUM_BANKS-1:0][7:0] offer_component;
  logic [3:0][NUM_BANKS-1:0][3:0]      best_entry;
  logic [3:0][NUM_BANKS-1:0][7:0]      best_component;
  logic [3:0][3:0]                     drop_hit;
  logic [3:0][3:0]                     drop_entry;
  logic [3:0][7:0]                     drop_component;
  logic [3:0]                          drop_any;
  logic [3:0][NUM_BANKS:0][NUM_BANKS:0] precedes;
  logic [3:0][NUM_BANKS:0][3:0]        column_entry;
  logic [3:0][NUM_BANKS:0][7:0]        column_component;
  logic [3:0][NUM_BANKS:0][7:0]        column_above;
  logic [3:0][NUM_BANKS-1:0]           pick;
  logic [3:0]                          pick_drop;
  logic [3:0][NUM_BANKS-1:0][3:0]      select_entry;
  logic [3:0][NUM_BANKS-1:0][7:0]      select_component;
  logic [3:0][NUM_BANKS-1:0]           chosen;

  logic [3:0][NUM_BANKS-1:0]           position_offer;
  logic [3:0][NUM_BANKS-1:0]           sample_offer;
  logic [3:0][NUM_BANKS-1:0]           oldest_offer;
  logic [3:0][NUM_BANKS-1:0]           unready_offer;
  logic [3:0][NUM_BANKS-1:0][4:0]      quad_offer;
  logic [3:0]                          took_oldest;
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

  function automatic logic [BREQ_W-1:0] component_word(input logic [62:0] request, input int core, input logic [7:0] component);
    logic [2:0]        index;
    logic [10:0]       flat;
    logic [1:0]        kind;
    logic [6:0]        dest;
    logic [BREQ_W-1:0] word;
    index = '0;
    for (int k = 0; k < 8; k++) begin
      index = index | (component[k] ? 3'(k) : 3'd0);
    end
    flat = request[ISSUE_SLOT +: 11] + 11'(index);
    if (request[ISSUE_OP]) begin
      kind = (index == 3'd0) ? KIND_SAMPLE_S : KIND_SAMPLE_T;
    end else if (request[ISSUE_POS] && index == 3'd0) begin
      kind = KIND_POSITION;
    end else begin
      kind = KIND_ATTR;
    end
    dest = request[ISSUE_DEST +: 7] + 7'(index);
    if (kind == KIND_SAMPLE_T) begin
      dest = request[ISSUE_TEXTURE +: 7];
    end
    word = '0;
    word[BREQ_ENTRY +: 8] = 8'(int'(flat) / NUM_BANKS);
    word[BREQ_QX +: 4] = request[ISSUE_QX +: 4];
    word[BREQ_QY +: 4] = request[ISSUE_QY +: 4];
    word[BREQ_QUAD +: 5] = request[ISSUE_QUAD +: 5];
    word[BREQ_CORE +: 2] = 2'(core);
    word[BREQ_DEST +: 7] = dest;
    word[BREQ_MASK +: 4] = request[ISSUE_MASK +: 4];
    word[BREQ_KIND +: 2] = kind;
    word[BREQ_TAG +: 16] = request[ISSUE_TAG +: 16];
    return word;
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

  // quad state of every entry
  // the scoreboard lookup is registered per entry to keep it off the allocation path,
  // so last cycle's position dispatch is added here
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        pending[p][r] = entry_pending[p][r] | (last_position & (last_quad == quad[p][r]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        logic [4:0] next_quad;
        logic       arriving;
        next_quad = entry_write[p][r] ? write_quad[p] : quad[p][r];
        arriving = arrive_valid & (arrive_quad == next_quad);
        entry_pending[p][r] <= quad_pending[next_quad] & ~arriving;
        entry_has_w[p][r] <= quad_has_w[next_quad] | arriving;
        for (int i = 0; i < 4; i++) begin
          if (entry_write[p][r]) begin
            same_quad[p][r][i] <= (write_quad[p] == quad[p][i]);
          end else if (entry_write[p][i]) begin
            same_quad[p][r][i] <= (write_quad[p] == quad[p][r]);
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
          if (i != r && entry_valid[p][i] && entry_older[p][i][r] && same_quad[p][i][r]) begin
            older_holds = 1'b1;
            position_ahead = position_ahead | position_left[p][i];
          end
        end
        w_ok[p][r] = entry_valid[p][r] & ~pending[p][r] & ~position_ahead;
        position_ok[p][r] = entry_valid[p][r] & ~pending[p][r] & ~older_holds;
      end
      oldest_position[p] = oldest(position_left[p], entry_older[p]);
    end
  end

  // starvation of an oldest position
  // the core's oldest position cannot change while it starves, so its bank is taken from last cycle
  always_comb begin
    starving = starve_core;
    starve_bank = '0;
    for (int p = 0; p < 4; p++) begin
      starve_bank = starve_bank | (position_bank[p] & {NUM_BANKS{starving[p]}});
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      oldest_bank[p] = '0;
      for (int r = 0; r < 4; r++) begin
        oldest_bank[p] = oldest_bank[p] | (bank_of[p][r][0] & {NUM_BANKS{oldest_position[p][r]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    position_bank <= oldest_bank;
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
        attribute_bank[p][r] = '0;
        for (int k = 0; k < 8; k++) begin
          attribute_bank[p][r] = attribute_bank[p][r] | (bank_of[p][r][k] & {NUM_BANKS{attribute_candidate[p][r][k]}});
        end
        request_attribute[p] = request_attribute[p] | attribute_bank[p][r];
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
  // a bank kept free for a t takes no bid, so its grant is cleared at the end
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bid[p] = request_attribute[p]
               | (request_position[p] & {NUM_BANKS{position_token[p]}})
               | (sample_bank[p] & {NUM_BANKS{sample_token[p]}});
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [3:0] bidders;
      logic [3:0] owner_bid;
      logic [3:0] winner;
      for (int p = 0; p < 4; p++) begin
        bidders[p] = bid[p][b];
        owner_bid[p] = bid[p][b] & own[p][b];
      end
      if (owner_bid != '0) begin
        winner = owner_bid;
      end else begin
        winner = first_from(bidders, cycle[1:0]);
      end
      for (int p = 0; p < 4; p++) begin
        grant[p][b] = winner[p] & ~sample_reserved[b];
      end
    end
  end

  // offers of every entry by bank
  for (genvar p = 0; p < 4; p++) begin : g_offer
    for (genvar r = 0; r < 4; r++) begin : g_entry
      logic [7:0] tokened;

      always_comb begin
        tokened = attribute_candidate[p][r];
        tokened[0] = tokened[0] | (position_candidate[p][r] & position_token[p])
                                | (sample_candidate[p][r] & sample_pick[p][r] & sample_token[p]);
      end

      // with eight banks every component of an entry has its own bank
      if (NUM_BANKS == 8) begin : g_slice
        always_comb begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            offer_component[p][r][b] = '0;
            for (int k = 0; k < 8; k++) begin
              offer_component[p][r][b][k] = bank_of[p][r][k][b];
            end
            offer[p][r][b] = |(offer_component[p][r][b] & tokened);
          end
        end
      end else begin : g_divide
        always_comb begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            logic [7:0] on_bank;
            for (int k = 0; k < 8; k++) begin
              on_bank[k] = bank_of[p][r][k][b] & tokened[k];
            end
            offer_component[p][r][b] = lowest(on_bank);
            offer[p][r][b] = |on_bank;
          end
        end
      end
    end
  end

  // best offer at every bank
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [3:0] offered;
        for (int r = 0; r < 4; r++) begin
          offered[r] = offer[p][r][b];
        end
        best_entry[p][b] = oldest(offered, entry_older[p]);
        best_component[p][b] = '0;
        for (int r = 0; r < 4; r++) begin
          best_component[p][b] = best_component[p][b] | (offer_component[p][r][b] & {8{best_entry[p][b][r]}});
        end
      end
      for (int r = 0; r < 4; r++) begin
        drop_hit[p][r] = |drop_candidate[p][r];
      end
      drop_entry[p] = oldest(drop_hit[p], entry_older[p]);
      drop_component[p] = '0;
      for (int r = 0; r < 4; r++) begin
        drop_component[p] = drop_component[p] | (lowest(drop_candidate[p][r]) & {8{drop_entry[p][r]}});
      end
      drop_any[p] = |drop_hit[p];
    end
  end

  // kind of the best offer at every bank
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        position_offer[p][b] = |(best_entry[p][b] & is_position[p]) & best_component[p][b][0];
        sample_offer[p][b] = |(best_entry[p][b] & is_sample[p]) & best_component[p][b][0];
        oldest_offer[p][b] = |(best_entry[p][b] & oldest_position[p]) & position_offer[p][b];
        unready_offer[p][b] = |(best_entry[p][b] & ~entry_has_w[p]) & ~position_offer[p][b];
        quad_offer[p][b] = '0;
        for (int r = 0; r < 4; r++) begin
          quad_offer[p][b] = quad_offer[p][b] | (quad[p][r] & {5{best_entry[p][b][r]}});
        end
      end
    end
  end

  // order of the best offers, drop in the last column
  // two offers of one core are never the same component, so the lower half is the inverse of the upper
  for (genvar p = 0; p < 4; p++) begin : g_order
    always_comb begin
      for (int j = 0; j <= NUM_BANKS; j++) begin
        column_entry[p][j] = (j == NUM_BANKS) ? drop_entry[p] : best_entry[p][j];
        column_component[p][j] = (j == NUM_BANKS) ? drop_component[p] : best_component[p][j];
        for (int k = 0; k < 8; k++) begin
          column_above[p][j][k] = |(column_component[p][j] >> (k + 1));
        end
      end

      for (int j = 0; j <= NUM_BANKS; j++) begin
        for (int b = 0; b <= NUM_BANKS; b++) begin
          logic older_entry;
          logic same_entry;
          logic lower_component;
          older_entry = 1'b0;
          for (int i = 0; i < 4; i++) begin
            for (int r = 0; r < 4; r++) begin
              if (i != r) begin
                older_entry = older_entry | (column_entry[p][j][i] & column_entry[p][b][r] & entry_older[p][i][r]);
              end
            end
          end
          same_entry = |(column_entry[p][j] & column_entry[p][b]);
          lower_component = |(column_component[p][j] & column_above[p][b]);
          if (j < b) begin
            precedes[p][j][b] = older_entry | (same_entry & lower_component);
          end else if (j > b) begin
            precedes[p][j][b] = ~precedes[p][b][j];
          end else begin
            precedes[p][j][b] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic beaten;
        beaten = drop_any[p] & precedes[p][NUM_BANKS][b];
        for (int j = 0; j < NUM_BANKS; j++) begin
          if (j != b) begin
            beaten = beaten | (grant[p][j] & precedes[p][j][b]);
          end
        end
        pick[p][b] = grant[p][b] & ~beaten;
      end
      pick_drop[p] = drop_any[p];
      for (int j = 0; j < NUM_BANKS; j++) begin
        pick_drop[p] = pick_drop[p] & ~(grant[p][j] & precedes[p][j][NUM_BANKS]);
      end
    end
  end

  // each core takes its oldest granted component
  // t goes in the cycle after its s even under hold_req, because the sample builder
  // pairs them by cycle and t takes no register-file write slot
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take_entry[p] = drop_entry[p] & {4{pick_drop[p]}};
      take_component[p] = drop_component[p] & {8{pick_drop[p]}};
      took_position[p] = 1'b0;
      took_sample[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        take_entry[p] = take_entry[p] | (best_entry[p][b] & {4{pick[p][b]}});
        take_component[p] = take_component[p] | (best_component[p][b] & {8{pick[p][b]}});
        took_position[p] = took_position[p] | (pick[p][b] & position_offer[p][b]);
        took_sample[p] = took_sample[p] | (pick[p][b] & sample_offer[p][b]);
      end
      take_drop[p] = pick_drop[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        select_entry[p][b] = best_entry[p][b];
        select_component[p][b] = best_component[p][b];
      end
      if (t_due[p]) begin
        take_entry[p] = t_entry[p];
        take_component[p] = 8'b0000_0010;
        take_drop[p] = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          select_entry[p][b] = t_entry[p];
          select_component[p][b] = 8'b0000_0010;
        end
      end
    end
  end

  // dispatch words by bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < 4; p++) begin
        chosen[p][b] = t_due[p] ? t_bank[p][b] : pick[p][b];
      end
      bank_take[b] = |{chosen[3][b], chosen[2][b], chosen[1][b], chosen[0][b]};
    end
  end

  // with eight banks the word of every entry at every bank is formed ahead of the pick
  if (NUM_BANKS == 8) begin : g_word_slice
    logic [3:0][3:0][7:0][BREQ_W-1:0] word;
    logic [3:0][7:0][BREQ_W-1:0]      offer_word;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        for (int r = 0; r < 4; r++) begin
          logic [7:0] line_next;
          logic [3:0] dest_high_next;
          line_next = slot[p][r][10:3] + 8'd1;
          dest_high_next = entry_data[p][r][ISSUE_DEST + 3 +: 4] + 4'd1;
          for (int b = 0; b < 8; b++) begin
            logic [2:0] index;
            logic [3:0] dest_low;
            logic [1:0] kind;
            index = 3'(b) - slot[p][r][2:0];
            dest_low = {1'b0, entry_data[p][r][ISSUE_DEST +: 3]} + {1'b0, index};
            if (is_sample[p][r]) begin
              kind = (index == 3'd0) ? KIND_SAMPLE_S : KIND_SAMPLE_T;
            end else if (is_position[p][r] && index == 3'd0) begin
              kind = KIND_POSITION;
            end else begin
              kind = KIND_ATTR;
            end
            word[p][r][b] = '0;
            word[p][r][b][BREQ_ENTRY +: 8] = (3'(b) < slot[p][r][2:0]) ? line_next : slot[p][r][10:3];
            word[p][r][b][BREQ_QX +: 4] = entry_data[p][r][ISSUE_QX +: 4];
            word[p][r][b][BREQ_QY +: 4] = entry_data[p][r][ISSUE_QY +: 4];
            word[p][r][b][BREQ_QUAD +: 5] = quad[p][r];
            word[p][r][b][BREQ_CORE +: 2] = 2'(p);
            word[p][r][b][BREQ_DEST +: 3] = dest_low[2:0];
            word[p][r][b][BREQ_DEST + 3 +: 4] = dest_low[3] ? dest_high_next : entry_data[p][r][ISSUE_DEST + 3 +: 4];
            if (kind == KIND_SAMPLE_T) begin
              word[p][r][b][BREQ_DEST +: 7] = entry_data[p][r][ISSUE_TEXTURE +: 7];
            end
            word[p][r][b][BREQ_MASK +: 4] = entry_data[p][r][ISSUE_MASK +: 4];
            word[p][r][b][BREQ_KIND +: 2] = kind;
            word[p][r][b][BREQ_TAG +: 16] = entry_data[p][r][ISSUE_TAG +: 16];
          end
        end
      end
    end

    // word of the best offer at every bank
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 8; b++) begin
          offer_word[p][b] = '0;
          for (int r = 0; r < 4; r++) begin
            offer_word[p][b] = offer_word[p][b] | (word[p][r][b] & {BREQ_W{select_entry[p][b][r]}});
          end
        end
      end
    end

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        bank_payload[b] = '0;
        for (int p = 0; p < 4; p++) begin
          bank_payload[b] = bank_payload[b] | (offer_word[p][b] & {BREQ_W{chosen[p][b]}});
        end
      end
    end
  end else begin : g_word_divide
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_payload[b] = '0;
        for (int p = 0; p < 4; p++) begin
          for (int r = 0; r < 4; r++) begin
            bank_payload[b] = bank_payload[b]
                              | (component_word(entry_data[p][r], p, select_component[p][b]) & {BREQ_W{chosen[p][b] & select_entry[p][b][r]}});
          end
        end
      end
    end
  end

  // positions and samples taken
  always_comb begin
    position_taken = 1'b0;
    position_quad = '0;
    sample_taken = 1'b0;
    for (int p = 0; p < 4; p++) begin
      position_taken = position_taken | took_position[p];
      sample_taken = sample_taken | took_sample[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        position_quad = position_quad | (quad_offer[p][b] & {5{pick[p][b] & position_offer[p][b]}});
      end
    end
  end

  // w errors
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      w_error[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        w_error[p] = w_error[p] | (pick[p][b] & unready_offer[p][b]);
      end
      if (t_due[p]) begin
        w_error[p] = |(t_entry[p] & ~entry_has_w[p]);
      end
    end
  end

  // wait counters for the starvation bound
  // both outcomes are formed ahead of the pick, which then only chooses
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic       blocked;
      logic [4:0] wait_kept;
      blocked = 1'b0;
      for (int r = 0; r < 4; r++) begin
        blocked = blocked | (oldest_position[p][r] & position_ok[p][r] & exists[p][r][0]);
      end
      wait_kept = '0;
      if (hold_req[p] || t_due[p]) begin
        wait_kept = wait_count[p];
      end else if (blocked) begin
        wait_kept = (wait_count[p] == 5'd16) ? 5'd16 : wait_count[p] + 5'd1;
      end
      took_oldest[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        took_oldest[p] = took_oldest[p] | (pick[p][b] & oldest_offer[p][b]);
      end
      wait_next[p] = took_oldest[p] ? 5'd0 : wait_kept;
      wait_full[p] = ~took_oldest[p] & (wait_kept == 5'd16);
      wait_clear[p] = took_oldest[p] | (wait_kept == 5'd0);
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

  // rotation owners of the next cycle
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [2:0] phase;
        phase = (rst ? 3'd0 : cycle + 3'd1) - 3'(b);
        own[p][b] <= ~phase[0] & (phase[2:1] == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    last_quad <= position_quad;
    for (int p = 0; p < 4; p++) begin
      if (took_sample[p]) begin
        t_entry[p] <= take_entry[p];
        t_bank[p] <= sample_t_bank[p];
      end
    end
  end

  // allocation checks
  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        for (int r = 0; r < 4; r++) begin
          if (entry_valid[p][r]) begin
            assert (pending[p][r] == quad_pending[quad[p][r]])
              else $error("core %0d entry %0d pending differs from the scoreboard", p, r);
            assert (entry_has_w[p][r] == quad_has_w[quad[p][r]])
              else $error("core %0d entry %0d w state differs from the scoreboard", p, r);
          end
          for (int i = 0; i < 4; i++) begin
            if (i != r && entry_valid[p][r] && entry_valid[p][i]) begin
              assert (same_quad[p][r][i] == (quad[p][r] == quad[p][i]))
                else $error("core %0d entries %0d and %0d quad match is stale", p, r, i);
            end
          end
        end
        if (starving[p]) begin
          assert (starve_bank == oldest_bank[p])
            else $error("core %0d starves on a bank other than its oldest position's", p);
        end
        assert ($countones({pick[p], pick_drop[p]}) <= 1)
          else $error("core %0d takes two components", p);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!bank_take[b] || !bank_busy[b])
          else $error("bank %0d taken while busy", b);
        assert ($countones({grant[3][b], grant[2][b], grant[1][b], grant[0][b]}) <= 1)
          else $error("bank %0d granted twice", b);
      end
    end
  end

endmodule
