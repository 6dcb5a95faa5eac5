// Channel receive stage
module tru_receive
  import tru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    evt_valid,
  output logic                    evt_ready,
  input  logic [CMD_W-1:0]        evt_cmd,
  input  logic [31:3]             evt_addr,
  input  logic [DATA_W-1:0]       evt_data,
  input  logic [BE_W-1:0]         evt_be,
  input  logic [COMPARATORS-1:0]  evt_hit,
  input  logic                    ch_down,
  input  logic                    event_hold,
  input  logic [31:14]            window_base,
  input  logic                    head_granted,
  output logic [BANKS-1:0]        head_request,
  output logic                    head_reads,
  output logic                    head_writes,
  output logic                    head_watched,
  output logic [ROW_W-1:0]        head_row,
  output logic [BE_W-1:0]         write_take,
  output logic [DATA_W-1:0]       write_data,
  output logic [COMPARATORS-1:0]  release_hit
);

  localparam int SLOTS = 2;

  logic                take;
  logic                slot_free;
  logic                push;
  logic                push_slot;
  logic                receive_load;
  logic                skid_next;
  logic                skid_load;
  logic                receive_fill;
  logic                skid_clk;
  logic                receive_clk;

  logic                     receive_valid;
  logic [CMD_W-1:0]         receive_cmd;
  logic [31:3]              receive_addr;
  logic [DATA_W-1:0]        receive_data;
  logic [BE_W-1:0]          receive_be;
  logic [COMPARATORS-1:0]   receive_hit;

  logic                     skid_valid;
  logic [CMD_W-1:0]         skid_cmd;
  logic [31:3]              skid_addr;
  logic [DATA_W-1:0]        skid_data;
  logic [BE_W-1:0]          skid_be;
  logic [COMPARATORS-1:0]   skid_hit;

  logic [SLOTS-1:0]                    slot_valid;
  logic                                head_slot;
  logic [SLOTS-1:0]                    slot_clk;
  logic [SLOTS-1:0][BANKS-1:0]         slot_request;
  logic [SLOTS-1:0]                    slot_reads;
  logic [SLOTS-1:0]                    slot_writes;
  logic [SLOTS-1:0]                    slot_watched;
  logic [SLOTS-1:0][ROW_W-1:0]         slot_row;
  logic [SLOTS-1:0][BE_W-1:0]          slot_take;
  logic [SLOTS-1:0][DATA_W-1:0]        slot_data;
  logic [SLOTS-1:0]                    slot_passes;
  logic [SLOTS-1:0][COMPARATORS-1:0]   slot_hit;
  logic                                head_passes;
  logic                                head_leaves;
  logic                                released;

  logic [BE_W-1:0]     grant_take;
  logic [DATA_W-1:0]   grant_data;

  logic                in_window;
  logic                is_read;
  logic                is_write;
  logic                is_seed;
  logic                full_write;
  logic                bank_access;

  // Flow control. The head has two slots, and the receive register moves on
  // whenever one of them was free at the start of the cycle. This keeps the
  // grant of the cycle out of every clock gate's enable, because it reaches
  // only the slot flags, head_slot and released. Every event takes a slot, also
  // one without a bank request, so that none passes an earlier one that waits.
  assign take = evt_valid & evt_ready;
  assign slot_free = ~&slot_valid;
  assign push = receive_valid & slot_free;
  assign push_slot = slot_valid[head_slot] ? ~head_slot : head_slot;
  assign receive_load = ~receive_valid | slot_free;
  assign skid_next = ~receive_load & (skid_valid | take);
  assign skid_load = take & ~receive_load;
  assign receive_fill = receive_load & (skid_valid | take);

  // Ready is decided one cycle ahead, so it is given only while the skid entry
  // is free for an event that arrives when the receive register cannot move on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= ~skid_next & ~ch_down & ~event_hold;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  tru_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_cmd <= evt_cmd;
    skid_addr <= evt_addr;
    skid_data <= evt_data;
    skid_be <= evt_be;
    skid_hit <= evt_hit;
  end

  // load the receive register, skid entry first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else if (receive_load) begin
      receive_valid <= skid_valid | take;
    end
  end

  tru_clock_gate u_receive_gate (
    .clk(clk),
    .enable(receive_fill),
    .test_en(scan_en),
    .gclk(receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    if (skid_valid) begin
      receive_cmd <= skid_cmd;
      receive_addr <= skid_addr;
      receive_data <= skid_data;
      receive_be <= skid_be;
      receive_hit <= skid_hit;
    end else begin
      receive_cmd <= evt_cmd;
      receive_addr <= evt_addr;
      receive_data <= evt_data;
      receive_be <= evt_be;
      receive_hit <= evt_hit;
    end
  end

  // check the window and decode the command
  assign in_window = receive_addr[31:14] == window_base;
  assign is_read = receive_cmd == CMD_READ;
  assign is_write = receive_cmd == CMD_WRITE;
  assign is_seed = receive_cmd == CMD_SEED;
  assign full_write = is_write & (&receive_be);
  assign bank_access = receive_valid & in_window & (is_read | is_write | is_seed);

  // let a head without a bank request leave at once
  assign head_passes = slot_valid[head_slot] & slot_passes[head_slot];
  assign head_leaves = head_granted | head_passes;

  // A slot is filled only while it is empty, and emptied when its head leaves,
  // so a push and a grant never meet in one slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head_slot <= 1'b0;
      released <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push && push_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (head_leaves && head_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (head_leaves) begin
        head_slot <= ~head_slot;
      end
      released <= head_leaves;
    end
  end

  // Take marks the bytes that the merge copies from the event. These are all
  // of them for a full write or seed, the enabled ones for a partial write and
  // none for a compare.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    tru_clock_gate u_head_gate (
      .clk(clk),
      .enable(push && push_slot == 1'(slot)),
      .test_en(scan_en),
      .gclk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_request[slot] <= bank_access ? BANKS'(1) << receive_addr[5:3] : '0;
      slot_passes[slot] <= ~bank_access;
      slot_reads[slot] <= is_read | (is_write & ~full_write);
      slot_writes[slot] <= is_write | is_seed;
      slot_watched[slot] <= is_read | is_write;
      slot_row[slot] <= receive_addr[13:6];
      slot_take[slot] <= (is_seed | full_write) ? '1 : (is_write ? receive_be : '0);
      slot_data[slot] <= receive_data;
      slot_hit[slot] <= receive_hit;
    end
  end

  // present the older slot, one bank request per channel
  assign head_request = {BANKS{slot_valid[head_slot]}} & slot_request[head_slot];
  assign head_reads = slot_reads[head_slot];
  assign head_writes = slot_writes[head_slot];
  assign head_watched = slot_watched[head_slot];
  assign head_row = slot_row[head_slot];

  // The bytes to write follow a granted head by two cycles and meet the word
  // read by its access at the merge in the bank.
  always_ff @(posedge clk) begin
    grant_take <= slot_take[head_slot];
    grant_data <= slot_data[head_slot];
    write_take <= grant_take;
    write_data <= grant_data;
  end

  // Release the hits of the head that left one edge before. Its slot is the
  // one that head_slot has just turned from, and a push can refill it only at
  // this edge, so the flops still read its hits.
  always_ff @(posedge clk) begin
    release_hit <= released ? slot_hit[~head_slot] : '0;
  end

endmodule
