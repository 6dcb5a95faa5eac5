// Seed tracker
module tru_seed
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          seed_start,
  input  logic                          seed_abort,
  input  logic [BANKS-1:0]              granted_write,
  input  logic [BANKS-1:0]              granted_seed,
  input  logic [BANKS-1:0][CHANNELS-1:0] granted_channel,
  input  logic [BANKS-1:0][ROW_W-1:0]   granted_row,
  output logic                          seed_active,
  output logic                          seed_done,
  output logic                          seed_failed
);

  logic                        armed;
  logic [WORD_INDEX_W-1:0]     expected;
  logic [WORD_INDEX_W-1:0]     next_index;
  logic [CHANNELS-1:0]         owner;
  logic                        first_word;
  logic [2:0]                  next_bank;
  logic [BANKS-1:0]            next_mask;
  logic                        next_seed;
  logic                        next_row;
  logic [CHANNELS-1:0]         next_channel;
  logic                        seed_good;
  logic                        seed_bad;
  logic                        fail;
  logic                        finish;

  // A start counts in its own cycle, so a write granted then fails the seed.
  assign armed = seed_active | seed_start;
  assign next_index = seed_start ? '0 : expected;
  assign first_word = next_index == '0;

  // check the bank of the next word, which only the owning channel may seed
  assign next_bank = next_index[2:0];
  assign next_mask = BANKS'(1) << next_bank;
  assign next_seed = granted_seed[next_bank];
  assign next_row = granted_row[next_bank] == next_index[10:3];
  assign next_channel = granted_channel[next_bank];
  assign seed_good = next_seed & next_row & (first_word | (next_channel == owner));
  assign seed_bad = (|(granted_seed & ~next_mask)) | (next_seed & ~seed_good);

  // fail on a lost event, a down channel, a window write or a stray seed
  // A seed granted outside a seed may have overwritten a newer write, so it
  // fails too and leaves the image stale.
  assign fail = (armed & (seed_abort | seed_bad | (|granted_write))) | (~armed & (|granted_seed));
  assign finish = armed & ~fail & seed_good & (&next_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_active <= 1'b0;
      seed_done <= 1'b0;
      seed_failed <= 1'b0;
      expected <= '0;
      owner <= '0;
    end else begin
      seed_active <= armed & ~fail & ~finish;
      seed_done <= finish;
      seed_failed <= fail;
      if (armed) begin
        expected <= next_index + WORD_INDEX_W'(seed_good);
      end
      if (armed & seed_good & first_word) begin
        owner <= next_channel;
      end
    end
  end

endmodule
