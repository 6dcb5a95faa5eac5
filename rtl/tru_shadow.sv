// Shadow memory
module tru_shadow
  import tru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [CHANNELS-1:0]                   evt_valid,
  output logic [CHANNELS-1:0]                   evt_ready,
  input  logic [CHANNELS-1:0][CMD_W-1:0]        evt_cmd,
  input  logic [CHANNELS-1:0][ADDR_W-1:0]       evt_addr,
  input  logic [CHANNELS-1:0][DATA_W-1:0]       evt_data,
  input  logic [CHANNELS-1:0][BE_W-1:0]         evt_be,
  input  logic [CHANNELS-1:0][COMPARATORS-1:0]  evt_hit,
  input  logic [CHANNELS-1:0]                   ch_down,
  input  logic                                  event_hold,
  input  logic [31:14]                          window_base,
  input  logic [WATCHES-1:0]                    watch_enable,
  input  logic [WATCHES-1:0][WORD_INDEX_W-1:0]  watch_lo,
  input  logic [WATCHES-1:0][WORD_INDEX_W-1:0]  watch_hi,
  input  logic [WATCHES-1:0][DATA_W-1:0]        watch_value,
  input  logic [WATCHES-1:0][DATA_W-1:0]        watch_mask,
  input  logic [WATCHES-1:0]                    east_watch_enable,
  input  logic [WATCHES-1:0][WORD_INDEX_W-1:0]  east_watch_lo,
  input  logic [WATCHES-1:0][WORD_INDEX_W-1:0]  east_watch_hi,
  input  logic [WATCHES-1:0][DATA_W-1:0]        east_watch_value,
  input  logic [WATCHES-1:0][DATA_W-1:0]        east_watch_mask,
  input  logic                                  seed_start,
  input  logic                                  seed_abort,
  output logic                                  seed_active,
  output logic                                  seed_done,
  output logic                                  seed_failed,
  input  logic                                  img_req,
  input  logic [WORD_INDEX_W-1:0]               img_index,
  output logic                                  img_ack,
  output logic [DATA_W-1:0]                     img_data,
  output logic [WATCHES-1:0]                    watch_hit,
  output logic [CHANNELS*COMPARATORS-1:0]       chan_hit,
  output logic                                  perf_cycle,
  output logic [2:0]                            perf_writes
);

  logic [CHANNELS-1:0]                          take;
  logic [CHANNELS-1:0]                          head_granted;
  logic [CHANNELS-1:0][BANKS-1:0]               head_request;
  logic [CHANNELS-1:0]                          head_reads;
  logic [CHANNELS-1:0]                          head_writes;
  logic [CHANNELS-1:0]                          head_watched;
  logic [CHANNELS-1:0][ROW_W-1:0]               head_row;
  logic [CHANNELS-1:0][BE_W-1:0]                write_take;
  logic [CHANNELS-1:0][DATA_W-1:0]              write_data;
  logic [CHANNELS-1:0][COMPARATORS-1:0]         release_hit;

  logic [BANKS-1:0][CHANNELS-1:0]               bank_request;
  logic [BANKS-1:0][CHANNELS-1:0]               bank_grant;
  logic [BANKS-1:0]                             image_request;
  logic [BANKS-1:0]                             image_grant;
  logic [BANKS-1:0]                             image_done;
  logic [BANKS-1:0][DATA_W-1:0]                 merge_data;
  logic [BANKS-1:0][WATCHES-1:0]                bank_watch_hit;
  logic [BANKS-1:0]                             granted_write;
  logic [BANKS-1:0]                             granted_seed;
  logic [BANKS-1:0][CHANNELS-1:0]               granted_channel;
  logic [BANKS-1:0][ROW_W-1:0]                  granted_row;

  logic [1:0][WATCHES-1:0]                      side_enable;
  logic [1:0][WATCHES-1:0][WORD_INDEX_W-1:0]    side_lo;
  logic [1:0][WATCHES-1:0][WORD_INDEX_W-1:0]    side_hi;
  logic [1:0][WATCHES-1:0][DATA_W-1:0]          side_value;
  logic [1:0][WATCHES-1:0][DATA_W-1:0]          side_mask;
  logic [1:0][WATCHES-1:0][DATA_W-1:0]          watch_care_one;
  logic [1:0][WATCHES-1:0][DATA_W-1:0]          watch_care_zero;
  logic                                         image_clk;
  logic [DATA_W-1:0]                            image_word;
  logic [CHANNELS-1:0]                          window_write;
  logic [CHANNELS-1:0][2:0]                     head_bank;
  logic [CHANNELS-1:0][CHANNELS-1:0]            same_bank;
  logic                                         distinct_banks;
  logic                                         perf_count;
  logic                                         hold_seen;
  logic [2:0]                                   taken_count;

  // receive stages
  assign take = evt_valid & evt_ready;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    tru_receive u_receive (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .evt_valid(evt_valid[c]),
      .evt_ready(evt_ready[c]),
      .evt_cmd(evt_cmd[c]),
      .evt_addr(evt_addr[c][31:3]),
      .evt_data(evt_data[c]),
      .evt_be(evt_be[c]),
      .evt_hit(evt_hit[c]),
      .ch_down(ch_down[c]),
      .event_hold(event_hold),
      .window_base(window_base),
      .head_granted(head_granted[c]),
      .head_request(head_request[c]),
      .head_reads(head_reads[c]),
      .head_writes(head_writes[c]),
      .head_watched(head_watched[c]),
      .head_row(head_row[c]),
      .write_take(write_take[c]),
      .write_data(write_data[c]),
      .release_hit(release_hit[c])
    );
  end

  // hand each bank its bit of every head and collect the grants
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign bank_request[b][c] = head_request[c][b];
    end
  end

  always_comb begin
    head_granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_granted = head_granted | bank_grant[b];
    end
  end

  // image read slot at the bank of the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_request <= '0;
    end else if (img_req) begin
      image_request <= BANKS'(1) << img_index[2:0];
    end else begin
      image_request <= image_request & ~image_grant;
    end
  end

  // Take the register file's settings for the west banks (side 0) and the
  // east copy's for the east banks (side 1), so that only the copy's write
  // port crosses the midline.
  assign side_enable[0] = watch_enable;
  assign side_lo[0] = watch_lo;
  assign side_hi[0] = watch_hi;
  assign side_value[0] = watch_value;
  assign side_mask[0] = watch_mask;
  assign side_enable[1] = east_watch_enable;
  assign side_lo[1] = east_watch_lo;
  assign side_hi[1] = east_watch_hi;
  assign side_value[1] = east_watch_value;
  assign side_mask[1] = east_watch_mask;

  // Split each watch into the bits that must be one and those that must be
  // zero, once for each side, so that a bank needs one gate per word bit.
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar w = 0; w < WATCHES; w++) begin : g_watch
      assign watch_care_one[s][w] = side_value[s][w] & side_mask[s][w];
      assign watch_care_zero[s][w] = ~side_value[s][w] & side_mask[s][w];
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tru_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .head_request(bank_request[b]),
      .head_reads(head_reads),
      .head_writes(head_writes),
      .head_watched(head_watched),
      .head_row(head_row),
      .write_take(write_take),
      .write_data(write_data),
      .grant(bank_grant[b]),
      .image_request(image_request[b]),
      .image_row(img_index[10:3]),
      .image_grant(image_grant[b]),
      .watch_enable(side_enable[b / (BANKS / 2)]),
      .watch_lo(side_lo[b / (BANKS / 2)]),
      .watch_hi(side_hi[b / (BANKS / 2)]),
      .watch_care_one(watch_care_one[b / (BANKS / 2)]),
      .watch_care_zero(watch_care_zero[b / (BANKS / 2)]),
      .granted_write(granted_write[b]),
      .granted_seed(granted_seed[b]),
      .granted_channel(granted_channel[b]),
      .granted_row(granted_row[b]),
      .image_done(image_done[b]),
      .merge_data(merge_data[b]),
      .watch_hit(bank_watch_hit[b])
    );
  end

  // return the image word from the merge register of its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      img_ack <= 1'b0;
    end else begin
      img_ack <= |image_done;
    end
  end

  tru_clock_gate u_image_gate (
    .clk(clk),
    .enable(|image_done),
    .test_en(scan_en),
    .gclk(image_clk)
  );

  always_comb begin
    image_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      image_word = image_word | ({DATA_W{image_done[b]}} & merge_data[b]);
    end
  end

  always_ff @(posedge image_clk) begin
    img_data <= image_word;
  end

  // seed tracker
  tru_seed u_seed (
    .clk(clk),
    .rst_n(rst_n),
    .seed_start(seed_start),
    .seed_abort(seed_abort),
    .granted_write(granted_write),
    .granted_seed(granted_seed),
    .granted_channel(granted_channel),
    .granted_row(granted_row),
    .seed_active(seed_active),
    .seed_done(seed_done),
    .seed_failed(seed_failed)
  );

  // gather the watch hits of all banks
  always_comb begin
    watch_hit = '0;
    for (int b = 0; b < BANKS; b++) begin
      watch_hit = watch_hit | bank_watch_hit[b];
    end
  end

  // delay the released channel hits to meet the watch hits
  tru_hit_delay u_hit_delay (
    .clk(clk),
    .release_hit(release_hit),
    .chan_hit(chan_hit)
  );

  // count cycles with four window writes to distinct banks at the heads
  for (genvar c = 0; c < CHANNELS; c++) begin : g_perf
    assign window_write[c] = evt_valid[c] & (evt_cmd[c] == CMD_WRITE) & (evt_addr[c][31:14] == window_base);
    assign head_bank[c] = evt_addr[c][5:3];
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pair
    for (genvar d = 0; d < CHANNELS; d++) begin : g_other
      if (d < c) begin : g_below
        assign same_bank[c][d] = head_bank[c] == head_bank[d];
      end else begin : g_rest
        assign same_bank[c][d] = 1'b0;
      end
    end
  end

  assign distinct_banks = ~|same_bank;

  always_comb begin
    taken_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      taken_count = taken_count + 3'(take[c]);
    end
  end

  // count from the cycle in which the hold reaches evt_ready, one cycle after the register
  assign perf_count = ~hold_seen & (&window_write) & distinct_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      perf_cycle <= 1'b0;
      perf_writes <= '0;
    end else begin
      hold_seen <= event_hold;
      perf_cycle <= perf_count;
      perf_writes <= perf_count ? taken_count : '0;
    end
  end

endmodule
