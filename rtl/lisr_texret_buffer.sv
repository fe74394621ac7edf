module lisr_texret_buffer (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           texret_valid,
  output logic           texret_ready,
  input  logic [271:0]   texret_data,
  output logic [4:0]     lookup_ticket,
  input  logic [1:0]     lookup_core,
  input  logic [6:0]     lookup_dest,
  input  logic [3:0]     lookup_mask,
  input  logic [4:0]     lookup_quad,
  output logic [3:0]     write_valid,
  output logic [4*144-1:0] write_data,
  input  logic [3:0]     write_taken,
  output logic [4*4-1:0] pending_writes,
  output logic           credit_return,
  output logic [4:0]     credit_ticket
);

  logic [3:0]         busy;
  logic [3:0]         known;
  logic [3:0]         second;
  logic [3:0]         done;
  logic [3:0][3:0]    older;
  logic [4:0]         ticket [4];
  logic [1:0]         core [4];
  logic [6:0]         dest [4];
  logic [3:0]         mask [4];
  logic [4:0]         quad [4];
  logic [255:0]       texel [4];

  logic               ready;
  logic               accept;
  logic [3:0]         accept_onehot;
  logic               lookup_valid;
  logic [1:0]         lookup_entry;
  logic [3:0]         candidate [4];
  logic [3:0]         chosen [4];
  logic [3:0]         written;
  logic [3:0]         release_onehot;
  logic [143:0]       entry_word [4];
  logic [3:0]         pending [4];

  // accept into the lowest free entry
  always_comb begin
    accept_onehot = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        accept_onehot = 4'b0001 << entry;
      end
    end
  end

  assign texret_ready = ready && !rst;
  assign accept = texret_valid && texret_ready;

  // oldest waiting entry for each sub-core
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int entry = 0; entry < 4; entry++) begin
        candidate[port][entry] = busy[entry] && known[entry] && !done[entry] && core[entry] == 2'(port);
      end
      for (int entry = 0; entry < 4; entry++) begin
        chosen[port][entry] = candidate[port][entry];
        for (int other = 0; other < 4; other++) begin
          if (other != entry && candidate[port][other] && older[other][entry]) begin
            chosen[port][entry] = 1'b0;
          end
        end
      end
      write_valid[port] = |candidate[port];
    end
  end

  // oldest finished entry gives its ticket back
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      release_onehot[entry] = done[entry];
      for (int other = 0; other < 4; other++) begin
        if (other != entry && done[other] && older[other][entry]) begin
          release_onehot[entry] = 1'b0;
        end
      end
    end
  end

  // write words, channels 0 and 1 first
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_word[entry][143:139] = quad[entry];
      entry_word[entry][138:135] = mask[entry];
      entry_word[entry][134:128] = dest[entry] + 7'(second[entry]);
      for (int pixel = 0; pixel < 4; pixel++) begin
        entry_word[entry][32*pixel +: 32] = second[entry] ? texel[entry][64*pixel+32 +: 32] : texel[entry][64*pixel +: 32];
      end
    end
  end

  always_comb begin
    write_data = '0;
    written = '0;
    for (int port = 0; port < 4; port++) begin
      for (int entry = 0; entry < 4; entry++) begin
        write_data[144*port +: 144] = write_data[144*port +: 144] | (entry_word[entry] & {144{chosen[port][entry]}});
        written[entry] = written[entry] | (chosen[port][entry] && write_taken[port]);
      end
    end
  end

  // writes still owed to each sub-core
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      pending[port] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        if (candidate[port][entry]) begin
          pending[port] = pending[port] + (second[entry] ? 4'd1 : 4'd2);
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      pending_writes[4*port +: 4] = pending[port];
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      known <= '0;
      second <= '0;
      done <= '0;
      ready <= 1'b0;
      lookup_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (accept && accept_onehot[entry]) begin
          busy[entry] <= 1'b1;
          known[entry] <= 1'b0;
          second[entry] <= 1'b0;
          done[entry] <= 1'b0;
        end else if (release_onehot[entry]) begin
          busy[entry] <= 1'b0;
          done[entry] <= 1'b0;
        end else if (written[entry]) begin
          second[entry] <= 1'b1;
          done[entry] <= second[entry];
        end
        if (lookup_valid && lookup_entry == 2'(entry)) begin
          known[entry] <= 1'b1;
        end
      end
      ready <= |((~busy & ~(accept_onehot & {4{accept}})) | release_onehot);
      lookup_valid <= accept;
      credit_return <= |release_onehot;
    end
  end

  // arrival order
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (accept && accept_onehot[entry]) begin
        for (int other = 0; other < 4; other++) begin
          older[entry][other] <= 1'b0;
          older[other][entry] <= busy[other];
        end
      end
    end
  end

  // ticket and table lookup, one cycle after arrival
  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_ticket <= texret_data[260:256];
      for (int entry = 0; entry < 4; entry++) begin
        if (accept_onehot[entry]) begin
          lookup_entry <= 2'(entry);
          ticket[entry] <= texret_data[260:256];
        end
      end
    end
    if (lookup_valid) begin
      core[lookup_entry] <= lookup_core;
      dest[lookup_entry] <= lookup_dest;
      mask[lookup_entry] <= lookup_mask;
      quad[lookup_entry] <= lookup_quad;
    end
    for (int entry = 0; entry < 4; entry++) begin
      if (release_onehot[entry]) begin
        credit_ticket <= ticket[entry];
      end
    end
  end

  // texels
  // the lowest free entry loads in every cycle, taken or not, to keep texret_valid and the
  // reset off the gate enable. a free entry's texel is never read.
  for (genvar entry = 0; entry < 4; entry++) begin : g_texel
    logic         texel_clk;
    logic [255:0] data;

    lisr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (texel_clk)
    );

    always_ff @(posedge texel_clk) begin
      data <= texret_data[255:0];
    end

    assign texel[entry] = data;
  end

  // the checks start at the first reset, since the flip-flops power up in any state and the reset register
  // powers up deasserted
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!accept || (accept_onehot & busy) == '0)
        else $error("texel return accepted into a busy entry");
      for (int port = 0; port < 4; port++) begin
        assert (!write_taken[port] || write_valid[port])
          else $error("texel write taken on port %0d with none waiting", port);
      end
    end
  end

endmodule
