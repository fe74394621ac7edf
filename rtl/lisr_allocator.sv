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
  input  logic                                credit_kept,
  input  logic                                credit_taken,
  input  logic [3:0]                          hold_req,
  output logic [3:0][3:0]                     take_entry,
  output logic [3:0][7:0]                     take_component,
  output logic [3:0]                          take_last,
  output logic [3:0]                          take_drop,
  output logic [NUM_BANKS-1:0]                bank_take,
  output logic [NUM_BANKS-1:0][51:0]          bank_payload,
  output logic [3:0]                          w_error,
  output logic                                last_position,
  output logic [4:0]                          last_quad,
  output logic                                sample_taken
);

  import lisr_pkg::*;

  logic [2:0]                          cycle;
  logic [3:0][3:0]                     ahead;
  logic [3:0][NUM_BANKS-1:0]           own;
  logic [3:0]                          last_drop;
  logic [3:0]                          last_oldest;
  logic [3:0]                          t_due;
  logic [3:0][3:0]                     t_entry;
  logic [3:0][NUM_BANKS-1:0]           t_bank;
  logic [3:0][4:0]                     wait_count;
  logic                                starve_active;
  logic [3:0]                          starve_core;

  logic [3:0][NUM_BANKS-1:0]           offer_valid;
  logic [3:0][NUM_BANKS-1:0][3:0]      offer_entry;
  logic [3:0][NUM_BANKS-1:0][7:0]      offer_component;
  logic [3:0][NUM_BANKS-1:0]           offer_position;
  logic [3:0][NUM_BANKS-1:0]           offer_sample;
  logic [3:0][NUM_BANKS-1:0]           offer_oldest;
  logic [3:0][NUM_BANKS-1:0]           offer_unready;
  logic [3:0][NUM_BANKS:0][NUM_BANKS:0] precedes;
  logic [3:0]                          drop_valid;
  logic [3:0][3:0]                     drop_entry;
  logic [3:0][7:0]                     drop_component;
  logic [3:0]                          oldest_ready;
  logic [3:0][NUM_BANKS-1:0]           oldest_bank;
  logic [3:0][3:0]                     entry_has_w;
  logic [3:0][3:0]                     entry_w_pending;

  logic [3:0][3:0]                     is_sample;
  logic [3:0][3:0]                     is_position;
  logic [3:0][3:0][4:0]                quad;
  logic [3:0][3:0][10:0]               slot;
  logic [3:0][3:0]                     stale_entry;
  logic [3:0][NUM_BANKS-1:0]           offer_stale;
  logic [3:0][NUM_BANKS-1:0][4:0]      offer_quad;
  logic [3:0]                          starving;
  logic [3:0]                          core_open;
  logic [3:0][NUM_BANKS-1:0]           attribute_open;
  logic [3:0][NUM_BANKS-1:0]           position_open;
  logic [3:0][NUM_BANKS-1:0]           starved_position_open;
  logic [3:0][NUM_BANKS-1:0]           sample_open;
  logic [NUM_BANKS-1:0]                t_open;
  logic [3:0][NUM_BANKS-1:0]           oldest_bank_next;
  logic [3:0][NUM_BANKS-1:0]           request_attribute;
  logic [3:0][NUM_BANKS-1:0]           request_position;
  logic [3:0][NUM_BANKS-1:0]           request_sample;

  logic [3:0][NUM_BANKS-1:0]           sample_bank;
  logic [3:0][NUM_BANKS-1:0]           sample_t_bank;
  logic [3:0][3:0]                     sample_entry;
  logic [3:0][4:0]                     position_quad_of;
  logic [1:0]                          position_turn;
  logic [1:0]                          sample_turn;
  logic [3:0][3:0]                     position_order;
  logic [3:0][3:0]                     sample_order;

  logic [3:0][NUM_BANKS-1:0]           offer_bid;
  logic [3:0][NUM_BANKS-1:0]           bid;
  logic [3:0][NUM_BANKS-1:0]           lead;
  logic [3:0][NUM_BANKS-1:0][3:0]      blocker;
  logic [3:0][NUM_BANKS-1:0]           grant;
  logic [3:0][NUM_BANKS-1:0]           winner_of;
  logic [3:0]                          drop_any;
  logic [3:0][NUM_BANKS-1:0]           pick_all;
  logic [3:0][NUM_BANKS-1:0]           pick_plain;
  logic [3:0]                          drop_all;
  logic [3:0]                          drop_plain;
  logic [3:0]                          position_pick;
  logic [3:0]                          position_pick_own;
  logic [3:0]                          sample_pick;
  logic [3:0]                          sample_pick_own;
  logic [3:0]                          position_token;
  logic [3:0]                          sample_token;
  logic [3:0]                          lost_token;
  logic [3:0][NUM_BANKS-1:0]           pick;
  logic [3:0]                          pick_drop;
  logic [3:0][NUM_BANKS-1:0][3:0]      select_entry;
  logic [3:0][NUM_BANKS-1:0][7:0]      select_component;
  logic [3:0][NUM_BANKS-1:0]           chosen;
  logic [3:0][NUM_BANKS-1:0]           empty_after;
  logic [3:0]                          drop_empty_after;
  logic [3:0]                          t_empty_after;

  logic [3:0]                          took_oldest;
  logic [3:0]                          took_position;
  logic [3:0]                          took_sample;
  logic [3:0][4:0]                     wait_next;
  logic [3:0]                          wait_full;
  logic [3:0]                          wait_clear;
  logic                                starve_release;
  logic [3:0][NUM_BANKS-1:0]           starve_free;
  logic [3:0]                          starve_core_next;
  logic                                starve_active_next;
  logic [NUM_BANKS-1:0]                t_reserved_next;
  logic [NUM_BANKS-1:0]                free_next;
  logic [NUM_BANKS-1:0]                starve_bank_next;
  logic                                position_taken;
  logic [4:0]                          position_quad;

  // one-hot helpers
  // first member of a set in this cycle's rotation, from the order matrix
  function automatic logic [3:0] first_from(input logic [3:0] set, input logic [3:0][3:0] order);
    logic [3:0] pick;
    for (int p = 0; p < 4; p++) begin
      pick[p] = set[p] & ~|(set & order[p]);
    end
    return pick;
  endfunction

  // first member of a set, members in the first tier ahead of the rest, written flat to keep it shallow
  function automatic logic [3:0] first_in_tiers(input logic [3:0] first_tier, input logic [3:0] set,
                                                 input logic [3:0][3:0] order);
    logic [3:0] pick;
    for (int p = 0; p < 4; p++) begin
      logic beaten;
      beaten = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          beaten = beaten | (set[q] & ((first_tier[q] & ~first_tier[p])
                                       | (~(first_tier[q] ^ first_tier[p]) & order[p][q])));
        end
      end
      pick[p] = set[p] & ~beaten;
    end
    return pick;
  endfunction

  // oldest of the granted offers and the drop, the drop in the top bit
  function automatic logic [NUM_BANKS:0] oldest_granted(input logic [NUM_BANKS-1:0] granted, input logic drop,
                                                        input logic [NUM_BANKS:0][NUM_BANKS:0] order);
    logic [NUM_BANKS:0] taken;
    for (int b = 0; b <= NUM_BANKS; b++) begin
      logic beaten;
      beaten = (b < NUM_BANKS) & drop & order[NUM_BANKS][b];
      for (int j = 0; j < NUM_BANKS; j++) begin
        if (j != b) begin
          beaten = beaten | (granted[j] & order[j][b]);
        end
      end
      taken[b] = ((b < NUM_BANKS) ? granted[b] : drop) & ~beaten;
    end
    return taken;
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

  // offers of the cycle before
  lisr_offer_stage #(
    .NUM_BANKS (NUM_BANKS)
  ) u_offer (
    .clk              (clk),
    .rst              (rst),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_remaining  (entry_remaining),
    .entry_older      (entry_older),
    .entry_write      (entry_write),
    .write_quad       (write_quad),
    .quad_pending     (quad_pending),
    .quad_has_w       (quad_has_w),
    .arrive_valid     (arrive_valid),
    .arrive_quad      (arrive_quad),
    .last_position    (last_position),
    .last_quad        (last_quad),
    .starving         (starve_core),
    .credit_available (credit_available),
    .offer_valid      (offer_valid),
    .offer_entry      (offer_entry),
    .offer_component  (offer_component),
    .offer_position   (offer_position),
    .offer_sample     (offer_sample),
    .offer_oldest     (offer_oldest),
    .offer_unready    (offer_unready),
    .offer_precedes   (precedes),
    .drop_valid       (drop_valid),
    .drop_entry       (drop_entry),
    .drop_component   (drop_component),
    .oldest_ready     (oldest_ready),
    .oldest_bank      (oldest_bank),
    .oldest_bank_next (oldest_bank_next),
    .entry_has_w      (entry_has_w),
    .entry_w_pending  (entry_w_pending)
  );

  // rotation order of the cycle, ahead[p][q] when core q comes before core p
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        logic [1:0] place_p;
        logic [1:0] place_q;
        place_p = 2'(p) - cycle[1:0];
        place_q = 2'(q) - cycle[1:0];
        ahead[p][q] = place_q < place_p;
      end
    end
  end

  // request fields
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

  // offers made stale by last cycle's position
  // the offer stage did not see a position dispatched in the cycle before, so a
  // component of the same quad that needs w is not taken. it still bids and may
  // keep its bank unused, which only a quad shared between cores can cost
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        stale_entry[p][r] = last_position & (last_quad == quad[p][r]);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        offer_stale[p][b] = |(offer_entry[p][b] & stale_entry[p]) & ~offer_position[p][b];
        offer_quad[p][b] = '0;
        for (int r = 0; r < 4; r++) begin
          offer_quad[p][b] = offer_quad[p][b] | (quad[p][r] & {5{offer_entry[p][b][r]}});
        end
      end
    end
  end

  // bank requests of every core
  // the busy, t, starvation, position spacing and core terms come from masks registered at the end of the cycle before
  always_comb begin
    starving = starve_core;
    for (int p = 0; p < 4; p++) begin
      core_open[p] = ~t_due[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic attribute;
        attribute = offer_valid[p][b] & ~offer_position[p][b] & ~offer_sample[p][b];
        request_attribute[p][b] = attribute & attribute_open[p][b];
        request_position[p][b] = offer_valid[p][b] & offer_position[p][b]
                                 & (position_open[p][b] | (starved_position_open[p][b] & offer_oldest[p][b]));
        request_sample[p][b] = offer_valid[p][b] & offer_sample[p][b] & sample_open[p][b];
      end
    end
  end

  // s requests with their t banks, and the fields that the tokens load
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        sample_bank[p][b] = request_sample[p][b] & t_open[(b + 1) % NUM_BANKS];
        sample_t_bank[p][(b + 1) % NUM_BANKS] = sample_bank[p][b];
      end
      sample_entry[p] = '0;
      position_quad_of[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        sample_entry[p] = sample_entry[p] | (offer_entry[p][b] & {4{sample_bank[p][b]}});
        position_quad_of[p] = position_quad_of[p] | (offer_quad[p][b] & {5{request_position[p][b]}});
      end
    end
  end

  // bidders that beat each core at each bank, from the rotation alone
  // bank b goes to the cores in turn from core ((t - b + 1) div 2) mod 4: its owner where t - b is even, and
  // otherwise the owner of bank b - 1, which is the core whose turn at bank b comes next. banks of one parity
  // have owners in a cycle, so exactly one of the two terms of lead is set. core q comes before core p at
  // bank b when the turn starts at a core in (p, q] going round from p
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < 4; p++) begin
        lead[p][b] = own[p][b] | own[p][(b + NUM_BANKS - 1) % NUM_BANKS];
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int q = 0; q < 4; q++) begin
          blocker[p][b][q] = 1'b0;
          for (int k = 1; k < 4; k++) begin
            if (k <= (q - p + 4) % 4) begin
              blocker[p][b][q] = blocker[p][b][q] | lead[(p + k) % 4][b];
            end
          end
        end
      end
    end
  end

  // bank grant, rotation turn first
  // every offer bids, positions and s included, and an s bids for its t bank as well, which keeps that bank
  // free for the t. the tokens come after the pick, so a bank stays with its winner even if that core then
  // takes another component. hold_req arrives late and withdraws only the held core's bids
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offer_bid[p] = (request_attribute[p] | request_position[p] | sample_bank[p]) & {NUM_BANKS{~hold_req[p]}};
      for (int b = 0; b < NUM_BANKS; b++) begin
        bid[p][(b + 1) % NUM_BANKS] = offer_bid[p][(b + 1) % NUM_BANKS] | (offer_bid[p][b] & offer_sample[p][b]);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [3:0] bidders;
      for (int p = 0; p < 4; p++) begin
        bidders[p] = bid[p][b];
      end
      for (int p = 0; p < 4; p++) begin
        winner_of[p][b] = bid[p][b] & ~|(bidders & blocker[p][b]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant[p][b] = winner_of[p][b] & offer_bid[p][b] & ~offer_stale[p][b]
                      & (~offer_sample[p][b] | winner_of[p][(b + 1) % NUM_BANKS]);
      end
    end
  end

  // oldest granted component of each core, with and without its position and its s
  // a drop taken last cycle is still in this cycle's offer, so it waits a cycle
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      drop_any[p] = drop_valid[p] & ~last_drop[p] & core_open[p] & ~hold_req[p] & ~starving[p];
      {drop_all[p], pick_all[p]} = oldest_granted(grant[p], drop_any[p], precedes[p]);
      {drop_plain[p], pick_plain[p]} = oldest_granted(grant[p] & ~offer_position[p] & ~offer_sample[p], drop_any[p],
                                                      precedes[p]);
      position_pick[p] = |(pick_all[p] & offer_position[p]);
      position_pick_own[p] = |(pick_all[p] & offer_position[p] & own[p]);
      sample_pick[p] = |(pick_all[p] & offer_sample[p]);
      sample_pick_own[p] = |(pick_all[p] & offer_sample[p] & own[p]);
    end
  end

  // position and sample tokens
  // each goes to a core whose pick it is, a core on its own bank first, then in turn after the last holder.
  // a core that loses a token takes its oldest granted component that is neither a position nor an s
  always_comb begin
    position_token = first_in_tiers(position_pick_own, position_pick, position_order);
    sample_token = first_in_tiers(sample_pick_own, sample_pick, sample_order);
    lost_token = (position_pick & ~position_token) | (sample_pick & ~sample_token);
    for (int p = 0; p < 4; p++) begin
      pick[p] = lost_token[p] ? pick_plain[p] : pick_all[p];
      pick_drop[p] = lost_token[p] ? drop_plain[p] : drop_all[p];
    end
  end

  // token order, in turn from the core after the last holder
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        position_order[p][q] = (2'(q) - position_turn) < (2'(p) - position_turn);
        sample_order[p][q] = (2'(q) - sample_turn) < (2'(p) - sample_turn);
      end
    end
  end

  // entries left empty by each offer, formed ahead of the pick
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] left;
      for (int b = 0; b < NUM_BANKS; b++) begin
        left = '0;
        for (int r = 0; r < 4; r++) begin
          left = left | (entry_remaining[p][r] & {8{offer_entry[p][b][r]}});
        end
        empty_after[p][b] = (left & ~offer_component[p][b]) == '0;
      end
      left = '0;
      for (int r = 0; r < 4; r++) begin
        left = left | (entry_remaining[p][r] & {8{drop_entry[p][r]}});
      end
      drop_empty_after[p] = (left & ~drop_component[p]) == '0;
      left = '0;
      for (int r = 0; r < 4; r++) begin
        left = left | (entry_remaining[p][r] & {8{t_entry[p][r]}});
      end
      t_empty_after[p] = (left & 8'b1111_1101) == '0;
    end
  end

  // t goes in the cycle after its s even under hold_req, because the sample builder
  // pairs them by cycle and t takes no register-file write slot
  // both picks are formed into takes, and the token decides between them last
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] entry_all;
      logic [3:0] entry_plain;
      logic [7:0] component_all;
      logic [7:0] component_plain;
      logic       last_all;
      logic       last_plain;
      entry_all = drop_entry[p] & {4{drop_all[p]}};
      entry_plain = drop_entry[p] & {4{drop_plain[p]}};
      component_all = drop_component[p] & {8{drop_all[p]}};
      component_plain = drop_component[p] & {8{drop_plain[p]}};
      last_all = drop_all[p] & drop_empty_after[p];
      last_plain = drop_plain[p] & drop_empty_after[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        entry_all = entry_all | (offer_entry[p][b] & {4{pick_all[p][b]}});
        entry_plain = entry_plain | (offer_entry[p][b] & {4{pick_plain[p][b]}});
        component_all = component_all | (offer_component[p][b] & {8{pick_all[p][b]}});
        component_plain = component_plain | (offer_component[p][b] & {8{pick_plain[p][b]}});
        last_all = last_all | (pick_all[p][b] & empty_after[p][b]);
        last_plain = last_plain | (pick_plain[p][b] & empty_after[p][b]);
      end
      take_entry[p] = lost_token[p] ? entry_plain : entry_all;
      take_component[p] = lost_token[p] ? component_plain : component_all;
      take_last[p] = lost_token[p] ? last_plain : last_all;
      take_drop[p] = pick_drop[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        select_entry[p][b] = offer_entry[p][b];
        select_component[p][b] = offer_component[p][b];
      end
      if (t_due[p]) begin
        take_entry[p] = t_entry[p];
        take_component[p] = 8'b0000_0010;
        take_last[p] = t_empty_after[p];
        take_drop[p] = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          select_entry[p][b] = t_entry[p];
          select_component[p][b] = 8'b0000_0010;
        end
      end
    end
  end

  // dispatch words by bank
  // the word follows the bank's winner, known before the pick, and the bank reads it only when taken
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [3:0] taken;
      for (int p = 0; p < 4; p++) begin
        taken[p] = t_due[p] ? t_bank[p][b] : (lost_token[p] ? pick_plain[p][b] : pick_all[p][b]);
        chosen[p][b] = t_due[p] ? t_bank[p][b] : winner_of[p][b];
      end
      bank_take[b] = |taken;
    end
  end

  // with eight banks the word of every entry at every bank is formed ahead of the grant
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
  // a token's holder always takes its component, so these come from the tokens and not from the picks
  always_comb begin
    position_quad = '0;
    for (int p = 0; p < 4; p++) begin
      took_position[p] = position_token[p];
      took_sample[p] = sample_token[p];
      took_oldest[p] = position_token[p] & |(request_position[p] & offer_oldest[p]);
      position_quad = position_quad | (position_quad_of[p] & {5{position_token[p]}});
    end
    position_taken = |position_token;
    sample_taken = |sample_token;
  end

  // w errors
  // a t whose quad turned pending after its s is not counted, as for any component that finds w pending
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      w_error[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        w_error[p] = w_error[p] | (pick[p][b] & offer_unready[p][b]);
      end
      if (t_due[p]) begin
        w_error[p] = |(t_entry[p] & ~entry_has_w[p] & ~entry_w_pending[p]);
      end
    end
  end

  // wait counters for the starvation bound
  // the offer stage still reports an oldest position taken last cycle, so that report is ignored
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic       blocked;
      logic [4:0] wait_kept;
      blocked = oldest_ready[p] & ~last_oldest[p];
      wait_kept = '0;
      if (hold_req[p] || t_due[p]) begin
        wait_kept = wait_count[p];
      end else if (blocked) begin
        wait_kept = (wait_count[p] == 5'd16) ? 5'd16 : wait_count[p] + 5'd1;
      end
      wait_next[p] = took_oldest[p] ? 5'd0 : wait_kept;
      wait_full[p] = ~took_oldest[p] & (wait_kept == 5'd16);
      wait_clear[p] = took_oldest[p] | (wait_kept == 5'd0);
    end
    starve_release = ~starve_active | |(starving & wait_clear);
    starve_core_next = starve_core;
    starve_active_next = starve_active;
    if (starve_release) begin
      starve_core_next = first_from(wait_full, ahead);
      starve_active_next = (wait_full != '0);
    end
  end

  // request masks of the next cycle
  // a sample request already excludes a starving core, so the t bank's mask needs no core.
  // the sample mask also holds the next cycle's credit, to keep the credit register off the requests
  always_comb begin
    t_reserved_next = '0;
    starve_bank_next = '0;
    for (int p = 0; p < 4; p++) begin
      t_reserved_next = t_reserved_next | (sample_t_bank[p] & {NUM_BANKS{took_sample[p]}});
      starve_bank_next = starve_bank_next | (oldest_bank_next[p] & {NUM_BANKS{starve_core_next[p]}});
    end
    free_next = ~bank_take & ~t_reserved_next;
  end

  // cores and banks that no starvation holds, from the next starving core directly
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [3:0] starve_here;
        for (int q = 0; q < 4; q++) begin
          starve_here[q] = (q == p) | oldest_bank_next[q][b];
        end
        starve_free[p][b] = ~|(starve_core_next & starve_here);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      attribute_open <= '1;
      position_open <= '1;
      starved_position_open <= '0;
      sample_open <= '1;
      t_open <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          logic core_free;
          logic credit_free;
          core_free = ~took_sample[p] & free_next[b];
          credit_free = sample_taken ? credit_taken : credit_kept;
          attribute_open[p][b] <= core_free & (starve_core_next[p] == starve_bank_next[b]);
          sample_open[p][b] <= core_free & starve_free[p][b] & credit_free;
          position_open[p][b] <= core_free & starve_free[p][b] & ~position_taken & ~starve_active_next;
          starved_position_open[p][b] <= core_free & starve_core_next[p] & ~position_taken;
        end
      end
      t_open <= ~t_reserved_next & ~starve_bank_next;
    end
  end

  // allocation state
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      last_position <= 1'b0;
      last_drop <= '0;
      last_oldest <= '0;
      t_due <= '0;
      wait_count <= '0;
      starve_active <= 1'b0;
      starve_core <= '0;
      position_turn <= '0;
      sample_turn <= '0;
    end else begin
      cycle <= cycle + 3'd1;
      last_position <= position_taken;
      last_drop <= take_drop;
      last_oldest <= took_oldest;
      t_due <= took_sample;
      wait_count <= wait_next;
      starve_active <= starve_active_next;
      starve_core <= starve_core_next;
      if (position_taken) begin
        position_turn <= {position_token[3] | position_token[2], position_token[3] | position_token[1]} + 2'd1;
      end
      if (sample_taken) begin
        sample_turn <= {sample_token[3] | sample_token[2], sample_token[3] | sample_token[1]} + 2'd1;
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

  // the t of a core is used only after its s was taken, so these load in every cycle
  // from the s offers, to keep them off the pick
  always_ff @(posedge clk) begin
    last_quad <= position_quad;
    for (int p = 0; p < 4; p++) begin
      t_entry[p] <= sample_entry[p];
      t_bank[p] <= sample_t_bank[p];
    end
  end

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // allocation checks
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int p = 0; p < 4; p++) begin
        assert ($countones({pick[p], pick_drop[p]}) <= 1)
          else $error("core %0d takes two components", p);
        if (took_sample[p]) begin
          assert (sample_entry[p] == take_entry[p])
            else $error("core %0d takes a sample other than the one that won the token", p);
        end
        for (int r = 0; r < 4; r++) begin
          if (take_entry[p][r]) begin
            assert (entry_valid[p][r] && (take_component[p] & ~entry_remaining[p][r]) == '0)
              else $error("core %0d takes a component of entry %0d that is no longer waiting", p, r);
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        assert (|(pick[p] & offer_position[p]) == position_token[p])
          else $error("core %0d: position taken %0b, position token %0b", p, |(pick[p] & offer_position[p]), position_token[p]);
        assert (|(pick[p] & offer_sample[p]) == sample_token[p])
          else $error("core %0d: s taken %0b, sample token %0b", p, |(pick[p] & offer_sample[p]), sample_token[p]);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ($countones({lead[3][b], lead[2][b], lead[1][b], lead[0][b]}) == 1)
          else $error("bank %0d has %0d cores first in turn", b, $countones({lead[3][b], lead[2][b], lead[1][b], lead[0][b]}));
        assert (!bank_take[b] || !bank_busy[b])
          else $error("bank %0d taken while busy", b);
        assert ($countones({grant[3][b], grant[2][b], grant[1][b], grant[0][b]}) <= 1)
          else $error("bank %0d granted twice", b);
      end
    end
  end

endmodule
