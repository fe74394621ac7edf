module lisr_ring_node #(
  parameter int NUM_BANKS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [3:0]  control,
  input  logic [63:0] counters
);

  localparam logic [31:0] NODE_ID = 32'h4C495352;
  localparam logic [31:0] CONFIG = {16'd0, 8'd32, 4'd4, 4'(NUM_BANKS)};

  // input register
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= ring_in_valid;
      word <= ring_in_data;
    end
  end

  // packet position
  logic       data_next;
  logic       is_header;
  logic       is_data;
  logic       target;
  logic       access_pending;
  logic       access_write;
  logic [7:0] access_address;

  assign is_header = word_valid && !data_next;
  assign is_data = word_valid && data_next;
  assign target = is_header && !word[9] && word[7:0] == 8'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_next <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      data_next <= is_header;
      access_pending <= target;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_header) begin
      access_write <= word[8];
      access_address <= word[23:16];
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      8'h00: read_value = NODE_ID;
      8'h01: read_value = {23'd0, control[3], 5'd0, control[2:0]};
      8'h02: read_value = {16'd0, counters[15:0]};
      8'h03: read_value = {16'd0, counters[31:16]};
      8'h04: read_value = {16'd0, counters[47:32]};
      8'h05: read_value = {16'd0, counters[63:48]};
      8'h06: read_value = CONFIG;
      default: read_value = '0;
    endcase
  end

  // CONTROL keeps bit 8 and bits 2:0
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= 4'b0111;
    end else if (is_data && access_pending && access_write && access_address == 8'h01) begin
      control <= {word[8], word[2:0]};
    end
  end

  // output word
  logic [31:0] next_word;

  always_comb begin
    next_word = word;
    if (is_header && !word[9]) begin
      if (word[7:0] == 8'd0) begin
        next_word[9] = 1'b1;
      end else begin
        next_word[7:0] = word[7:0] - 8'd1;
      end
    end
    if (is_data && access_pending && !access_write) begin
      next_word = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_data <= next_word;
    end
  end

endmodule
