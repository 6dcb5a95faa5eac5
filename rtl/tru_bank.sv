// Shadow memory bank
module tru_bank
  import tru_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [CHANNELS-1:0]                    head_request,
  input  logic [CHANNELS-1:0]                    head_reads,
  input  logic [CHANNELS-1:0]                    head_writes,
  input  logic [CHANNELS-1:0]                    head_watched,
  input  logic [CHANNELS-1:0][ROW_W-1:0]         head_row,
  input  logic [CHANNELS-1:0][BE_W-1:0]          write_take,
  input  logic [CHANNELS-1:0][DATA_W-1:0]        write_data,
  output logic [CHANNELS-1:0]                    grant,
  input  logic                                   image_request,
  input  logic [ROW_W-1:0]                       image_row,
  output logic                                   image_grant,
  input  logic [WATCHES-1:0]                     watch_enable,
  input  logic [WATCHES-1:0][WORD_INDEX_W-1:0]   watch_lo,
  input  logic [WATCHES-1:0][WORD_INDEX_W-1:0]   watch_hi,
  input  logic [WATCHES-1:0][DATA_W-1:0]         watch_care_one,
  input  logic [WATCHES-1:0][DATA_W-1:0]         watch_care_zero,
  output logic                                   granted_write,
  output logic                                   granted_seed,
  output logic [CHANNELS-1:0]                    granted_channel,
  output logic [ROW_W-1:0]                       granted_row,
  output logic                                   image_done,
  output logic [DATA_W-1:0]                      merge_data,
  output logic [WATCHES-1:0]                     watch_hit
);

  logic                      read_block;
  logic                      route_valid;
  logic                      route_reads;
  logic                      route_writes;
  logic                      route_watched;
  logic [ROW_W-1:0]          route_row;

  logic                      request_valid;
  logic                      request_reads;
  logic                      request_writes;
  logic                      request_watched;
  logic                      request_image;
  logic [CHANNELS-1:0]       request_grant;
  logic [ROW_W-1:0]          request_row;

  logic                      access_valid;
  logic                      access_writes;
  logic                      access_watched;
  logic                      access_image;
  logic                      access_forward;
  logic [CHANNELS-1:0]       access_grant;
  logic [ROW_W-1:0]          access_row;
  logic [BE_W-1:0]           access_take;
  logic [DATA_W-1:0]         access_data;

  logic                      merge_writes;
  logic                      merge_watched;
  logic                      merge_image;
  logic [ROW_W-1:0]          merge_row;

  logic                      sram_enable;
  logic                      sram_write;
  logic [ROW_W-1:0]          sram_addr;
  logic [DATA_W-1:0]         read_data;
  logic [DATA_W-1:0]         old_word;
  logic [DATA_W-1:0]         merged_word;
  logic [WORD_INDEX_W-1:0]   merge_index;
  logic [WATCHES-1:0]        watch_match;

  // arbitrate, holding reads off the write slot of the grant two cycles back
  assign read_block = access_valid & access_writes;

  tru_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_request),
    .reads(head_reads),
    .image_request(image_request),
    .read_block(read_block),
    .grant(grant),
    .image_grant(image_grant)
  );

  // route the granted request, all zero without a grant
  always_comb begin
    route_reads = image_grant;
    route_writes = 1'b0;
    route_watched = 1'b0;
    route_row = {ROW_W{image_grant}} & image_row;
    for (int c = 0; c < CHANNELS; c++) begin
      route_reads = route_reads | (grant[c] & head_reads[c]);
      route_writes = route_writes | (grant[c] & head_writes[c]);
      route_watched = route_watched | (grant[c] & head_watched[c]);
      route_row = route_row | ({ROW_W{grant[c]}} & head_row[c]);
    end
  end

  assign route_valid = |grant | image_grant;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= route_valid;
    end
  end

  // The flags need no reset term, because no grant is given while rst_n is
  // low and zero flags reach the merge register within three cycles.
  always_ff @(posedge clk) begin
    request_reads <= route_reads;
    request_writes <= route_writes;
    request_watched <= route_watched;
    request_image <= image_grant;
    request_grant <= grant;
    request_row <= route_row;
  end

  // Forward from the merge register when the request one ahead is to the same
  // row. The one two ahead cannot write while this one reads, and the one three
  // ahead has written the SRAM before this access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_writes <= request_writes;
    access_watched <= request_watched;
    access_image <= request_image;
    access_forward <= access_valid & (request_row == access_row);
    access_grant <= request_grant;
    access_row <= request_row;
  end

  // access the SRAM, with the write slot two cycles after the access
  assign sram_write = merge_writes;
  assign sram_enable = merge_writes | request_reads;
  assign sram_addr = merge_writes ? merge_row : request_row;

  tru_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(merge_data),
    .rdata(read_data)
  );

  // pick the bytes of the granted channel, zero for an image read
  always_comb begin
    access_take = '0;
    access_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      access_take = access_take | ({BE_W{access_grant[c]}} & write_take[c]);
      access_data = access_data | ({DATA_W{access_grant[c]}} & write_data[c]);
    end
  end

  // select forwarded data, then merge the taken bytes
  for (genvar b = 0; b < BE_W; b++) begin : g_byte
    assign old_word[8*b +: 8] = access_forward ? merge_data[8*b +: 8] : read_data[8*b +: 8];
    assign merged_word[8*b +: 8] = access_take[b] ? access_data[8*b +: 8] : old_word[8*b +: 8];
  end

  // merge register
  always_ff @(posedge clk) begin
    merge_writes <= access_writes;
    merge_watched <= access_watched;
    merge_image <= access_image;
    merge_row <= access_row;
    merge_data <= merged_word;
  end

  // check the watches on the merged word
  assign merge_index = {merge_row, 3'(BANK)};

  for (genvar w = 0; w < WATCHES; w++) begin : g_watch
    tru_watch u_watch (
      .enable(watch_enable[w]),
      .lo(watch_lo[w]),
      .hi(watch_hi[w]),
      .care_one(watch_care_one[w]),
      .care_zero(watch_care_zero[w]),
      .index(merge_index),
      .word(merge_data),
      .hit(watch_match[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_hit <= '0;
    end else begin
      watch_hit <= {WATCHES{merge_watched}} & watch_match;
    end
  end

  // report grants to the seed tracker and the image slot
  assign granted_write = request_writes & request_watched;
  assign granted_seed = request_writes & ~request_watched;
  assign granted_channel = request_grant;
  assign granted_row = request_row;
  assign image_done = merge_image;

endmodule
