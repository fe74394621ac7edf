module lisr_ring_crossing #(
  parameter int              WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_data,
  input  logic             target_clk,
  input  logic             target_rst,
  output logic [WIDTH-1:0] target_data
);

  // a two-phase handshake: the request toggles once for each word and the acknowledge
  // follows it, so a word is carried on each request edge and crosses every round trip
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;
  logic [WIDTH-1:0] held_data;
  logic             source_idle;
  logic             target_new;

  // source side
  lisr_sync u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign source_idle = acknowledge_sync == request;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (source_idle) begin
      request <= !request;
    end
  end

  // the held word is never reset, so a reset of either side cannot change it under a pending capture
  always_ff @(posedge source_clk) begin
    if (!source_rst && source_idle) begin
      held_data <= source_data;
    end
  end

  // target side
  lisr_sync u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign target_new = request_sync != acknowledge;

  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      target_data <= RESET_VALUE;
    end else if (target_new) begin
      target_data <= held_data;
    end
  end

endmodule
