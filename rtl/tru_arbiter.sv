// Bank arbiter
module tru_arbiter
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CHANNELS-1:0]   request,
  input  logic [CHANNELS-1:0]   reads,
  input  logic                  image_request,
  input  logic                  read_block,
  output logic [CHANNELS-1:0]   grant,
  output logic                  image_grant
);

  logic [CHANNELS-1:0]          after;
  logic [CHANNELS-1:0]          request_after;
  logic [CHANNELS-1:0]          first_after;
  logic [CHANNELS-1:0]          first_any;
  logic [CHANNELS-1:0]          first;
  logic [CHANNELS-1:0]          above;
  logic                         channel_held;

  // pick the first requester at or after the pointer, else the lowest one
  assign request_after = request & after;
  assign first_after = request_after & ~(request_after - CHANNELS'(1));
  assign first_any = request & ~(request - CHANNELS'(1));
  assign first = (|request_after) ? first_after : first_any;

  // grant the image read first, and nothing behind a held reading request
  assign channel_held = read_block & |(first & reads);
  assign image_grant = image_request & ~read_block;
  assign grant = (image_request | channel_held) ? '0 : first;

  // mark the channels above the first requester
  always_comb begin
    above = '0;
    for (int c = 1; c < CHANNELS; c++) begin
      above[c] = above[c-1] | first[c-1];
    end
  end

  // A held request keeps the pointer on its channel, also while the image read
  // goes first, so no channel that requests later can pass it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '1;
    end else if ((|first & ~image_request) | channel_held) begin
      after <= channel_held ? (above | first) : above;
    end
  end

endmodule
