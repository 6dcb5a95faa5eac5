// Channel receive stage
module tru_receive
  import tru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                evt_valid,
  output logic                evt_ready,
  input  logic [CMD_W-1:0]    evt_cmd,
  input  logic [31:3]         evt_addr,
  input  logic [DATA_W-1:0]   evt_data,
  input  logic [BE_W-1:0]     evt_be,
  input  logic                ch_down,
  input  logic                event_hold,
  input  logic [31:14]        window_base,
  input  logic                head_granted,
  output logic [BANKS-1:0]    head_request,
  output logic                head_reads,
  output logic                head_writes,
  output logic                head_watched,
  output logic [ROW_W-1:0]    head_row,
  output logic [BE_W-1:0]     write_take,
  output logic [DATA_W-1:0]   write_data
);

  logic                take;
  logic                head_free;
  logic                receive_load;
  logic                skid_next;
  logic                skid_load;
  logic                receive_fill;
  logic                skid_clk;
  logic                receive_clk;
  logic                head_clk;

  logic                receive_valid;
  logic [CMD_W-1:0]    receive_cmd;
  logic [31:3]         receive_addr;
  logic [DATA_W-1:0]   receive_data;
  logic [BE_W-1:0]     receive_be;

  logic                skid_valid;
  logic [CMD_W-1:0]    skid_cmd;
  logic [31:3]         skid_addr;
  logic [DATA_W-1:0]   skid_data;
  logic [BE_W-1:0]     skid_be;

  logic [BE_W-1:0]     head_take;
  logic [DATA_W-1:0]   head_data;
  logic [BE_W-1:0]     grant_take;
  logic [DATA_W-1:0]   grant_data;

  logic                in_window;
  logic                is_read;
  logic                is_write;
  logic                is_seed;
  logic                full_write;
  logic                bank_access;

  // flow control
  assign take = evt_valid & evt_ready;
  assign head_free = ~|head_request | head_granted;
  assign receive_load = head_free | ~receive_valid;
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
    end else begin
      receive_cmd <= evt_cmd;
      receive_addr <= evt_addr;
      receive_data <= evt_data;
      receive_be <= evt_be;
    end
  end

  // check the window and decode the command
  assign in_window = receive_addr[31:14] == window_base;
  assign is_read = receive_cmd == CMD_READ;
  assign is_write = receive_cmd == CMD_WRITE;
  assign is_seed = receive_cmd == CMD_SEED;
  assign full_write = is_write & (&receive_be);
  assign bank_access = receive_valid & in_window & (is_read | is_write | is_seed);

  // head register, one bank request per channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
    end else if (head_free) begin
      head_request <= {BANKS{bank_access}} & (BANKS'(1) << receive_addr[5:3]);
    end
  end

  tru_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free & bank_access),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  // Take marks the bytes that the merge copies from the event. These are all
  // of them for a full write or seed, the enabled ones for a partial write and
  // none for a compare.
  always_ff @(posedge head_clk) begin
    head_reads <= is_read | (is_write & ~full_write);
    head_writes <= is_write | is_seed;
    head_watched <= is_read | is_write;
    head_row <= receive_addr[13:6];
    head_take <= (is_seed | full_write) ? '1 : (is_write ? receive_be : '0);
    head_data <= receive_data;
  end

  // The bytes to write follow a granted head by two cycles and meet the word
  // read by its access at the merge in the bank.
  always_ff @(posedge clk) begin
    grant_take <= head_take;
    grant_data <= head_data;
    write_take <= grant_take;
    write_data <= grant_data;
  end

endmodule
