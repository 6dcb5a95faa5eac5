// Trigger-and-rebuild unit top
module tru_top
  import tru_pkg::*;
(
  input  logic                          ch0_clk,
  input  logic                          ch0_rst_n,
  input  logic                          ch0_valid,
  input  logic [CMD_W-1:0]              ch0_cmd,
  input  logic [ADDR_W-1:0]             ch0_addr,
  input  logic [DATA_W-1:0]             ch0_data,
  input  logic [BE_W-1:0]               ch0_be,
  input  logic                          ch1_clk,
  input  logic                          ch1_rst_n,
  input  logic                          ch1_valid,
  input  logic [CMD_W-1:0]              ch1_cmd,
  input  logic [ADDR_W-1:0]             ch1_addr,
  input  logic [DATA_W-1:0]             ch1_data,
  input  logic [BE_W-1:0]               ch1_be,
  input  logic                          ch2_clk,
  input  logic                          ch2_rst_n,
  input  logic                          ch2_valid,
  input  logic [CMD_W-1:0]              ch2_cmd,
  input  logic [ADDR_W-1:0]             ch2_addr,
  input  logic [DATA_W-1:0]             ch2_data,
  input  logic [BE_W-1:0]               ch2_be,
  input  logic                          ch3_clk,
  input  logic                          ch3_rst_n,
  input  logic                          ch3_valid,
  input  logic [CMD_W-1:0]              ch3_cmd,
  input  logic [ADDR_W-1:0]             ch3_addr,
  input  logic [DATA_W-1:0]             ch3_data,
  input  logic [BE_W-1:0]               ch3_be,
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_clk,
  input  logic                          cfg_rst_n,
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [REG_ADDR_W-1:0]         reg_addr,
  input  logic [REG_DATA_W-1:0]         reg_wdata,
  output logic                          reg_ack,
  output logic [REG_DATA_W-1:0]         reg_rdata,
  output logic                          trace_valid,
  output logic [BEAT_W-1:0]             trace_data,
  input  logic                          trace_ready,
  output logic [LEVELS-1:0]             trig_out,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [TOP_SCAN_PORTS-1:0]     scan_in,
  output logic [TOP_SCAN_PORTS-1:0]     scan_out
);

  localparam int HIT_W = CHANNELS * COMPARATORS;
  localparam int WATCH_REGS = 6;

  // resets
  logic                                        core_rst_sync_n;
  logic                                        cfg_rst_sync_n;

  // partition event, beat and bridge ports
  logic [CHANNELS-1:0]                         evt_valid;
  logic [CHANNELS-1:0]                         evt_ready;
  logic [CHANNELS-1:0][CMD_W-1:0]              evt_cmd;
  logic [CHANNELS-1:0][ADDR_W-1:0]             evt_addr;
  logic [CHANNELS-1:0][DATA_W-1:0]             evt_data;
  logic [CHANNELS-1:0][BE_W-1:0]               evt_be;
  logic [CHANNELS-1:0][COMPARATORS-1:0]        evt_hit;
  logic [CHANNELS-1:0]                         beat_valid;
  logic [CHANNELS-1:0]                         beat_ready;
  logic [CHANNELS-1:0][BEAT_W-1:0]             beat_data;
  logic [CHANNELS-1:0]                         beat_restart;
  logic [CHANNELS-1:0]                         csr_req;
  logic                                        csr_we;
  logic [CSR_ADDR_W-1:0]                       csr_addr;
  logic [REG_DATA_W-1:0]                       csr_wdata;
  logic [CHANNELS-1:0]                         csr_ack;
  logic [CHANNELS-1:0][REG_DATA_W-1:0]         csr_rdata;
  logic [CHANNELS-1:0]                         csr_err;
  logic [CHANNELS-1:0]                         ch_down;
  logic [CHANNELS-1:0]                         ch_unavailable;
  logic [CHANNELS-1:0]                         evt_dropped;

  // register access
  logic                                        access_start;
  logic                                        access_we;
  logic [REG_ADDR_W-1:0]                       access_addr;
  logic [REG_DATA_W-1:0]                       access_wdata;
  logic                                        access_busy;
  logic                                        access_done;
  logic [REG_DATA_W-1:0]                       access_rdata;

  // shadow controls
  logic                                        event_hold;
  logic [31:14]                                window_base;
  logic [WATCHES-1:0]                          watch_enable;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0]        watch_lo;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0]        watch_hi;
  logic [WATCHES-1:0][DATA_W-1:0]              watch_value;
  logic [WATCHES-1:0][DATA_W-1:0]              watch_mask;
  logic [WATCHES*WATCH_REGS-1:0]               watch_write;
  logic [REG_DATA_W-1:0]                       watch_wdata;
  logic                                        watch_commit;
  logic [WATCHES-1:0]                          east_watch_enable;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0]        east_watch_lo;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0]        east_watch_hi;
  logic [WATCHES-1:0][DATA_W-1:0]              east_watch_value;
  logic [WATCHES-1:0][DATA_W-1:0]              east_watch_mask;
  logic                                        seed_start;
  logic                                        seed_abort;
  logic                                        seed_active;
  logic                                        seed_done;
  logic                                        seed_failed;
  logic                                        img_req;
  logic [WORD_INDEX_W-1:0]                     img_index;
  logic                                        img_ack;
  logic [DATA_W-1:0]                           img_data;
  logic [WATCHES-1:0]                          watch_hit;
  logic [HIT_W-1:0]                            chan_hit;
  logic                                        perf_cycle;
  logic [2:0]                                  perf_writes;

  // sequencer and trace
  logic [LEVELS-1:0][WATCHES-1:0]              level_watch_sel;
  logic [LEVELS-1:0][HIT_W-1:0]                level_hit_sel;
  logic [LEVELS-1:0][15:0]                     level_count;
  logic [1:0]                                  last_level;
  logic [15:0]                                 trace_post;
  logic                                        arm;
  logic                                        armed;
  logic                                        triggered;
  logic                                        fire;
  logic                                        frozen;
  logic                                        drained;
  logic                                        recording;
  logic [CHANNELS-1:0]                         read_enable;
  logic [RING_ADDR_W-1:0]                      read_addr;
  logic [CHANNELS-1:0][BEAT_W-1:0]             read_data;
  logic [CHANNELS-1:0][RING_ADDR_W:0]          beat_count;
  logic [CHANNELS-1:0][RING_ADDR_W:0]          trigger_pos;
  logic [CHANNELS-1:0][RING_ADDR_W:0]          restart_pos;
  logic [CHANNELS-1:0][RING_ADDR_W-1:0]        oldest;

  // synchronize the core and cfg resets
  tru_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  tru_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_rst_sync_n)
  );

  // Tie the top's own chains here, because the flow stitches them after placement.
  assign scan_out[TOP_OWN_SCAN_PORTS-1:0] = '0;

  // channel partitions
  tru_channel u_channel0 (
    .ch_clk(ch0_clk),
    .ch_rst_n(ch0_rst_n),
    .ch_valid(ch0_valid),
    .ch_cmd(ch0_cmd),
    .ch_addr(ch0_addr),
    .ch_data(ch0_data),
    .ch_be(ch0_be),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .evt_valid(evt_valid[0]),
    .evt_ready(evt_ready[0]),
    .evt_cmd(evt_cmd[0]),
    .evt_addr(evt_addr[0]),
    .evt_data(evt_data[0]),
    .evt_be(evt_be[0]),
    .evt_hit(evt_hit[0]),
    .beat_valid(beat_valid[0]),
    .beat_ready(beat_ready[0]),
    .beat_data(beat_data[0]),
    .beat_restart(beat_restart[0]),
    .csr_req(csr_req[0]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[0]),
    .csr_rdata(csr_rdata[0]),
    .csr_err(csr_err[0]),
    .ch_down(ch_down[0]),
    .ch_unavailable(ch_unavailable[0]),
    .evt_dropped(evt_dropped[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_OWN_SCAN_PORTS + 0 * CH_SCAN_PORTS +: CH_SCAN_PORTS]),
    .scan_out(scan_out[TOP_OWN_SCAN_PORTS + 0 * CH_SCAN_PORTS +: CH_SCAN_PORTS])
  );

  tru_channel u_channel1 (
    .ch_clk(ch1_clk),
    .ch_rst_n(ch1_rst_n),
    .ch_valid(ch1_valid),
    .ch_cmd(ch1_cmd),
    .ch_addr(ch1_addr),
    .ch_data(ch1_data),
    .ch_be(ch1_be),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .evt_valid(evt_valid[1]),
    .evt_ready(evt_ready[1]),
    .evt_cmd(evt_cmd[1]),
    .evt_addr(evt_addr[1]),
    .evt_data(evt_data[1]),
    .evt_be(evt_be[1]),
    .evt_hit(evt_hit[1]),
    .beat_valid(beat_valid[1]),
    .beat_ready(beat_ready[1]),
    .beat_data(beat_data[1]),
    .beat_restart(beat_restart[1]),
    .csr_req(csr_req[1]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[1]),
    .csr_rdata(csr_rdata[1]),
    .csr_err(csr_err[1]),
    .ch_down(ch_down[1]),
    .ch_unavailable(ch_unavailable[1]),
    .evt_dropped(evt_dropped[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_OWN_SCAN_PORTS + 1 * CH_SCAN_PORTS +: CH_SCAN_PORTS]),
    .scan_out(scan_out[TOP_OWN_SCAN_PORTS + 1 * CH_SCAN_PORTS +: CH_SCAN_PORTS])
  );

  tru_channel u_channel2 (
    .ch_clk(ch2_clk),
    .ch_rst_n(ch2_rst_n),
    .ch_valid(ch2_valid),
    .ch_cmd(ch2_cmd),
    .ch_addr(ch2_addr),
    .ch_data(ch2_data),
    .ch_be(ch2_be),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .evt_valid(evt_valid[2]),
    .evt_ready(evt_ready[2]),
    .evt_cmd(evt_cmd[2]),
    .evt_addr(evt_addr[2]),
    .evt_data(evt_data[2]),
    .evt_be(evt_be[2]),
    .evt_hit(evt_hit[2]),
    .beat_valid(beat_valid[2]),
    .beat_ready(beat_ready[2]),
    .beat_data(beat_data[2]),
    .beat_restart(beat_restart[2]),
    .csr_req(csr_req[2]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[2]),
    .csr_rdata(csr_rdata[2]),
    .csr_err(csr_err[2]),
    .ch_down(ch_down[2]),
    .ch_unavailable(ch_unavailable[2]),
    .evt_dropped(evt_dropped[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_OWN_SCAN_PORTS + 2 * CH_SCAN_PORTS +: CH_SCAN_PORTS]),
    .scan_out(scan_out[TOP_OWN_SCAN_PORTS + 2 * CH_SCAN_PORTS +: CH_SCAN_PORTS])
  );

  tru_channel u_channel3 (
    .ch_clk(ch3_clk),
    .ch_rst_n(ch3_rst_n),
    .ch_valid(ch3_valid),
    .ch_cmd(ch3_cmd),
    .ch_addr(ch3_addr),
    .ch_data(ch3_data),
    .ch_be(ch3_be),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .evt_valid(evt_valid[3]),
    .evt_ready(evt_ready[3]),
    .evt_cmd(evt_cmd[3]),
    .evt_addr(evt_addr[3]),
    .evt_data(evt_data[3]),
    .evt_be(evt_be[3]),
    .evt_hit(evt_hit[3]),
    .beat_valid(beat_valid[3]),
    .beat_ready(beat_ready[3]),
    .beat_data(beat_data[3]),
    .beat_restart(beat_restart[3]),
    .csr_req(csr_req[3]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[3]),
    .csr_rdata(csr_rdata[3]),
    .csr_err(csr_err[3]),
    .ch_down(ch_down[3]),
    .ch_unavailable(ch_unavailable[3]),
    .evt_dropped(evt_dropped[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_OWN_SCAN_PORTS + 3 * CH_SCAN_PORTS +: CH_SCAN_PORTS]),
    .scan_out(scan_out[TOP_OWN_SCAN_PORTS + 3 * CH_SCAN_PORTS +: CH_SCAN_PORTS])
  );

  // register port and register file
  tru_regport u_regport (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .cfg_rst_raw_n(cfg_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .core_rst_raw_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_start(access_start),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  tru_regfile u_regfile (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .access_start(access_start),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .armed(armed),
    .triggered(triggered),
    .frozen(frozen),
    .drained(drained),
    .seed_active(seed_active),
    .seed_done(seed_done),
    .seed_failed(seed_failed),
    .ch_down(ch_down),
    .ch_unavailable(ch_unavailable),
    .evt_dropped(evt_dropped),
    .perf_cycle(perf_cycle),
    .perf_writes(perf_writes),
    .event_hold(event_hold),
    .window_base(window_base),
    .seed_start(seed_start),
    .seed_abort(seed_abort),
    .watch_enable(watch_enable),
    .watch_lo(watch_lo),
    .watch_hi(watch_hi),
    .watch_value(watch_value),
    .watch_mask(watch_mask),
    .watch_write(watch_write),
    .watch_wdata(watch_wdata),
    .watch_commit(watch_commit),
    .img_req(img_req),
    .img_index(img_index),
    .img_ack(img_ack),
    .img_data(img_data),
    .level_watch_sel(level_watch_sel),
    .level_hit_sel(level_hit_sel),
    .level_count(level_count),
    .last_level(last_level),
    .trace_post(trace_post),
    .arm(arm),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_err(csr_err)
  );

  // Give the east banks their own copy of the watch settings, written with the
  // register file's writes, so that only that narrow write port crosses the
  // midline and not the settings themselves.
  tru_watch_copy u_watch_east (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .watch_write(watch_write),
    .watch_wdata(watch_wdata),
    .watch_commit(watch_commit),
    .watch_enable(east_watch_enable),
    .watch_lo(east_watch_lo),
    .watch_hi(east_watch_hi),
    .watch_value(east_watch_value),
    .watch_mask(east_watch_mask)
  );

  // shadow memory
  tru_shadow u_shadow (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_cmd(evt_cmd),
    .evt_addr(evt_addr),
    .evt_data(evt_data),
    .evt_be(evt_be),
    .evt_hit(evt_hit),
    .ch_down(ch_down),
    .event_hold(event_hold),
    .window_base(window_base),
    .watch_enable(watch_enable),
    .watch_lo(watch_lo),
    .watch_hi(watch_hi),
    .watch_value(watch_value),
    .watch_mask(watch_mask),
    .east_watch_enable(east_watch_enable),
    .east_watch_lo(east_watch_lo),
    .east_watch_hi(east_watch_hi),
    .east_watch_value(east_watch_value),
    .east_watch_mask(east_watch_mask),
    .seed_start(seed_start),
    .seed_abort(seed_abort),
    .seed_active(seed_active),
    .seed_done(seed_done),
    .seed_failed(seed_failed),
    .img_req(img_req),
    .img_index(img_index),
    .img_ack(img_ack),
    .img_data(img_data),
    .watch_hit(watch_hit),
    .chan_hit(chan_hit),
    .perf_cycle(perf_cycle),
    .perf_writes(perf_writes)
  );

  // sequencer and post-trigger timer
  tru_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .arm(arm),
    .watch_hit(watch_hit),
    .chan_hit(chan_hit),
    .level_watch_sel(level_watch_sel),
    .level_hit_sel(level_hit_sel),
    .level_count(level_count),
    .last_level(last_level),
    .armed(armed),
    .triggered(triggered),
    .fire(fire),
    .trig_out(trig_out)
  );

  tru_post_timer u_post_timer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .arm(arm),
    .fire(fire),
    .trace_post(trace_post),
    .frozen(frozen)
  );

  assign recording = armed && !frozen;

  // trace rings
  tru_ring u_ring0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .beat_valid(beat_valid[0]),
    .beat_ready(beat_ready[0]),
    .beat_data(beat_data[0]),
    .beat_restart(beat_restart[0]),
    .arm(arm),
    .recording(recording),
    .triggered(triggered),
    .read_enable(read_enable[0]),
    .read_addr(read_addr),
    .read_data(read_data[0]),
    .beat_count(beat_count[0]),
    .trigger_pos(trigger_pos[0]),
    .restart_pos(restart_pos[0]),
    .oldest(oldest[0])
  );

  tru_ring u_ring1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .beat_valid(beat_valid[1]),
    .beat_ready(beat_ready[1]),
    .beat_data(beat_data[1]),
    .beat_restart(beat_restart[1]),
    .arm(arm),
    .recording(recording),
    .triggered(triggered),
    .read_enable(read_enable[1]),
    .read_addr(read_addr),
    .read_data(read_data[1]),
    .beat_count(beat_count[1]),
    .trigger_pos(trigger_pos[1]),
    .restart_pos(restart_pos[1]),
    .oldest(oldest[1])
  );

  tru_ring u_ring2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .beat_valid(beat_valid[2]),
    .beat_ready(beat_ready[2]),
    .beat_data(beat_data[2]),
    .beat_restart(beat_restart[2]),
    .arm(arm),
    .recording(recording),
    .triggered(triggered),
    .read_enable(read_enable[2]),
    .read_addr(read_addr),
    .read_data(read_data[2]),
    .beat_count(beat_count[2]),
    .trigger_pos(trigger_pos[2]),
    .restart_pos(restart_pos[2]),
    .oldest(oldest[2])
  );

  tru_ring u_ring3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .beat_valid(beat_valid[3]),
    .beat_ready(beat_ready[3]),
    .beat_data(beat_data[3]),
    .beat_restart(beat_restart[3]),
    .arm(arm),
    .recording(recording),
    .triggered(triggered),
    .read_enable(read_enable[3]),
    .read_addr(read_addr),
    .read_data(read_data[3]),
    .beat_count(beat_count[3]),
    .trigger_pos(trigger_pos[3]),
    .restart_pos(restart_pos[3]),
    .oldest(oldest[3])
  );

  // drain
  tru_drain u_drain (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .arm(arm),
    .frozen(frozen),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .beat_count(beat_count),
    .trigger_pos(trigger_pos),
    .restart_pos(restart_pos),
    .oldest(oldest),
    .drained(drained),
    .trace_valid(trace_valid),
    .trace_data(trace_data),
    .trace_ready(trace_ready)
  );

endmodule
