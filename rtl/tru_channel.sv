// Channel partition
module tru_channel
  import tru_pkg::*;
(
  input  logic                      ch_clk,
  input  logic                      ch_rst_n,
  input  logic                      ch_valid,
  input  logic [CMD_W-1:0]          ch_cmd,
  input  logic [ADDR_W-1:0]         ch_addr,
  input  logic [DATA_W-1:0]         ch_data,
  input  logic [BE_W-1:0]           ch_be,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  output logic                      evt_valid,
  input  logic                      evt_ready,
  output logic [CMD_W-1:0]          evt_cmd,
  output logic [ADDR_W-1:0]         evt_addr,
  output logic [DATA_W-1:0]         evt_data,
  output logic [BE_W-1:0]           evt_be,
  output logic [COMPARATORS-1:0]    evt_hit,
  output logic                      beat_valid,
  input  logic                      beat_ready,
  output logic [BEAT_W-1:0]         beat_data,
  output logic                      beat_restart,
  input  logic                      csr_req,
  input  logic                      csr_we,
  input  logic [CSR_ADDR_W-1:0]     csr_addr,
  input  logic [REG_DATA_W-1:0]     csr_wdata,
  output logic                      csr_ack,
  output logic [REG_DATA_W-1:0]     csr_rdata,
  output logic                      csr_err,
  output logic                      ch_down,
  output logic                      ch_unavailable,
  output logic                      evt_dropped,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CH_SCAN_PORTS-1:0]  scan_in,
  output logic [CH_SCAN_PORTS-1:0]  scan_out
);

  localparam int EVT_W = CMD_W + ADDR_W + DATA_W + BE_W + COMPARATORS;
  localparam int MASK_W = 2**CMD_W;

  // resets
  logic ch_reset_n;
  logic core_reset_ch_n;
  logic core_seen_ch_n;
  logic core_reset_n;
  logic ch_reset_core_n;
  logic ch_side_n;
  logic core_side_n;

  // capture and compare
  logic [CMD_W-1:0]        cap_cmd;
  logic [ADDR_W-1:0]       cap_addr;
  logic [DATA_W-1:0]       cap_data;
  logic                    txn_valid;
  logic [CMD_W-1:0]        txn_cmd;
  logic [ADDR_W-1:0]       txn_addr;
  logic [DATA_W-1:0]       txn_data;
  logic [BE_W-1:0]         txn_be;
  logic [BE_W-1:0]         txn_present;
  logic [COMPARATORS-1:0]  txn_hit;

  // settings
  logic [MASK_W-1:0]                        trace_cmd_mask;
  logic                                     trace_all;
  logic [COMPARATORS-1:0]                   trace_hits;
  logic [COMPARATORS-1:0][ADDR_W-1:0]       cmp_low;
  logic [COMPARATORS-1:0][ADDR_W-1:0]       cmp_high;
  logic [COMPARATORS-1:0][DATA_W-1:0]       cmp_value;
  logic [COMPARATORS-1:0][DATA_W-1:0]       cmp_mask;
  logic [COMPARATORS-1:0][MASK_W-1:0]       cmp_cmd_mask;
  logic [COMPARATORS-1:0]                   cmp_enable;

  // trace
  logic                 rec_valid;
  logic [BEAT_W-1:0]    rec_data;
  logic [3:0]           rec_shift;
  logic                 rec_complete;
  logic                 rec_marker;
  logic                 rec_pad_before;
  logic                 rec_close;
  logic                 packed_valid;
  logic [BEAT_W-1:0]    packed_data;
  logic                 packed_restart;

  // FIFOs
  logic                 evt_lost;
  logic                 beat_lost;
  logic [EVT_W-1:0]     evt_head;

  // register bridge
  logic                     req_toggle;
  logic                     hold_write;
  logic [CSR_ADDR_W-1:0]    hold_addr;
  logic [REG_DATA_W-1:0]    hold_wdata;
  logic                     ack_toggle;
  logic [REG_DATA_W-1:0]    ack_rdata;
  logic                     access;
  logic                     access_write;
  logic [CSR_ADDR_W-1:0]    access_addr;
  logic [REG_DATA_W-1:0]    access_wdata;
  logic [REG_DATA_W-1:0]    access_rdata;

  // synchronize both resets into both domains
  tru_reset_sync u_ch_reset (
    .clk(ch_clk),
    .rst_n(ch_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ch_reset_n)
  );

  // Sample the core reset as it asserts too. The register writes and loss
  // counts that the channel side gates are kept through a core reset, so a
  // fall inside a setup window must not leave them half updated.
  tru_sync u_core_reset_ch (
    .clk(ch_clk),
    .d(core_rst_n),
    .q(core_seen_ch_n)
  );

  assign core_reset_ch_n = test_mode ? core_rst_n : core_seen_ch_n;

  tru_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  tru_reset_sync u_ch_reset_core (
    .clk(core_clk),
    .rst_n(ch_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ch_reset_core_n)
  );

  // Both sides of every crossing are held while either reset is seen, so a
  // reset of one domain empties the FIFOs and the bridge on both sides. The
  // read sides take the synchronized channel reset as it asserts, ahead of
  // any pointer change, and are released with ch_down, so no valid is shown
  // while ch_down is 1.
  assign ch_side_n = ch_reset_n & core_reset_ch_n;
  assign core_side_n = core_reset_n & ch_reset_core_n & ~ch_down;

  // capture
  tru_capture u_capture (
    .clk(ch_clk),
    .rst_n(ch_reset_n),
    .ch_valid(ch_valid),
    .ch_cmd(ch_cmd),
    .ch_addr(ch_addr),
    .ch_data(ch_data),
    .ch_be(ch_be),
    .cap_cmd(cap_cmd),
    .cap_addr(cap_addr),
    .cap_data(cap_data),
    .txn_valid(txn_valid),
    .txn_cmd(txn_cmd),
    .txn_addr(txn_addr),
    .txn_data(txn_data),
    .txn_be(txn_be),
    .txn_present(txn_present)
  );

  // comparators
  for (genvar k = 0; k < COMPARATORS; k++) begin : gen_cmp
    tru_comparator u_comparator (
      .clk(ch_clk),
      .cmd(cap_cmd),
      .addr(cap_addr),
      .data(cap_data),
      .low(cmp_low[k]),
      .high(cmp_high[k]),
      .value(cmp_value[k]),
      .mask(cmp_mask[k]),
      .cmd_mask(cmp_cmd_mask[k]),
      .enable(cmp_enable[k]),
      .hit(txn_hit[k])
    );
  end

  // channel registers
  tru_channel_regs u_regs (
    .clk(ch_clk),
    .rst_n(ch_reset_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .evt_lost(evt_lost),
    .beat_lost(beat_lost),
    .trace_cmd_mask(trace_cmd_mask),
    .trace_all(trace_all),
    .trace_hits(trace_hits),
    .cmp_low(cmp_low),
    .cmp_high(cmp_high),
    .cmp_value(cmp_value),
    .cmp_mask(cmp_mask),
    .cmp_cmd_mask(cmp_cmd_mask),
    .cmp_enable(cmp_enable)
  );

  // event FIFO
  tru_async_fifo #(
    .WIDTH(EVT_W),
    .DEPTH(EVT_DEPTH)
  ) u_evt_fifo (
    .wr_clk(ch_clk),
    .wr_rst_n(ch_side_n),
    .wr_valid(txn_valid),
    .wr_data({txn_cmd, txn_addr, txn_data, txn_be, txn_hit}),
    .wr_lost(evt_lost),
    .rd_clk(core_clk),
    .rd_rst_n(core_side_n),
    .rd_valid(evt_valid),
    .rd_ready(evt_ready),
    .rd_data(evt_head),
    .scan_en(scan_en)
  );

  assign {evt_cmd, evt_addr, evt_data, evt_be, evt_hit} = evt_head;

  tru_loss_pulse u_evt_loss (
    .wr_clk(ch_clk),
    .wr_rst_n(ch_side_n),
    .lost(evt_lost),
    .rd_clk(core_clk),
    .rd_rst_n(core_side_n),
    .dropped(evt_dropped)
  );

  // trace compression
  tru_compressor u_compressor (
    .clk(ch_clk),
    .rst_n(ch_side_n),
    .scan_en(scan_en),
    .txn_valid(txn_valid),
    .txn_cmd(txn_cmd),
    .txn_addr(txn_addr),
    .txn_data(txn_data),
    .txn_be(txn_be),
    .txn_present(txn_present),
    .txn_hit(txn_hit),
    .trace_cmd_mask(trace_cmd_mask),
    .trace_all(trace_all),
    .trace_hits(trace_hits),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_shift(rec_shift),
    .rec_complete(rec_complete),
    .rec_marker(rec_marker),
    .rec_pad_before(rec_pad_before),
    .rec_close(rec_close)
  );

  tru_packer u_packer (
    .clk(ch_clk),
    .rst_n(ch_side_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_shift(rec_shift),
    .rec_complete(rec_complete),
    .rec_marker(rec_marker),
    .rec_pad_before(rec_pad_before),
    .rec_close(rec_close),
    .beat_valid(packed_valid),
    .beat_data(packed_data),
    .beat_restart(packed_restart)
  );

  // beat FIFO
  tru_async_fifo #(
    .WIDTH(BEAT_W + 1),
    .DEPTH(BEAT_DEPTH)
  ) u_beat_fifo (
    .wr_clk(ch_clk),
    .wr_rst_n(ch_side_n),
    .wr_valid(packed_valid),
    .wr_data({packed_restart, packed_data}),
    .wr_lost(beat_lost),
    .rd_clk(core_clk),
    .rd_rst_n(core_side_n),
    .rd_valid(beat_valid),
    .rd_ready(beat_ready),
    .rd_data({beat_restart, beat_data}),
    .scan_en(scan_en)
  );

  // register bridge
  tru_bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ch_up(ch_reset_core_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_err(csr_err),
    .ch_down(ch_down),
    .ch_unavailable(ch_unavailable),
    .req_toggle(req_toggle),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata)
  );

  tru_bridge_ch u_bridge_ch (
    .clk(ch_clk),
    .rst_n(ch_side_n),
    .req_toggle(req_toggle),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
