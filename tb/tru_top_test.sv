// TRU top-level test sequences
import tru_tb_pkg::*;

class tru_top_test;

  localparam realtime CORE_HALF = 0.5;
  localparam realtime CFG_HALF = 5.0;
  localparam realtime REG_TIMEOUT = 3000.0;
  localparam int MAX_ERRORS = 25;

  virtual tru_tb_if vif;

  // bench state
  realtime watchdog_ns;
  bit watching;
  tru_ref_model model;
  string test_name;
  int errors;
  int unsigned run_seed;
  logic [63:0] rng_state;
  bit hold;
  bit reg_busy;
  realtime access_start;
  realtime access_ns;
  realtime top_access_ns;
  item_t drive_q [4][$];
  bit background_on [4];
  int background_mode;
  realtime tag_time [int];
  realtime core_release;
  realtime ch_release [4];
  int core_low_edges;
  int cfg_low_edges;
  logic [127:0] trace_beats[$];
  logic [127:0] trace_held;
  bit trace_pending;
  bit trace_stall;
  bit trace_block;
  bit trace_drop_ok;
  logic [3:0] trig_prev;
  int pulse_count [4];
  realtime pulse_time [4];
  logic [127:0] ring_header [4];
  logic [127:0] ring_beats [4][$];

  function new(virtual tru_tb_if ports);
    vif = ports;
    model = new();
    errors = 0;
    run_seed = 1;
    hold = 0;
    reg_busy = 0;
    access_start = 0.0;
    access_ns = 0.0;
    top_access_ns = 60.0;
    background_mode = 0;
    core_release = 0.0;
    core_low_edges = 0;
    cfg_low_edges = 0;
    trace_pending = 0;
    trace_stall = 0;
    trace_block = 0;
    trace_drop_ok = 1;
    trace_held = '0;
    trig_prev = '0;
    watchdog_ns = 0.0;
    watching = 0;
    rng_state = 64'h1;
    clear_pulses();
    for (int ch = 0; ch < 4; ch++) begin
      ch_release[ch] = 0.0;
      background_on[ch] = 0;
      drive_q[ch].delete();
    end
  endfunction

  // slightly different channel periods, so the phases between clocks drift
  function void set_drift();
    vif.ch_half[1] = 0.626;
    vif.ch_half[2] = 0.624;
    vif.ch_half[3] = 0.627;
  endfunction

  // report
  function void note(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  function void error(string text);
    errors++;
    $display("error: %0.3f ns %s: %s", $realtime, test_name, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  task finish_test();
    errors += model.errors;
    if (errors == 0) begin
      note($sformatf("%s done", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // random numbers
  function logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function int unsigned pick(int unsigned range);
    return (range == 0) ? 0 : rand32() % range;
  endfunction

  function logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // random data with zero bytes for the compressor
  function logic [63:0] sparse64();
    logic [63:0] value;
    value = rand64();
    for (int k = 0; k < 8; k++) begin
      if (pick(100) < 40) begin
        value[8 * k +: 8] = 8'h00;
      end
    end
    if (pick(100) < 5) begin
      value = '0;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------
  // port activity, called from the bench module

  // present the next item of a channel away from its sampling edge
  function void drive(int i);
    item_t item;
    realtime captured;
    bit maybe;
    if (drive_q[i].size() > 0) begin
      item = drive_q[i].pop_front();
    end else if (background_on[i]) begin
      item = make_background(i);
    end else begin
      item.valid = 0;
      item.t = '0;
      item.tag = -1;
    end
    vif.ch_valid[i] = item.valid;

    // idle cycles carry junk, which the unit must ignore
    if (!item.valid) begin
      vif.ch_cmd[i] = 4'(rand32());
      vif.ch_addr[i] = rand32();
      vif.ch_data[i] = rand64();
      vif.ch_be[i] = 8'(rand32());
    end
    if (item.valid) begin
      vif.ch_cmd[i] = item.t.cmd;
      vif.ch_addr[i] = item.t.addr;
      vif.ch_data[i] = item.t.data;
      vif.ch_be[i] = item.t.be;
      captured = $realtime + vif.ch_half[i];
      maybe = !vif.ch_rst_n[i] || !vif.core_rst_n
        || (captured - ch_release[i] < 6.0)
        || (captured - core_release < 40.0);
      void'(model.capture(i, item.t, maybe, captured));
      if (item.tag >= 0) begin
        tag_time[item.tag] = captured;
      end
    end
  endfunction

  // count clock edges spent in reset
  function void core_edge();
    core_low_edges = vif.core_rst_n ? 0 : core_low_edges + 1;
  endfunction

  function void cfg_edge();
    cfg_low_edges = vif.cfg_rst_n ? 0 : cfg_low_edges + 1;
  endfunction

  // trace port: take beats and check the valid/ready rule
  function void trace_tick();
    bit ready_next;
    if (core_low_edges >= 2 && vif.trace_valid !== 1'b0) begin
      error("trace_valid is not 0 in core reset");
    end
    if (!watching) begin
      vif.trace_ready = 1'b0;
      return;
    end
    if (trace_pending && !trace_drop_ok) begin
      if (!vif.trace_valid) begin
        error("trace_valid fell before its beat was taken");
      end else if (vif.trace_data != trace_held) begin
        error("trace_data changed before its beat was taken");
      end
    end
    ready_next = trace_block ? 1'b0 : trace_stall ? (pick(4) != 0) : 1'b1;
    if (vif.trace_valid && ready_next) begin
      trace_beats.push_back(vif.trace_data);
    end
    trace_pending = vif.trace_valid && !ready_next;
    trace_held = vif.trace_data;
    vif.trace_ready = ready_next;
  endfunction

  // trigger pulses
  function void trig_tick();
    if (core_low_edges >= 2 && vif.trig_out !== 4'b0) begin
      error("trig_out is not 0 in core reset");
    end
    if (!watching) begin
      trig_prev = '0;
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (vif.trig_out[b] && !trig_prev[b]) begin
        pulse_count[b]++;
        pulse_time[b] = $realtime - CORE_HALF;
      end
      if (vif.trig_out[b] && trig_prev[b]) begin
        error($sformatf("trig_out[%0d] is high for more than one cycle", b));
      end
    end
    trig_prev = vif.trig_out;
  endfunction

  function void cfg_tick();
    if (cfg_low_edges >= 2 && vif.reg_ack !== 1'b0) begin
      error("reg_ack is not 0 in cfg reset");
    end
  endfunction

  function void clear_pulses();
    for (int b = 0; b < 4; b++) begin
      pulse_count[b] = 0;
      pulse_time[b] = 0.0;
    end
  endfunction


  // ---------------------------------------------------------------
  // register port

  // status: 0 acknowledged, 1 abandoned by a cfg reset, 2 no answer
  task reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                  output logic [31:0] rdata, output int status);
    realtime start;
    while (reg_busy) begin
      @(negedge vif.cfg_clk);
    end
    reg_busy = 1;
    status = 0;
    rdata = '0;
    @(negedge vif.cfg_clk);
    vif.reg_we = we;
    vif.reg_addr = addr;
    vif.reg_wdata = we ? wdata : rand32();
    vif.reg_req = 1'b1;
    start = $realtime;
    access_start = start + CFG_HALF;
    forever begin
      @(negedge vif.cfg_clk);
      if (!vif.cfg_rst_n) begin
        status = 1;
        break;
      end
      if (vif.reg_ack) begin
        rdata = vif.reg_rdata;
        access_ns = $realtime - start;

        // hold the request a little, the read data must hold with reg_ack
        repeat (pick(2)) begin
          @(negedge vif.cfg_clk);
          if (vif.cfg_rst_n && (!vif.reg_ack || vif.reg_rdata !== rdata)) begin
            error($sformatf("reg_ack or reg_rdata of %04h changed while reg_req was held", addr));
          end
        end
        break;
      end
      if ($realtime - start > REG_TIMEOUT) begin
        error($sformatf("register access to %04h has no acknowledge", addr));
        status = 2;
        break;
      end
    end
    if (status != 0) begin
      access_ns = $realtime - start;
    end
    vif.reg_req = 1'b0;
    vif.reg_we = 1'b0;
    vif.reg_addr = 16'(rand32());
    vif.reg_wdata = rand32();
    if (status == 0) begin
      @(negedge vif.cfg_clk);
      if (vif.reg_ack && vif.cfg_rst_n) begin
        error($sformatf("reg_ack of %04h did not fall in the cycle after reg_req", addr));
        while (vif.reg_ack) begin
          @(negedge vif.cfg_clk);
        end
      end
    end
    reg_busy = 0;
  endtask

  task reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int status;
    reg_access(1'b1, addr, data, unused, status);
    if (status == 0 && addr < REG_CHANNEL) begin
      model.top_write(addr, data);
    end
  endtask

  task reg_read(logic [15:0] addr, output logic [31:0] data);
    int status;
    reg_access(1'b0, addr, 32'h0, data, status);
    if (status == 0 && addr == REG_STATUS) begin
      model.check_status(data);
    end
  endtask

  task reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      error($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task ch_write(int ch, logic [7:0] addr, logic [31:0] data);
    reg_write(REG_CHANNEL + 16'(256 * ch) + 16'(addr), data);
    model.channel_write(ch, addr, data);
  endtask

  task ch_read(int ch, logic [7:0] addr, output logic [31:0] data);
    reg_read(REG_CHANNEL + 16'(256 * ch) + 16'(addr), data);
  endtask

  task ch_expect(int ch, logic [7:0] addr, string what);
    reg_expect(REG_CHANNEL + 16'(256 * ch) + 16'(addr), model.channel_readback(ch, addr), what);
  endtask

  // distinct value for every channel register, unique in its low byte
  function logic [31:0] fill_value(int ch, logic [7:0] addr);
    return {8'h8C ^ 8'(ch * 37), 8'h5A ^ addr, 8'h30 + 8'(ch), addr};
  endfunction

  // channel register addresses in ascending order
  function void channel_addresses(bit writable, ref logic [7:0] list[$]);
    list.delete();
    if (!writable) begin
      list.push_back(CH_INFO);
    end
    list.push_back(CH_TRACE_FILT);
    list.push_back(CH_TRACE_HITS);
    if (!writable) begin
      list.push_back(CH_EVT_LOST);
      list.push_back(CH_BEAT_LOST);
    end
    for (int k = 0; k < C; k++) begin
      for (int field = CMP_LO; field <= CMP_CTL; field++) begin
        list.push_back(CH_CMP + 8'(8 * k + field));
      end
    end
  endfunction

  // write every setting of a channel
  task ch_fill(int ch);
    logic [7:0] list[$];
    channel_addresses(1'b1, list);
    foreach (list[n]) begin
      ch_write(ch, list[n], fill_value(ch, list[n]));
    end
  endtask

  // read back every register of a channel
  task ch_file_expect(int ch, string what);
    logic [7:0] list[$];
    channel_addresses(1'b0, list);
    foreach (list[n]) begin
      ch_expect(ch, list[n], what);
    end
  endtask

  task status_read(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  task status_bit(int position, bit expected, string what);
    logic [31:0] value;
    status_read(value);
    if (value[position] !== expected) begin
      error($sformatf("%s: STATUS bit %0d is %b (STATUS %08h)", what, position, value[position], value));
    end
  endtask

  task ctrl(int position);
    reg_write(REG_CTRL, (32'd1 << position) | 32'(hold));
  endtask

  task set_hold(bit value);
    hold = value;
    reg_write(REG_CTRL, 32'(value));
  endtask

  task arm();
    trace_drop_ok = 1;
    ctrl(CTRL_ARM);
    trace_beats.delete();
    clear_pulses();
    repeat (2) @(negedge vif.core_clk);
    trace_drop_ok = 0;
  endtask

  task commit();
    ctrl(CTRL_COMMIT);
  endtask

  task set_watch(int w, int lo, int hi, logic [63:0] value, logic [63:0] mask, bit enable);
    logic [15:0] base;
    base = REG_WATCH + 16'(8 * w);
    reg_write(base + WATCH_RNG, {5'b0, 11'(hi), 5'b0, 11'(lo)});
    reg_write(base + WATCH_VLO, value[31:0]);
    reg_write(base + WATCH_VHI, value[63:32]);
    reg_write(base + WATCH_MLO, mask[31:0]);
    reg_write(base + WATCH_MHI, mask[63:32]);
    reg_write(base + WATCH_CTL, {31'b0, enable});
  endtask

  task set_level(int level, logic [3:0] wsel, logic [HITS_W-1:0] hitsel, int count);
    logic [15:0] base;
    logic [63:0] wide;
    base = REG_SEQ + 16'(4 * level);
    wide = 64'(hitsel);
    reg_write(base + SEQ_WSEL, {28'b0, wsel});
    reg_write(base + SEQ_HLO, wide[31:0]);
    if (HITS_W > 32) begin
      reg_write(base + SEQ_HHI, wide[63:32]);
    end
    reg_write(base + SEQ_CNT, 32'(count));
  endtask

  task set_comparator(int ch, int k, logic [31:0] lo, logic [31:0] hi,
                      logic [63:0] value, logic [63:0] mask, logic [15:0] cmd_mask, bit enable);
    logic [7:0] base;
    base = CH_CMP + 8'(8 * k);
    ch_write(ch, base + CMP_LO, lo);
    ch_write(ch, base + CMP_HI, hi);
    ch_write(ch, base + CMP_VLO, value[31:0]);
    ch_write(ch, base + CMP_VHI, value[63:32]);
    ch_write(ch, base + CMP_MLO, mask[31:0]);
    ch_write(ch, base + CMP_MHI, mask[63:32]);
    ch_write(ch, base + CMP_CTL, {enable, 15'b0, cmd_mask});
  endtask

  // hit bit of a channel comparator in the sequencer's vector
  function logic [HITS_W-1:0] hit_bit(int ch, int k);
    return HITS_W'(1) << (ch * C + k);
  endfunction

  // image read of one shadow word
  task image_read(int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_IMAGE + 16'(2 * index), low);
    reg_read(REG_IMAGE + 16'(2 * index + 1), high);
    value = {high, low};
  endtask

  task check_word(int index);
    logic [63:0] value;
    image_read(index, value);
    void'(model.check_word(index, value));
  endtask

  task check_words(int indices[$]);
    foreach (indices[n]) begin
      check_word(indices[n]);
    end
  endtask

  // ---------------------------------------------------------------
  // channel stimulus

  function logic [31:0] word_addr(int index);
    return model.window_base + 32'(index * 8);
  endfunction

  task send(int ch, logic [3:0] cmd, logic [31:0] addr, logic [63:0] data, logic [7:0] be, int tag = -1);
    item_t item;
    item.valid = 1;
    item.t.cmd = cmd;
    item.t.addr = addr;
    item.t.data = data;
    item.t.be = be;
    item.tag = tag;
    drive_q[ch].push_back(item);
  endtask

  task idle(int ch, int cycles);
    item_t item;
    item.valid = 0;
    item.t = '0;
    item.tag = -1;
    repeat (cycles) begin
      drive_q[ch].push_back(item);
    end
  endtask

  task wait_sent(int ch);
    while (drive_q[ch].size() > 0) begin
      @(negedge vif.ch_clk[ch]);
    end
    @(negedge vif.ch_clk[ch]);
  endtask

  task wait_all_sent();
    for (int ch = 0; ch < 4; ch++) begin
      if (vif.ch_run[ch]) begin
        wait_sent(ch);
      end
    end
  endtask

  // let every captured event reach the banks, then settle the model
  task settle(realtime quiet = 200.0);
    wait_all_sent();
    #(quiet);
    model.settle();
  endtask

  task wait_tag(int tag, realtime limit = 2000.0);
    realtime start;
    start = $realtime;
    while (!tag_time.exists(tag) && $realtime - start < limit) begin
      @(negedge vif.core_clk);
    end
    if (!tag_time.exists(tag)) begin
      error($sformatf("tagged transaction %0d was never driven", tag));
    end
  endtask

  // wait for a trig_out bit, returns its time or 0 after the limit
  task wait_pulse(int b, realtime limit, output realtime at);
    realtime start;
    start = $realtime;
    while (pulse_count[b] == 0 && $realtime - start < limit) begin
      @(negedge vif.core_clk);
    end
    at = (pulse_count[b] > 0) ? pulse_time[b] : 0.0;
  endtask

  // background traffic, generated on each free cycle
  function item_t make_background(int ch);
    item_t item;
    int index;
    item.valid = 1;
    item.tag = -1;
    item.t.be = 8'hFF;
    item.t.cmd = CMD_WRITE;
    case (background_mode)

      // commit: full writes that no watch matches
      1: begin
        index = 8 * int'(pick(32)) + 2 * ch + int'(pick(2));
        item.t.addr = word_addr(index);
        item.t.data = {1'b0, 31'(rand32()), rand32()};
        if (pick(4) == 0) begin
          item.t.cmd = 4'h0;
        end
      end

      // commit: writes that match only a half-changed watch
      2: begin
        index = 8 * int'(pick(256)) + 2 * ch + int'(pick(2));
        item.t.addr = word_addr(index);
        item.t.data = (index < 1024) ? 64'h9A00_0000_0000_0002 : 64'h9A00_0000_0000_0001;
      end

      // resets: writes and compares in each channel's own rows
      default: begin
        index = 8 * (32 * ch + int'(pick(32))) + 2 * ch + int'(pick(2));
        item.t.addr = word_addr(index);
        item.t.data = rand64();
        case (pick(8))
          0: item.t.be = 8'(rand32()) | 8'h01;
          1: item.t.cmd = CMD_READ;
          2: item.valid = 0;
          default: ;
        endcase
      end
    endcase
    return item;
  endfunction

  // ---------------------------------------------------------------
  // resets

  task core_reset_begin();
    trace_drop_ok = 1;
    vif.core_rst_n = 1'b0;
    model.reset_core();
    for (int ch = 0; ch < 4; ch++) begin
      model.mark_maybe(ch, int'($realtime) - 300);
    end
    hold = 0;
  endtask

  task core_reset_end();
    vif.core_rst_n = 1'b1;
    core_release = $realtime;
    trace_beats.delete();
    clear_pulses();
    fork
      begin
        #5.0;
        trace_drop_ok = 0;
      end
    join_none
  endtask

  task channel_reset_begin(int ch);
    vif.ch_rst_n[ch] = 1'b0;
    model.reset_channel(ch);
    model.mark_maybe(ch, int'($realtime) - 300);
  endtask

  task channel_reset_end(int ch);
    vif.ch_rst_n[ch] = 1'b1;
    ch_release[ch] = $realtime;
  endtask

  task pulse_core_reset(realtime length);
    core_reset_begin();
    #(length);
    core_reset_end();
  endtask

  task pulse_channel_reset(int ch, realtime length);
    channel_reset_begin(ch);
    #(length);
    channel_reset_end(ch);
  endtask

  task pulse_cfg_reset(realtime length);
    vif.cfg_rst_n = 1'b0;
    #(length);
    vif.cfg_rst_n = 1'b1;
  endtask

  // power-on reset and first checks; test_mode changes only while every reset is low
  task start_up(bit test_mode = 1'b0);
    logic [31:0] value;
    note($sformatf("%s: reset%s", test_name, test_mode ? " into test_mode" : ""));
    vif.core_rst_n = 1'b0;
    vif.cfg_rst_n = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      vif.ch_rst_n[ch] = 1'b0;
    end
    #10.0;
    vif.test_mode = test_mode;
    #50.0;
    vif.cfg_rst_n = 1'b1;
    #0.37;
    vif.core_rst_n = 1'b1;
    core_release = $realtime;
    for (int ch = 0; ch < 4; ch++) begin
      #0.29;
      vif.ch_rst_n[ch] = 1'b1;
      ch_release[ch] = $realtime;
    end
    #60.0;
    trace_beats.delete();
    clear_pulses();
    watching = 1;
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    status_read(value);
    if (value[0] !== 1'b1 || value[7:1] !== 7'b0 || value[23:12] !== 12'b0) begin
      error($sformatf("STATUS after reset is %08h", value));
    end
    reg_write(REG_STATUS, 32'h0000_0F04);
    reg_expect(REG_STATUS, 32'h0000_0001, "STATUS after clearing");
    reg_expect(REG_PORT_STAT, 32'h0, "PORT_STAT after reset");
    reg_expect(REG_WINDOW, 32'h0, "WINDOW after reset");
    for (int ch = 0; ch < 4; ch++) begin
      ch_expect(ch, CH_INFO, "INFO");
    end
  endtask

  task set_window(logic [31:0] base);
    reg_write(REG_WINDOW, base);
    reg_expect(REG_WINDOW, {base[31:14], 14'b0}, "WINDOW");
  endtask

  // ---------------------------------------------------------------
  // seed

  function logic [63:0] seed_value(int index, int salt);
    logic [63:0] value;
    value = {32'(index) * 32'h9E37_79B9 + 32'(salt), 32'(salt) * 32'h85EB_CA6B ^ 32'(index)};
    return value ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  // a seed on one channel; order swaps words first and first + 1
  task send_seed(int ch, int salt, int first = 0, int last = WORDS - 1, int swap = -1);
    int index;
    for (int i = first; i <= last; i++) begin
      index = i;
      if (swap >= 0 && i == swap) begin
        index = swap + 1;
      end else if (swap >= 0 && i == swap + 1) begin
        index = swap;
      end
      send(ch, CMD_SEED, word_addr(index), seed_value(index, salt), 8'(rand32()));
    end
  endtask

  task seed(int ch, int salt);
    logic [31:0] value;
    note($sformatf("seed on channel %0d", ch));
    ctrl(CTRL_SEED_START);
    send_seed(ch, salt);
    settle(100.0);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b0 || value[ST_SEED_ACTIVE] !== 1'b0 || value[ST_SEED_FAILED] !== 1'b0) begin
      error($sformatf("clean seed on channel %0d leaves STATUS %08h", ch, value));
    end
  endtask

  // ---------------------------------------------------------------
  // trace drain

  // collect the four rings of one drain
  task collect_drain(realtime limit = 6000.0);
    realtime start;
    int position;
    int ring;
    int count;
    start = $realtime;
    position = 0;
    for (int r = 0; r < 4; r++) begin
      ring_header[r] = '0;
      ring_beats[r].delete();
    end
    for (ring = 0; ring < 4; ring++) begin
      while (trace_beats.size() <= position && $realtime - start < limit) begin
        @(negedge vif.core_clk);
      end
      if (trace_beats.size() <= position) begin
        error($sformatf("drain stopped before the header of ring %0d", ring));
        return;
      end
      ring_header[ring] = trace_beats[position];
      position++;
      if (ring_header[ring][7:0] !== HEADER_TAG || int'(ring_header[ring][9:8]) != ring) begin
        error($sformatf("ring %0d header is %032h", ring, ring_header[ring]));
        return;
      end
      count = int'(ring_header[ring][24:16]);
      while (trace_beats.size() < position + count && $realtime - start < limit) begin
        @(negedge vif.core_clk);
      end
      if (trace_beats.size() < position + count) begin
        error($sformatf("drain of ring %0d stopped after %0d of %0d beats", ring, trace_beats.size() - position, count));
        return;
      end
      for (int n = 0; n < count; n++) begin
        ring_beats[ring].push_back(trace_beats[position + n]);
      end
      position += count;
    end
    repeat (20) @(negedge vif.core_clk);
    if (trace_beats.size() != position) begin
      error($sformatf("drain sent %0d beats after ring 3", trace_beats.size() - position));
    end
    status_bit(ST_DRAINED, 1'b1, "after the drain");
  endtask

  // header fields that hold in every ring
  function void check_header(int ring);
    logic [127:0] header;
    int count;
    int trigger;
    int restart;
    header = ring_header[ring];
    count = int'(header[24:16]);
    trigger = int'(header[40:32]);
    restart = int'(header[56:48]);
    if (header[15:10] != 0 || header[31:25] != 0 || header[47:41] != 0 || header[127:57] != 0) begin
      error($sformatf("ring %0d header has bits set outside its fields: %032h", ring, header));
    end
    if (count > RING_BEATS || trigger > count) begin
      error($sformatf("ring %0d header counts %0d beats, %0d before the trigger", ring, count, trigger));
    end
    if (restart != 9'h1FF && restart >= count) begin
      error($sformatf("ring %0d oldest restart %0d is not among its %0d beats", ring, restart, count));
    end
    if (restart == 9'h1FF && count >= GROUP_BEATS) begin
      error($sformatf("ring %0d holds %0d beats but names no restart", ring, count));
    end
  endfunction

  // decode a ring and place it in its traced stream; returns the first record's place
  function int check_ring(int ring, bit to_end, int least = 1);
    int restart;
    int failures;
    int place;
    check_header(ring);
    restart = int'(ring_header[ring][56:48]);
    if (restart == 9'h1FF) begin
      if (least > 0) begin
        error($sformatf("ring %0d has no restart beat to decode from", ring));
      end
      return -1;
    end
    failures = model.decode_ring(ring_beats[ring], restart, ring);
    if (failures > 0) begin
      return -1;
    end
    if (model.decoded.size() < least) begin
      error($sformatf("ring %0d decodes to %0d records, expected at least %0d", ring, model.decoded.size(), least));
      return -1;
    end
    place = model.match_stream(ring, to_end);
    if (place < 0) begin
      error($sformatf("ring %0d: its %0d records are no %s of the %0d traced on channel %0d",
                      ring, model.decoded.size(), to_end ? "tail" : "run", model.traced[ring].size(), ring));
      foreach (model.decoded[n]) begin
        if (n < 3 || n >= model.decoded.size() - 2) begin
          $display("       record %0d: cmd %h addr %08h data %016h be %02h", n, model.decoded[n].cmd,
                   model.decoded[n].addr, model.decoded[n].data, model.decoded[n].be);
        end
      end
      return -1;
    end
    check_idle_close(ring, place, restart);
    return place;
  endfunction

  // a beat closes early only after 4 ch_clk cycles without a record, and then always
  function void check_idle_close(int ring, int place, int restart);
    int cycles;
    bit group_start;
    bit beat_start;
    realtime period;
    period = 2.0 * vif.ch_half[ring];
    for (int n = 1; n < model.decoded.size(); n++) begin
      group_start = (model.decoded_beat[n] - restart) % GROUP_BEATS == 0 && model.decoded_byte[n] == 1;
      beat_start = model.decoded_byte[n] == 0 || group_start;
      cycles = int'((real'(model.traced_ps[ring][place + n]) - real'(model.traced_ps[ring][place + n - 1])) / 1000.0 / period);
      if (group_start) begin
        continue;
      end
      if (model.decoded_after_pad[n] && cycles - 1 < 4) begin
        error($sformatf("ring %0d beat %0d: padded after %0d idle cycles, before the 4 that close a beat",
                        ring, model.decoded_beat[n] - 1, cycles - 1));
        return;
      end
      if (!beat_start && cycles - 1 >= 4) begin
        error($sformatf("ring %0d beat %0d: a record follows %0d idle cycles in the same beat",
                        ring, model.decoded_beat[n], cycles - 1));
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // workload

  task test_workload();
    logic [31:0] cycles;
    logic [31:0] writes;
    logic [31:0] value;
    int index;
    int words[$];
    int common[$];
    int own[$];
    realtime from_ns;
    int per_channel;
    per_channel = 1600;

    set_window(32'h4000_0000);
    seed(0, 11);

    // fill every FIFO with sixteen full writes, the four heads always in distinct banks
    note("workload: fill the event FIFOs under EVENT_HOLD");
    set_hold(1);
    for (int ch = 0; ch < 4; ch++) begin
      for (int i = 0; i < 16; i++) begin
        index = 8 * (16 + i) + 2 * ch + (i % 2);
        if (i % 4 == 3) begin
          words.push_back(index);
        end
        send(ch, CMD_WRITE, word_addr(index), rand64(), 8'hFF);
      end
    end
    wait_all_sent();
    #40.0;
    ctrl(CTRL_PERF_CLEAR);
    reg_expect(REG_PERF_CYC, 32'h0, "PERF_CYC after PERF_CLEAR under EVENT_HOLD");
    reg_expect(REG_PERF_WR, 32'h0, "PERF_WR after PERF_CLEAR under EVENT_HOLD");
    set_hold(0);
    #100.0;
    reg_read(REG_PERF_CYC, cycles);
    reg_read(REG_PERF_WR, writes);
    note($sformatf("workload: PERF_CYC %0d PERF_WR %0d", cycles, writes));
    if (cycles == 0) begin
      error("PERF_CYC counted no cycle over a full backlog");
      $display("FIGURE shadow_writes_per_kcycle 0");
    end else begin
      $display("FIGURE shadow_writes_per_kcycle %0d", (1000 * writes) / cycles);
    end
    if (writes > 64) begin
      error($sformatf("PERF_WR counts %0d writes of 64", writes));
    end
    settle(100.0);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after the backlog");
    end
    check_words(words);

    // sustained traffic for power, one transaction per ch_clk cycle
    note("workload: sustained traffic on all channels");
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_TRACE_FILT, 32'h8000_7FFF);
    end
    set_comparator(0, C - 1, 32'hFFFF_FF00, 32'hFFFF_FF00, 64'h0, 64'h0, 16'h8000, 1'b1);
    set_watch(0, 0, 2047, 64'hFFFF_0000_0000_0000, 64'hFFFF_0000_0000_0000, 1'b1);
    set_watch(1, 512, 767, 64'h0, 64'hFF, 1'b1);
    set_level(0, 4'b0000, hit_bit(0, C - 1), 1);
    reg_write(REG_SEQ_CTRL, 32'h0);
    reg_write(REG_POST, 32'd24);
    commit();
    arm();
    for (int i = 0; i < 8; i++) begin
      common.push_back(8 * (240 + i) + i);
    end
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < per_channel; n++) begin
        logic [3:0] cmd;
        logic [63:0] data;
        logic [7:0] be;
        logic [31:0] addr;
        int choice;
        choice = int'(pick(100));
        index = 8 * int'(pick(240)) + 2 * ch + int'(pick(2));
        addr = word_addr(index);
        cmd = CMD_WRITE;
        be = 8'hFF;
        data = sparse64();
        if (choice < 65) begin
          own.push_back(index);
        end else if (choice < 75) begin
          be = 8'(rand32());
          if (be == 8'hFF) begin
            be = 8'h0F;
          end
          own.push_back(index);
        end else if (choice < 85) begin
          cmd = CMD_READ;
        end else if (choice < 90) begin
          index = common[pick(8)];
          addr = word_addr(index);
        end else if (choice < 95) begin
          addr = 32'h0800_0000 + 32'(rand32() % 32'h10_0000);
        end else begin
          cmd = 4'(4 + pick(10));
          addr = rand32();
          if (addr[31:8] == 24'hFFFFFF) begin
            addr = 32'h1234_5678;
          end
        end
        send(ch, cmd, addr, data, be);
      end
    end
    #1.0;
    from_ns = $realtime;
    $display("FIGURE power_from_ns %0d", int'(from_ns));
    wait_all_sent();
    $display("FIGURE power_to_ns %0d", int'($realtime));
    note($sformatf("workload: %0d transactions per channel in %0.0f ns", per_channel, $realtime - from_ns));
    settle(300.0);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after sustained traffic");
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_BEAT_LOST, 32'h0, "BEAT_LOST after sustained traffic");
    end
    status_bit(ST_SHADOW_STALE, 1'b0, "after sustained traffic");

    // check the words every channel writes and a sample of each channel's own
    note("workload: image check");
    words.delete();
    foreach (common[n]) begin
      words.push_back(common[n]);
    end
    for (int n = 0; n < 16; n++) begin
      words.push_back(own[pick(own.size())]);
    end
    check_words(words);

    // trigger and decode the tails of the rings
    note("workload: trigger and drain");
    send(0, 4'hF, 32'hFFFF_FF00, 64'h0, 8'h00);
    collect_drain();
    for (int ring = 0; ring < 4; ring++) begin
      void'(check_ring(ring, 1'b1, 100));
    end
  endtask

  // ---------------------------------------------------------------
  // bank rates

  // time from the release of EVENT_HOLD to the pulse of level 0 after count watch hits
  task backlog_time(string what, int channels, int per_channel, logic [3:0] cmd, logic [7:0] be,
                    output realtime elapsed);
    realtime at;
    int index;
    set_hold(1);
    for (int ch = 0; ch < channels; ch++) begin
      for (int i = 0; i < per_channel; i++) begin
        index = 8 * (1 + ch * 20 + i);
        send(ch, cmd, word_addr(index), rand64(), be);
      end
    end
    wait_all_sent();
    #40.0;
    set_level(0, 4'b0001, '0, channels * per_channel);
    commit();
    arm();
    set_hold(0);
    wait_pulse(0, 1000.0, at);
    if (at == 0.0) begin
      error($sformatf("%s: level 0 never counted %0d watch hits", what, channels * per_channel));
      elapsed = 0.0;
    end else begin
      elapsed = at - access_start;
    end
    note($sformatf("bank_rates: %s drains in %0.1f ns", what, elapsed));
    settle(100.0);
  endtask

  // capture-to-pulse time of one tagged request on channel 2
  task third_channel_latency(int tag, logic [3:0] cmd, int index, logic [63:0] data, logic [7:0] be,
                             bit contended, output realtime latency);
    realtime at;
    arm();
    if (contended) begin
      for (int ch = 0; ch < 2; ch++) begin
        for (int i = 0; i < 120; i++) begin
          if (i % 8 < 5) begin
            send(ch, CMD_WRITE, word_addr(8 * (100 + 40 * ch + (i % 40))), rand64(), 8'hFF);
          end else begin
            idle(ch, 1);
          end
        end
      end
      idle(2, 40);
    end
    send(2, cmd, word_addr(index), data, be, tag);
    wait_tag(tag);
    wait_pulse(0, 500.0, at);
    if (at == 0.0) begin
      error($sformatf("request %0d on channel 2 never hit its watch", tag));
      latency = 0.0;
    end else begin
      latency = at - tag_time[tag];
    end
    settle(150.0);
  endtask

  task test_bank_rates();
    realtime single;
    realtime full;
    realtime partial;
    realtime compare;
    realtime quiet;
    realtime busy;
    realtime quiet_max;
    logic [63:0] value;
    logic [63:0] merged;
    logic [31:0] readback;
    int target;
    int tag;
    int words[$];

    seed(1, 21);

    // streams a bank takes without loss
    note("bank_rates: full writes every cycle, partial writes and compares every second cycle");
    for (int i = 0; i < 240; i++) begin
      send(0, CMD_WRITE, word_addr(8 * (i % 60)), rand64(), 8'hFF);
      if (i % 2 == 0) begin
        send(1, CMD_WRITE, word_addr(8 * (i % 60) + 1), rand64(), 8'(1 << (i % 8)));
        send(2, CMD_WRITE, word_addr(8 * (i % 60) + 2), rand64(), 8'h3C);
        send(3, CMD_READ, word_addr(8 * (i % 60) + 3), rand64(), 8'hFF);
      end else begin
        idle(1, 1);
        idle(2, 1);
        idle(3, 1);
      end
    end
    settle(200.0);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after rate streams");
    end
    for (int i = 0; i < 60; i += 19) begin
      words.push_back(8 * i);
      words.push_back(8 * i + 1);
      words.push_back(8 * i + 2);
    end
    check_words(words);
    status_bit(ST_SHADOW_STALE, 1'b0, "after rate streams");

    // backlog drain times into one bank
    set_watch(0, 0, 2047, 64'h0, 64'h0, 1'b1);
    reg_write(REG_SEQ_CTRL, 32'h0);
    reg_write(REG_POST, 32'hFFFF);
    backlog_time("1 full write", 1, 1, CMD_WRITE, 8'hFF, single);
    backlog_time("32 full writes from 2 channels", 2, 16, CMD_WRITE, 8'hFF, full);
    backlog_time("32 partial writes from 2 channels", 2, 16, CMD_WRITE, 8'h5A, partial);
    backlog_time("32 compares from 2 channels", 2, 16, CMD_READ, 8'hFF, compare);
    if (full - single > 31.0 + 3.0 || full - single < 31.0 - 2.0) begin
      error($sformatf("32 full writes take %0.1f ns more than one, so the bank takes less than one per cycle", full - single));
    end
    if (partial - single > 62.0 + 4.0 || partial - single < 62.0 - 4.0) begin
      error($sformatf("32 partial writes take %0.1f ns more than one, expected 62 (one every two cycles)", partial - single));
    end
    if (compare - single > 31.0 + 3.0) begin
      error($sformatf("32 compares take %0.1f ns more than one, so the bank takes less than one per cycle", compare - single));
    end
    for (int ch = 0; ch < 2; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after backlogs");
    end

    // four channels at once on each bank, full and partial writes mixed; channel 3 stops
    // early, so the pointer wraps past it with three requests still waiting
    note("bank_rates: four channels on each bank");
    set_watch(0, 0, 2047, 64'h0, 64'h0, 1'b1);
    set_level(0, 4'b0001, '0, 13);
    commit();
    for (int bank = 0; bank < 8; bank++) begin
      realtime at;
      set_hold(1);
      for (int ch = 0; ch < 4; ch++) begin
        for (int i = 0; i < ((ch == 3) ? 1 : 4); i++) begin
          send(ch, CMD_WRITE, word_addr(8 * (120 + 4 * ch + i) + bank), rand64(), (i % 2 == 0) ? 8'hFF : 8'h3C);
        end
      end
      wait_all_sent();
      #30.0;
      arm();
      set_hold(0);
      wait_pulse(0, 300.0, at);
      if (at == 0.0) begin
        error($sformatf("four channels on bank %0d: fewer than 13 merged words", bank));
      end
      settle(30.0);
      check_word(8 * (120 + 4 * (bank % 3) + 3) + bank);
    end

    // a third channel behind two full-write streams into its bank
    note("bank_rates: a third channel behind two full-write streams");
    target = 8 * 90;
    value = 64'h5EED_0000_1234_0001;
    send(3, CMD_WRITE, word_addr(target), value, 8'hFF);
    settle(100.0);
    set_watch(0, 0, 0, 64'h0, 64'h0, 1'b0);
    set_watch(1, target, target, value, '1, 1'b1);
    set_level(0, 4'b0010, '0, 1);
    commit();
    tag = 1000;
    quiet_max = 0.0;
    for (int n = 0; n < 3; n++) begin
      third_channel_latency(tag, CMD_READ, target, rand64(), 8'hFF, 1'b0, quiet);
      tag++;
      if (quiet > quiet_max) begin
        quiet_max = quiet;
      end
    end
    third_channel_latency(tag, CMD_READ, target, rand64(), 8'hFF, 1'b1, busy);
    tag++;
    note($sformatf("bank_rates: compare latency %0.1f ns quiet, %0.1f ns behind two streams", quiet_max, busy));
    if (busy > quiet_max + 15.0 + 2.0) begin
      error($sformatf("compare behind two streams waits %0.1f ns longer than alone", busy - quiet_max));
    end

    // a partial write behind the streams
    merged = (value & ~byte_mask(8'h0F)) | (64'hAAAA_BBBB_CCCC_DDDD & byte_mask(8'h0F));
    set_watch(1, target, target, merged, '1, 1'b1);
    commit();
    third_channel_latency(tag, CMD_WRITE, target, 64'hAAAA_BBBB_CCCC_DDDD, 8'h0F, 1'b0, quiet);
    tag++;
    send(3, CMD_WRITE, word_addr(target), value, 8'hFF);
    settle(100.0);
    third_channel_latency(tag, CMD_WRITE, target, 64'hAAAA_BBBB_CCCC_DDDD, 8'h0F, 1'b1, busy);
    tag++;
    note($sformatf("bank_rates: partial write latency %0.1f ns quiet, %0.1f ns behind two streams", quiet, busy));
    if (busy > quiet + 15.0 + 2.0) begin
      error($sformatf("partial write behind two streams waits %0.1f ns longer than alone", busy - quiet));
    end

    // an image read behind the streams
    image_read(target, value);
    void'(model.check_word(target, value));
    reg_read(REG_IMAGE + 16'(2 * target), readback);
    quiet = access_ns;
    for (int ch = 0; ch < 2; ch++) begin
      for (int i = 0; i < 200; i++) begin
        if (i % 8 < 5) begin
          send(ch, CMD_WRITE, word_addr(8 * (100 + 40 * ch + (i % 40))), rand64(), 8'hFF);
        end else begin
          idle(ch, 1);
        end
      end
    end
    #30.0;
    reg_read(REG_IMAGE + 16'(2 * target), readback);
    busy = access_ns;
    if (readback !== merged[31:0]) begin
      error($sformatf("image read behind two streams returns %08h, expected %08h", readback, merged[31:0]));
    end
    note($sformatf("bank_rates: image read %0.1f ns quiet, %0.1f ns behind two streams", quiet, busy));
    if (busy > quiet + 20.0) begin
      error($sformatf("image read behind two streams takes %0.1f ns longer than alone", busy - quiet));
    end
    settle(200.0);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after the third-channel checks");
    end
    status_bit(ST_SHADOW_STALE, 1'b0, "after the bank tests");
  endtask

  // ---------------------------------------------------------------
  // ordering

  localparam logic [63:0] MARK = 64'hE500_0000_0000_0000;

  // run one case; the watch counts merged words that carry the mark in byte 7
  task ordering_case(string name, int word, case_op_t ops[$], bit held, int stagger[4]);
    int legal[$];
    int sums[$];
    int seen;
    bit found;
    bit uses_second;
    int dummy;
    int words[2];
    logic [63:0] base;
    logic [63:0] value;
    words[0] = word;
    words[1] = word + 8;

    // start from known words without the mark
    base = 64'h1100_0000_0000_0000 | 64'(rand32());
    send(0, CMD_WRITE, word_addr(words[0]), base, 8'hFF);
    send(0, CMD_WRITE, word_addr(words[1]), base ^ 64'h00FF, 8'hFF);
    settle(60.0);
    if (held) begin
      set_hold(1);
    end else begin
      arm();
    end

    // filler events to another bank delay a channel by whole cycles
    dummy = 8 * (1 + word / 8) + ((word + 3) % 8);
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < stagger[ch]; n++) begin
        send(ch, CMD_WRITE, word_addr(dummy + 8 * ch), 64'h2200_0000_0000_0000 | 64'(n), 8'hFF);
      end
    end
    uses_second = 0;
    foreach (ops[n]) begin
      send(ops[n].ch, ops[n].cmd, word_addr(words[ops[n].word]), ops[n].data, ops[n].be);
      uses_second |= (ops[n].word == 1);
    end
    if (held) begin
      wait_all_sent();
      #40.0;
      arm();
      set_hold(0);
    end
    settle(100.0);
    seen = 0;
    for (int b = 0; b < 4; b++) begin
      if (pulse_count[b] > 0) begin
        seen++;
      end
    end

    // combine the hit counts that each word's legal orders give
    sums.delete();
    sums.push_back(0);
    for (int w = 0; w < (uses_second ? 2 : 1); w++) begin
      int next[$];
      image_read(words[w], value);
      if (!model.check_word(words[w], value)) begin
        error($sformatf("%s: word %0d is wrong", name, w));
      end
      next.delete();
      foreach (sums[s]) begin
        foreach (model.hits_found[h]) begin
          next.push_back(sums[s] + model.hits_found[h]);
        end
      end
      sums = next;
    end
    legal.delete();
    foreach (sums[s]) begin
      legal.push_back((sums[s] > 4) ? 4 : sums[s]);
    end
    found = 0;
    foreach (legal[n]) begin
      found |= (legal[n] == seen);
    end
    if (!found) begin
      error($sformatf("%s: %0d watch hits seen, legal orders give %p", name, seen, legal));
    end
    if (held) begin
      name = {name, " (back to back)"};
    end
    note($sformatf("ordering: %s, %0d watch hits", name, seen));
  endtask

  function case_op_t op(int ch, logic [3:0] cmd, int word, logic [63:0] data, logic [7:0] be);
    case_op_t item;
    item.ch = ch;
    item.cmd = cmd;
    item.word = word;
    item.data = data;
    item.be = be;
    return item;
  endfunction

  task test_ordering();
    case_op_t ops[$];
    int stagger[4];
    int word;
    logic [63:0] full_mark;
    logic [63:0] full_plain;
    logic [63:0] part_low;
    logic [63:0] part_mark;
    full_mark = MARK | 64'h0000_00AB_CDEF_0101;
    full_plain = 64'h3300_0000_4444_0202;
    part_low = 64'h0000_0000_7777_6666;
    part_mark = MARK | 64'h0000_0000_0000_9999;
    model.count_hits = 1;
    set_watch(0, 0, 2047, MARK, 64'hFF00_0000_0000_0000, 1'b1);
    for (int level = 0; level < 4; level++) begin
      set_level(level, 4'b0001, '0, 1);
    end
    reg_write(REG_SEQ_CTRL, 32'd3);
    reg_write(REG_POST, 32'd4);
    commit();
    stagger = '{0, 0, 0, 0};
    word = 8 * 40;

    for (int held = 0; held < 2; held++) begin

      // one channel
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h0F), op(0, CMD_WRITE, 0, full_mark, 8'hFF), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("P then F, one channel", word + 0, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, full_plain, 8'hFF), op(0, CMD_WRITE, 0, part_mark, 8'h80), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("F then P, one channel", word + 17, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h03), op(0, CMD_WRITE, 0, part_low, 8'h0C),
              op(0, CMD_WRITE, 0, full_mark, 8'hFF), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("P, P then F", word + 34, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h03), op(0, CMD_WRITE, 0, part_low, 8'h0C),
              op(0, CMD_WRITE, 0, part_mark, 8'h80), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("P, P then P", word + 51, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h03), op(0, CMD_WRITE, 0, part_mark, 8'h80),
              op(0, CMD_READ, 0, 0, 8'hFF), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("P, P then compare", word + 68, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h03), op(0, CMD_WRITE, 0, part_low, 8'h0C),
              op(0, CMD_SEED, 0, full_mark, 8'h00), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("P, P then seed", word + 85, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h03), op(0, CMD_WRITE, 1, part_low, 8'h0C),
              op(0, CMD_WRITE, 0, part_mark, 8'h80), op(0, CMD_READ, 1, 0, 8'hFF), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("P, P on two words of a bank, then P and compares", word + 102, ops, held, stagger);
      ops = {op(0, CMD_WRITE, 0, part_low, 8'h0F), op(0, CMD_SEED, 0, full_mark, 8'h00), op(0, CMD_READ, 0, 0, 8'hFF)};
      ordering_case("seed after partial", word + 119, ops, held, stagger);

      // two channels, the second channel later by a few cycles
      for (int delay = 0; delay < 3; delay++) begin
        stagger = '{0, delay, 0, 0};
        ops = {op(0, CMD_WRITE, 0, part_low, 8'h0F), op(1, CMD_WRITE, 0, full_mark, 8'hFF), op(1, CMD_READ, 0, 0, 8'hFF)};
        ordering_case($sformatf("P then F, two channels, stagger %0d", delay), word + 136 + delay, ops, held, stagger);
        ops = {op(0, CMD_WRITE, 0, full_mark, 8'hFF), op(1, CMD_WRITE, 0, part_mark, 8'h80), op(1, CMD_READ, 0, 0, 8'hFF)};
        ordering_case($sformatf("F then P, two channels, stagger %0d", delay), word + 153 + delay, ops, held, stagger);
        ops = {op(0, CMD_WRITE, 0, part_low, 8'h03), op(0, CMD_WRITE, 0, part_low, 8'h0C),
                op(1, CMD_WRITE, 0, full_mark, 8'hFF), op(2, CMD_READ, 0, 0, 8'hFF)};
        ordering_case($sformatf("P, P then F from another channel, stagger %0d", delay), word + 170 + delay, ops, held, stagger);
        ops = {op(0, CMD_WRITE, 0, part_low, 8'h0F), op(1, CMD_SEED, 0, full_mark, 8'h00), op(1, CMD_READ, 0, 0, 8'hFF)};
        ordering_case($sformatf("seed after partial, two channels, stagger %0d", delay), word + 187 + delay, ops, held, stagger);
        ops = {op(0, CMD_WRITE, 0, full_mark, 8'hFF), op(1, CMD_WRITE, 0, full_plain, 8'hFF),
                op(2, CMD_WRITE, 0, part_mark, 8'h80), op(0, CMD_READ, 0, 0, 8'hFF)};
        ordering_case($sformatf("F, F and P from three channels, stagger %0d", delay), word + 204 + delay, ops, held, stagger);
      end
      stagger = '{0, 0, 0, 0};
    end
    model.count_hits = 0;
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after the ordering cases");
    end
  endtask

  // ---------------------------------------------------------------
  // trace wrap

  // traced traffic with repeated pages, zero bytes and idle gaps
  task send_trace_traffic(int ch, int count, logic [3:0] skip_cmd);
    logic [23:0] pages[24];
    logic [23:0] recent[$];
    logic [23:0] page;
    logic [3:0] cmd;
    logic [3:0] cmds[6];
    cmds = '{CMD_READ, CMD_WRITE, CMD_SEED, 4'h0, 4'h5, 4'h9};
    for (int p = 0; p < 24; p++) begin
      pages[p] = 24'h10_0000 * 24'(ch + 1) + 24'(p * 37 + 1);
    end
    for (int n = 0; n < count; n++) begin
      if (recent.size() > 0 && pick(100) < 70) begin
        page = recent[pick(recent.size())];
      end else begin
        page = pages[pick(24)];
        recent.push_back(page);
        if (recent.size() > 10) begin
          void'(recent.pop_front());
        end
      end
      cmd = cmds[pick(6)];
      if (cmd == skip_cmd) begin
        cmd = 4'h0;
      end
      send(ch, cmd, {page, 8'(rand32())}, sparse64(), 8'(rand32()));
      case (pick(20))
        0, 1, 2: idle(ch, 1 + int'(pick(3)));
        3: idle(ch, 4 + int'(pick(5)));
        default: ;
      endcase
    end
  endtask

  // one record per beat, closed by idle cycles, before and after the trigger
  task exact_rings(string what, int ahead[4], int behind[4]);
    int total;
    int count;
    int restart;
    note($sformatf("trace_wrap: %s", what));

    // start each channel's groups afresh
    for (int ch = 0; ch < 4; ch++) begin
      pulse_channel_reset(ch, 20.0);
    end
    #40.0;
    reg_write(REG_STATUS, 32'hF << ST_CH_RESET);
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_TRACE_FILT, 32'h8000_3FFF);
    end
    set_comparator(0, C - 1, 32'hFFFF_FFF0, 32'hFFFF_FFF0, 64'h0, 64'h0, 16'h4000, 1'b1);
    reg_write(REG_POST, 32'd1500);
    arm();
    for (int ch = 0; ch < 4; ch++) begin
      model.traced[ch].delete();
      model.traced_ps[ch].delete();
      for (int n = 0; n < ahead[ch]; n++) begin
        send(ch, 4'(n % 10), 32'h5000_0000 + 32'(ch << 20) + 32'((n % 20) << 8) + 32'(n), sparse64(), 8'(n));
        idle(ch, 6);
      end
    end
    wait_all_sent();
    #30.0;
    send(0, 4'hE, 32'hFFFF_FFF0, 64'h0, 8'h00);
    #60.0;
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < behind[ch]; n++) begin
        send(ch, 4'h9, 32'h5800_0000 + 32'(ch << 20) + 32'(n << 8), 64'(n + 1), 8'hFF);
        idle(ch, 6);
      end
    end
    collect_drain();

    // every field of the header is known exactly
    for (int ring = 0; ring < 4; ring++) begin
      total = ahead[ring] + behind[ring];
      count = (total > RING_BEATS) ? RING_BEATS : total;
      restart = (count == 0) ? 9'h1FF : (GROUP_BEATS - (total - count) % GROUP_BEATS) % GROUP_BEATS;
      if (int'(ring_header[ring][24:16]) != count || int'(ring_header[ring][40:32]) != count - behind[ring]
          || int'(ring_header[ring][56:48]) != restart) begin
        error($sformatf("ring %0d header gives %0d beats, trigger at %0d, restart at %0d; expected %0d, %0d, %0d",
                        ring, ring_header[ring][24:16], ring_header[ring][40:32], ring_header[ring][56:48],
                        count, count - behind[ring], restart));
      end else if (count > 0) begin
        void'(check_ring(ring, 1'b1, count - restart));
        if (model.decoded.size() != count - restart) begin
          error($sformatf("ring %0d decodes %0d records from %0d beats of one record each", ring, model.decoded.size(), count - restart));
        end
      end
    end
  endtask

  task test_trace_wrap();
    int counts[4];
    logic [63:0] hit_data;
    note("trace_wrap: set up the filters");
    for (int ch = 0; ch < 3; ch++) begin
      ch_write(ch, CH_TRACE_FILT, 32'h8000_3FFF);
    end
    ch_write(3, CH_TRACE_FILT, 32'h0000_3FFF);
    ch_write(3, CH_TRACE_HITS, 32'h3);
    set_comparator(3, 0, 32'h4000_0000, 32'h4000_0FFF, 64'h0, 64'h0, 16'hFFFF, 1'b1);
    set_comparator(3, 1, 32'h0, 32'hFFFF_FFFF, 64'h0, 64'h01, 16'h3FFF, 1'b1);
    set_comparator(0, C - 1, 32'hFFFF_FFF0, 32'hFFFF_FFF0, 64'h0, 64'h0, 16'h4000, 1'b1);
    ch_expect(3, CH_TRACE_FILT, "TRACE_FILT");
    ch_expect(3, CH_TRACE_HITS, "TRACE_HITS");
    ch_expect(3, CH_CMP + 8 + CMP_MLO, "CMP_MLO");
    set_level(0, 4'b0000, hit_bit(0, C - 1), 1);
    reg_write(REG_SEQ_CTRL, 32'h0);
    reg_write(REG_POST, 32'd16);
    commit();
    arm();
    status_bit(ST_ARMED, 1'b1, "after ARM");

    // more than a ring of beats on every channel
    note("trace_wrap: traffic");
    send_trace_traffic(0, 560, 4'hE);
    send_trace_traffic(1, 560, 4'hE);
    send_trace_traffic(2, 560, 4'hE);
    send_trace_traffic(3, 820, 4'hE);
    wait_all_sent();
    repeat (12) @(negedge vif.ch_clk[0]);
    for (int ch = 0; ch < 4; ch++) begin
      counts[ch] = model.traced[ch].size();
    end
    note($sformatf("trace_wrap: traced %0d %0d %0d %0d records", counts[0], counts[1], counts[2], counts[3]));

    // trigger with an untraced command, then send beats the frozen rings must drop
    send(0, 4'hE, 32'hFFFF_FFF0, 64'h0, 8'h00);
    #200.0;
    status_bit(ST_FROZEN, 1'b1, "after the trigger");
    status_bit(ST_TRIGGERED, 1'b1, "after the trigger");
    for (int n = 0; n < 20; n++) begin
      send(1, CMD_WRITE, 32'h7000_0000 + 32'(n * 8), 64'h1, 8'hFF);
    end
    trace_stall = 1;
    collect_drain();
    trace_stall = 0;
    for (int ring = 0; ring < 4; ring++) begin
      if (int'(ring_header[ring][24:16]) != RING_BEATS) begin
        error($sformatf("ring %0d holds %0d beats, expected a wrapped ring of %0d", ring, ring_header[ring][24:16], RING_BEATS));
      end
      if (int'(ring_header[ring][40:32]) != RING_BEATS) begin
        error($sformatf("ring %0d puts the trigger after %0d beats, expected %0d", ring, ring_header[ring][40:32], RING_BEATS));
      end
      if (int'(ring_header[ring][56:48]) >= GROUP_BEATS) begin
        error($sformatf("ring %0d oldest restart at beat %0d, expected below %0d", ring, ring_header[ring][56:48], GROUP_BEATS));
      end
      while (model.traced[ring].size() > counts[ring]) begin
        void'(model.traced[ring].pop_back());
      end
      void'(check_ring(ring, 1'b1, 250));
      note($sformatf("trace_wrap: ring %0d decodes %0d records from beat %0d", ring, model.decoded.size(), ring_header[ring][56:48]));
    end
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_BEAT_LOST, 32'h0, "BEAT_LOST");
    end
    exact_rings("a wrap of exactly 288 beats", '{285, 286, 284, 285}, '{3, 2, 4, 3});
    exact_rings("short rings", '{4, 2, 0, 1}, '{3, 3, 0, 0});
  endtask

  // ---------------------------------------------------------------
  // image and stale

  // a short reset of quiet channel 3 makes the shadow stale before a seed that must fail
  task make_stale();
    pulse_channel_reset(3, 20.0);
    #30.0;
    status_bit(ST_SHADOW_STALE, 1'b1, "after a reset of channel 3");
    reg_write(REG_STATUS, 32'h1 << (ST_CH_RESET + 3));
  endtask

  task test_image_stale();
    logic [31:0] value;
    int quiet_words[$];
    int busy_words[$];
    int overflow_words[$];
    int listed[$];
    int index;

    // clean seed, with compares and out-of-window writes alongside
    note("image_stale: clean seed with compares and outside writes alongside");
    set_window(32'h0010_0000);
    ctrl(CTRL_SEED_START);
    status_bit(ST_SEED_ACTIVE, 1'b1, "after SEED_START");
    send_seed(0, 31);
    for (int n = 0; n < 200; n++) begin
      send(1, CMD_READ, word_addr(int'(pick(WORDS))), rand64(), 8'hFF);
      send(2, CMD_WRITE, 32'h0030_0000 + 32'(8 * n), rand64(), 8'hFF);
      idle(1, 8);
      idle(2, 8);
    end
    #500.0;
    status_bit(ST_SEED_ACTIVE, 1'b1, "during the seed");
    settle(100.0);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b0 || value[ST_SEED_FAILED] !== 1'b0 || value[ST_SEED_ACTIVE] !== 1'b0) begin
      error($sformatf("clean seed leaves STATUS %08h", value));
    end

    // requests outside the window leave the words they alias alone
    note("image_stale: requests outside the window");
    listed.delete();
    for (int ch = 0; ch < 4; ch++) begin
      index = 8 * (60 + ch) + 2 * ch;
      listed.push_back(index);
      listed.push_back(index + 1);
      send(ch, CMD_WRITE, (model.window_base ^ 32'h0040_0000) + 32'(8 * index), 64'h0BAD_0000_0000_0003, 8'hFF);
      send(ch, CMD_SEED, (model.window_base ^ 32'h8000_0000) + 32'(8 * index + 8), 64'h0BAD_0000_0000_0004, 8'hFF);
      send(ch, CMD_WRITE, (model.window_base ^ 32'h0000_4000) + 32'(8 * index + 8), 64'h0BAD_0000_0000_0005, 8'h0F);
    end
    settle(100.0);
    check_words(listed);

    // image reads of quiet words while every channel writes their banks
    note("image_stale: image reads under full traffic");
    for (int n = 0; n < 10; n++) begin
      quiet_words.push_back(8 * (200 + n) + n % 8);
    end
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < 1700; n++) begin
        index = 8 * (10 + int'(pick(180))) + 2 * ch + int'(pick(2));
        busy_words.push_back(index);
        if (pick(10) == 0) begin
          send(ch, CMD_WRITE, word_addr(index), rand64(), 8'hC3);
        end else begin
          send(ch, CMD_WRITE, word_addr(index), rand64(), 8'hFF);
        end
      end
    end
    #20.0;
    check_words(quiet_words);
    if (drive_q[0].size() == 0) begin
      error("traffic ended before the image reads");
    end
    settle(300.0);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after image reads under traffic");
    end
    status_bit(ST_SHADOW_STALE, 1'b0, "after image reads under traffic");
    for (int n = 0; n < 12; n++) begin
      overflow_words.push_back(busy_words[pick(busy_words.size())]);
    end
    check_words(overflow_words);

    // writes to the image region change nothing
    reg_write(REG_IMAGE + 16'(2 * quiet_words[0]), 32'hDEAD_BEEF);
    reg_write(REG_IMAGE + 16'(2 * quiet_words[0] + 1), 32'hDEAD_BEEF);
    check_word(quiet_words[0]);

    // Overflow under EVENT_HOLD loses the newest four of twenty on every channel
    // but channel 0, which loses five, because an odd count shows a bad carry.
    note("image_stale: overflow under EVENT_HOLD");
    overflow_words.delete();
    set_hold(1);
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < ((ch == 0) ? 21 : 20); n++) begin
        index = 8 * (220 + n) + 2 * ch + (n % 2);
        if (n == 0 || n >= 15) begin
          overflow_words.push_back(index);
        end
        send(ch, CMD_WRITE, word_addr(index), 64'hF10F_0000_0000_0000 | 64'(100 * ch + n), 8'hFF);
      end
    end
    wait_all_sent();
    #30.0;
    for (int ch = 0; ch < 4; ch++) begin
      model.drop_newest(ch, (ch == 0) ? 5 : 4);
    end
    set_hold(0);
    settle(100.0);
    status_bit(ST_SHADOW_STALE, 1'b1, "after an overflow");
    check_words(overflow_words);

    // only a write to EVT_LOST clears it
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] lost;
      lost = (ch == 0) ? 32'd5 : 32'd4;
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, lost, "EVT_LOST after an overflow of the 16 places");
      ch_write(ch, CH_TRACE_HITS, 32'h0);
      ch_write(ch, CH_BEAT_LOST, 32'h0);
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, lost, "EVT_LOST after writes to its neighbours");
      ch_write(ch, CH_EVT_LOST, 32'h0);
      ch_expect(ch, CH_EVT_LOST, "EVT_LOST after a write");
    end

    // a clean seed clears SHADOW_STALE
    seed(2, 32);

    // SEED_START marks a current shadow stale, and a failed seed leaves it so
    note("image_stale: seed out of order from a current shadow");
    ctrl(CTRL_SEED_START);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b1 || value[ST_SEED_ACTIVE] !== 1'b1) begin
      error($sformatf("SEED_START from a current shadow leaves STATUS %08h", value));
    end
    send_seed(2, 34, 0, 63);
    send_seed(2, 34, 65, 80);
    settle(100.0);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b1 || value[ST_SEED_ACTIVE] !== 1'b0 || value[ST_SEED_FAILED] !== 1'b1) begin
      error($sformatf("seed that skips word 64 leaves STATUS %08h", value));
    end
    reg_write(REG_STATUS, 32'h1 << ST_SEED_FAILED);
    listed = {63, 64, 65, 80};
    check_words(listed);

    // a reset of a quiet channel makes the shadow stale
    note("image_stale: reset of a quiet channel");
    channel_reset_begin(2);
    #150.0;
    status_read(value);
    if (value[ST_CH_DOWN + 2] !== 1'b1) begin
      error($sformatf("CH_DOWN[2] is clear while channel 2 is in reset (STATUS %08h)", value));
    end
    channel_reset_end(2);
    #30.0;
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b1 || value[ST_CH_RESET + 2] !== 1'b1 || value[ST_CH_DOWN + 2] !== 1'b0) begin
      error($sformatf("reset of a quiet channel leaves STATUS %08h", value));
    end
    listed = {3, 500, 2047};
    check_words(listed);

    // seeds that fail
    note("image_stale: seed with a window write during it");
    make_stale();
    ctrl(CTRL_SEED_START);
    send_seed(0, 33, 0, 999);
    send(0, CMD_WRITE, word_addr(700), 64'h0BAD_0000_0000_0001, 8'hFF);
    send_seed(0, 33, 1000, WORDS - 1);
    settle(100.0);
    status_bit(ST_SEED_FAILED, 1'b1, "seed with a window write");
    status_bit(ST_SHADOW_STALE, 1'b1, "seed with a window write");
    reg_write(REG_STATUS, 32'h1 << ST_SEED_FAILED);
    status_bit(ST_SEED_FAILED, 1'b0, "after clearing SEED_FAILED");
    listed = {700, 999, 1000};
    check_words(listed);

    note("image_stale: seed out of order");
    make_stale();
    ctrl(CTRL_SEED_START);
    send_seed(0, 35, 0, WORDS - 1, 1234);
    settle(100.0);
    status_bit(ST_SEED_FAILED, 1'b1, "seed out of order");
    status_bit(ST_SHADOW_STALE, 1'b1, "seed out of order");
    reg_write(REG_STATUS, 32'h1 << ST_SEED_FAILED);
    listed = {1234, 1235};
    check_words(listed);

    note("image_stale: seed split over two channels");
    make_stale();
    ctrl(CTRL_SEED_START);
    send_seed(0, 36, 0, 1023);
    wait_sent(0);
    send_seed(1, 36, 1024, WORDS - 1);
    settle(100.0);
    status_bit(ST_SEED_FAILED, 1'b1, "seed on two channels");
    status_bit(ST_SHADOW_STALE, 1'b1, "seed on two channels");
    reg_write(REG_STATUS, 32'h1 << ST_SEED_FAILED);

    note("image_stale: seed while a channel is in reset");
    ctrl(CTRL_SEED_START);
    send_seed(0, 37);
    #300.0;
    pulse_channel_reset(3, 40.0);
    settle(100.0);
    status_bit(ST_SEED_FAILED, 1'b1, "seed with a channel in reset");
    status_bit(ST_SHADOW_STALE, 1'b1, "seed with a channel in reset");
    reg_write(REG_STATUS, (32'h1 << ST_SEED_FAILED) | (32'hF << ST_CH_RESET));

  endtask

  // ---------------------------------------------------------------
  // register bridge

  // expect an access to fail at once with zero data and CH_ERR
  task expect_failed_access(int ch, bit we, string what);
    logic [31:0] value;
    int status;
    reg_write(REG_STATUS, 32'h1 << (ST_CH_ERR + ch));
    reg_access(we, REG_CHANNEL + 16'(256 * ch) + 16'(CH_INFO), 32'h5A5A_0001, value, status);
    if (value !== 32'h0) begin
      error($sformatf("%s: failed access returns %08h", what, value));
    end
    if (access_ns > top_access_ns + 10.0) begin
      error($sformatf("%s: failed access takes %0.0f ns, not at once", what, access_ns));
    end
    status_bit(ST_CH_ERR + ch, 1'b1, what);
  endtask

  // accesses around a reset: count accesses, reset, then one in the first cycle after it
  task bridge_around_reset(string kind, int ch, int count);
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] status_value;
    logic [31:0] port;
    int status;
    for (int n = 0; n < count; n++) begin
      ch_write(ch, CH_CMP + 8'(CMP_VLO + 8 * (n % C)), 32'hC0DE_0000 + 32'(n));
    end
    ch_expect(ch, CH_CMP + 8'(CMP_VLO + 8 * ((count - 1) % C)), "before the reset");
    fresh = 32'hF00D_0000 + 32'(count);

    // first cycle after the reset
    if (kind == "core") begin
      pulse_core_reset(60.0);
      reg_access(1'b0, REG_CHANNEL + 16'(256 * ch) + 16'(CH_CMP + CMP_VLO), 32'h0, value, status);
      reg_read(REG_PORT_STAT, port);
      if (port[PS_CORE_DOWN_ERR]) begin
        if (value !== 32'h0) begin
          error($sformatf("core-down access returns %08h", value));
        end
        reg_write(REG_PORT_STAT, 32'h1);
      end else if (value !== model.channel_readback(ch, CH_CMP + CMP_VLO)) begin
        error($sformatf("first access after core reset reads %08h, expected %08h", value, model.channel_readback(ch, CH_CMP + CMP_VLO)));
      end
    end else if (kind == "cfg") begin
      @(posedge vif.cfg_clk);
      #1.0;
      pulse_cfg_reset(40.0);
      reg_access(1'b0, REG_CHANNEL + 16'(256 * ch) + 16'(CH_CMP + CMP_VLO), 32'h0, value, status);
      if (value !== model.channel_readback(ch, CH_CMP + CMP_VLO)) begin
        error($sformatf("first access after cfg reset reads %08h, expected %08h", value, model.channel_readback(ch, CH_CMP + CMP_VLO)));
      end
    end else begin
      reg_write(REG_STATUS, 32'h1 << (ST_CH_ERR + ch));
      pulse_channel_reset(ch, 12.0);
      reg_access(1'b1, REG_CHANNEL + 16'(256 * ch) + 16'(CH_CMP + CMP_MLO), fresh, value, status);
      status_read(status_value);
      if (!status_value[ST_CH_ERR + ch]) begin
        model.channel_write(ch, CH_CMP + CMP_MLO, fresh);
      end
      ch_expect(ch, CH_CMP + CMP_MLO, "first access after a channel reset");
      ch_expect(ch, CH_CMP + CMP_VLO, "register cleared by a channel reset");
    end

    // the toggles stay aligned
    ch_write(ch, CH_CMP + 8 + CMP_VHI, fresh ^ 32'hFFFF);
    ch_expect(ch, CH_CMP + 8 + CMP_VHI, "second access after the reset");
    ch_expect(ch, CH_INFO, "INFO after the reset");
    note($sformatf("bridge: %s reset after %0d accesses to channel %0d", kind, count, ch));
  endtask

  task test_bridge();
    logic [31:0] value;
    int status;

    // every write decode of channel 0, then every reset value
    note("bridge: write and read back every register of channel 0");
    ch_fill(0);
    ch_file_expect(0, "channel 0 after writing every register");
    pulse_channel_reset(0, 20.0);
    #30.0;
    ch_file_expect(0, "channel 0 after its reset");
    reg_write(REG_STATUS, 32'h1 << ST_CH_RESET);

    // Every value and mask register must still read its reset value after a
    // write to CMP_LO and after reads that carry random write data.
    note("bridge: every channel answers");
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_CMP + CMP_LO, 32'h1000_0000 * 32'(ch + 1));
      ch_expect(ch, CH_CMP + CMP_LO, "CMP_LO");
      if (ch != 0) begin
        for (int k = 0; k < C; k++) begin
          for (int field = CMP_VLO; field <= CMP_MHI; field++) begin
            ch_expect(ch, CH_CMP + 8'(8 * k + field), "value or mask register after a write to CMP_LO");
          end
        end
      end
    end
    reg_read(REG_ID, value);
    top_access_ns = access_ns;

    // unmapped addresses read 0 and ignore writes
    reg_write(16'h0007, 32'hFFFF_FFFF);
    reg_expect(16'h0007, 32'h0, "unmapped top address");
    reg_write(16'h2000, 32'hFFFF_FFFF);
    reg_expect(16'h2000, 32'h0, "unmapped top address");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CHANNEL + 16'h0005, 32'hFFFF_FFFF);
    reg_expect(REG_CHANNEL + 16'h0005, 32'h0, "unmapped channel address");
    reg_write(REG_CHANNEL + 16'h0000, 32'hFFFF_FFFF);
    ch_expect(0, CH_INFO, "INFO after a write");

    // stopped clock: time-out, then at once
    note("bridge: access to a stopped channel");
    vif.ch_run[1] = 0;
    #20.0;
    reg_access(1'b0, REG_CHANNEL + 16'(256 * 1) + 16'(CH_INFO), 32'h0, value, status);
    if (value !== 32'h0) begin
      error($sformatf("timed-out access returns %08h", value));
    end
    if (access_ns < 256.0) begin
      error($sformatf("access to a stopped channel ends after %0.0f ns, before the 256-cycle time-out", access_ns));
    end
    if (access_ns > 256.0 + 200.0) begin
      error($sformatf("access to a stopped channel ends after %0.0f ns", access_ns));
    end
    status_read(value);
    if (!value[ST_CH_ERR + 1] || !value[ST_CH_UNAVAILABLE + 1]) begin
      error($sformatf("time-out leaves STATUS %08h", value));
    end
    expect_failed_access(1, 1'b0, "second access to a stopped channel");
    ch_expect(0, CH_CMP + CMP_LO, "neighbour of a stopped channel");
    note("bridge: clock restarts");
    vif.ch_run[1] = 1;
    #50.0;
    expect_failed_access(1, 1'b1, "access to an unavailable channel with its clock back");
    status_bit(ST_CH_UNAVAILABLE + 1, 1'b1, "unavailable until a reset");
    pulse_channel_reset(1, 20.0);
    #30.0;
    status_read(value);
    if (value[ST_CH_UNAVAILABLE + 1] || !value[ST_CH_RESET + 1]) begin
      error($sformatf("reset of an unavailable channel leaves STATUS %08h", value));
    end
    ch_expect(1, CH_INFO, "INFO after the reset");
    ch_expect(1, CH_CMP + CMP_LO, "CMP_LO cleared by the reset");

    // a timed-out write, clock back, then reset
    note("bridge: timed-out write");
    vif.ch_run[2] = 0;
    #20.0;
    reg_access(1'b1, REG_CHANNEL + 16'(256 * 2) + 16'(CH_CMP + CMP_HI), 32'h1234_5678, value, status);
    status_bit(ST_CH_UNAVAILABLE + 2, 1'b1, "timed-out write");
    vif.ch_run[2] = 1;
    #50.0;
    pulse_channel_reset(2, 20.0);
    #30.0;
    ch_expect(2, CH_CMP + CMP_HI, "register after a timed-out write and a reset");

    // The core side still waits on the abandoned access, so the next access
    // must be answered after it and with its own data.
    note("bridge: cfg reset during a timed-out access, then the next access");
    reg_write(REG_POST, 32'h0000_2468);
    vif.ch_run[3] = 0;
    #20.0;
    fork
      begin
        reg_access(1'b0, REG_CHANNEL + 16'(256 * 3) + 16'(CH_CMP + CMP_LO), 32'h0, value, status);
      end
      begin
        #30.0;
        pulse_cfg_reset(40.0);
      end
    join
    if (status != 1) begin
      error("access to a stopped channel was not abandoned by the cfg reset");
    end
    reg_expect(REG_ID, ID_VALUE, "first access after a cfg reset during a timed-out access");
    reg_expect(REG_POST, 32'h0000_2468, "second access after a cfg reset during a timed-out access");
    reg_expect(REG_ID, ID_VALUE, "third access after a cfg reset during a timed-out access");
    status_bit(ST_CH_UNAVAILABLE + 3, 1'b1, "abandoned access that timed out");
    vif.ch_run[3] = 1;
    #50.0;
    pulse_channel_reset(3, 20.0);
    #30.0;
    ch_expect(3, CH_INFO, "INFO after the reset of channel 3");
    status_bit(ST_CH_UNAVAILABLE + 3, 1'b0, "after the reset of channel 3");

    // each reset alone after an odd and an even number of accesses
    for (int count = 3; count <= 4; count++) begin
      for (int ch = 0; ch < 4; ch++) begin
        bridge_around_reset("channel", ch, count);
      end
      bridge_around_reset("core", 0, count);
      bridge_around_reset("cfg", 3, count);
    end
    reg_write(REG_STATUS, 32'h0000_FF00);
    status_read(value);
    if (value[19:12] !== 8'h0) begin
      error($sformatf("STATUS after the bridge tests is %08h", value));
    end
  endtask

  // ---------------------------------------------------------------
  // freeze

  task freeze_setup(logic [63:0] trigger_value, int post);
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_TRACE_FILT, 32'h8000_FFFF);
    end
    set_watch(0, 0, 2047, trigger_value, '1, 1'b1);
    set_level(0, 4'b0001, '0, 1);
    reg_write(REG_SEQ_CTRL, 32'h0);
    reg_write(REG_POST, 32'(post));
    commit();
    arm();
  endtask

  // identical traced streams on the given channels
  task send_stream(int ch, int count, int salt);
    logic [63:0] data;
    for (int n = 0; n < count; n++) begin
      data = 64'(salt * 100000 + n + 1);
      send(ch, 4'h5, 32'h2000_0000 + 32'((n % 24) * 256) + 32'(n % 200), data, 8'hFF);
    end
  endtask

  task test_freeze();
    realtime at;
    realtime latency;
    int lasts[4];
    int trigger_at;
    int lowest;
    int highest;
    logic [63:0] trigger_value;
    txn_t trigger;
    int post;
    post = 40;
    trigger_value = 64'h7E57_0000_0000_0001;

    // all four busy: every ring stops at the same place in identical streams
    note("freeze: four busy channels");
    freeze_setup(trigger_value, post);
    for (int ch = 0; ch < 4; ch++) begin
      send_stream(ch, 300, 0);
    end
    #200.0;
    send(0, CMD_WRITE, word_addr(33), trigger_value, 8'hFF, 1);
    for (int ch = 0; ch < 4; ch++) begin
      send_stream(ch, 200, 1);
    end
    wait_tag(1);
    wait_pulse(0, 500.0, at);
    if (at == 0.0) begin
      error("the trigger write gives no trig_out pulse");
    end
    latency = at - tag_time[1];
    collect_drain();
    for (int ring = 0; ring < 4; ring++) begin
      void'(check_ring(ring, 1'b0, 50));
      lasts[ring] = (model.decoded.size() > 0) ? int'(model.decoded[model.decoded.size() - 1].data[31:0]) : 0;
    end
    lowest = lasts[0];
    highest = lasts[0];
    for (int ring = 1; ring < 4; ring++) begin
      lowest = (lasts[ring] < lowest) ? lasts[ring] : lowest;
      highest = (lasts[ring] > highest) ? lasts[ring] : highest;
    end
    note($sformatf("freeze: last records %0d %0d %0d %0d", lasts[0], lasts[1], lasts[2], lasts[3]));
    if (highest - lowest > 2) begin
      error($sformatf("rings stop %0d records apart in identical streams, so they froze in different cycles", highest - lowest));
    end
    if (lasts[0] < 100000) begin
      error("ring 0 stops before the trigger");
    end
    trigger.cmd = CMD_WRITE;
    trigger.addr = word_addr(33);
    trigger.data = trigger_value;
    trigger.be = 8'hFF;
    void'(check_ring(0, 1'b0, 50));
    trigger_at = model.find_decoded(trigger);
    if (trigger_at < 0) begin
      error("the trigger's record is not in ring 0");
    end
    settle(100.0);

    // trigger latency: channel capture to trig_out, bounded by the port pipeline and eight core cycles
    note($sformatf("freeze: trigger latency %0.1f ns from capture", latency));
    $display("FIGURE trigger_latency_ps %0d", int'(latency * 1000.0));
    if (latency > 3 * 1.25 + 4.0 + 8.0) begin
      error($sformatf("trig_out rises %0.1f ns after capture, over the bound of 15.75 ns", latency));
    end

    // one idle, one stopped, one in reset
    note("freeze: one channel idle, one stopped, one in reset");
    trigger_value = 64'h7E57_0000_0000_0002;
    freeze_setup(trigger_value, 64);
    for (int ch = 0; ch < 4; ch++) begin
      send_stream(ch, 260, 2);
    end
    wait_sent(1);
    idle(2, 3);
    wait_sent(2);
    vif.ch_run[2] = 0;
    wait_sent(3);
    #20.0;
    channel_reset_begin(3);
    for (int n = 0; n < 80; n++) begin
      send(0, 4'h5, 32'h2100_0000 + 32'(n), 64'(n + 1) | 64'h0000_0003_0000_0000, 8'hFF);
    end
    send(0, CMD_WRITE, word_addr(34), trigger_value, 8'hFF, 2);
    for (int n = 0; n < 120; n++) begin
      send(0, 4'h5, 32'h2100_0000 + 32'(n), 64'(n + 1) | 64'h0000_0004_0000_0000, 8'hFF);
    end
    wait_tag(2);
    wait_pulse(0, 500.0, at);
    if (at == 0.0) begin
      error("the second trigger write gives no trig_out pulse");
    end else begin
      latency = at - tag_time[2];
      if (latency > 3 * 1.25 + 4.0 + 8.0) begin
        error($sformatf("trig_out rises %0.1f ns after capture, over the bound of 15.75 ns", latency));
      end
    end
    collect_drain();
    void'(check_ring(0, 1'b0, 50));
    trigger.addr = word_addr(34);
    trigger.data = trigger_value;
    if (model.find_decoded(trigger) < 0) begin
      error("the second trigger's record is not in ring 0");
    end
    void'(check_ring(1, 1'b1, 50));
    void'(check_ring(2, 1'b0, 50));
    void'(check_ring(3, 1'b0, 50));
    status_bit(ST_FROZEN, 1'b1, "after the freeze");
    vif.ch_run[2] = 1;
    channel_reset_end(3);
    #50.0;
    status_bit(ST_CH_RESET + 3, 1'b1, "after the reset of channel 3");
    ch_expect(3, CH_TRACE_FILT, "TRACE_FILT after the reset of channel 3");
  endtask

  // ---------------------------------------------------------------
  // resets in traffic

  task check_core_registers_reset(string what);
    reg_expect(REG_WINDOW, 32'h0, what);
    reg_expect(REG_POST, 32'h0, what);
    reg_expect(REG_WATCH + WATCH_VLO, 32'h0, what);
    reg_expect(REG_SEQ + SEQ_CNT, 32'h0, what);
    reg_expect(REG_CTRL, 32'h0, what);
  endtask

  // the first beat after a reset is a restart beat
  task check_restart_after_reset(int ch, string what);
    logic [63:0] value;
    ch_write(ch, CH_TRACE_FILT, 32'h8000_FFFF);
    set_comparator(ch, C - 1, 32'hFFFF_FFE0, 32'hFFFF_FFE0, 64'h0, 64'h0, 16'h8000, 1'b1);
    set_level(0, 4'b0000, hit_bit(ch, C - 1), 1);
    reg_write(REG_SEQ_CTRL, 32'h0);
    reg_write(REG_POST, 32'd8);
    commit();
    arm();
    for (int n = 0; n < 40; n++) begin
      send(ch, 4'h6, 32'h3300_0000 + 32'(n * 16), 64'(n), 8'hFF);
    end
    idle(ch, 8);
    send(ch, 4'hF, 32'hFFFF_FFE0, 64'h0, 8'h00);
    collect_drain();
    if (ring_header[ch][56:48] !== 9'd0) begin
      error($sformatf("%s: ring %0d oldest restart is beat %0d, expected the first", what, ch, ring_header[ch][56:48]));
    end else begin
      void'(check_ring(ch, 1'b0, 30));
    end
  endtask

  task test_resets();
    logic [31:0] value;
    logic [31:0] port;
    int status;
    int words[$];
    set_window(32'h0100_0000);
    seed(0, 41);
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_CMP + CMP_LO, 32'hAB00_0000 + 32'(ch));
    end
    reg_write(REG_POST, 32'd99);
    background_mode = 0;

    // channel 2 reset in mid-traffic
    note("resets: channel 2 in mid-traffic");
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 1;
    end
    #300.0;
    channel_reset_begin(2);
    #120.0;
    status_read(value);
    if (!value[ST_CH_DOWN + 2]) begin
      error($sformatf("CH_DOWN[2] clear during its reset (STATUS %08h)", value));
    end
    channel_reset_end(2);
    ch_expect(2, CH_CMP + CMP_LO, "first access after the channel reset");
    ch_expect(1, CH_CMP + CMP_LO, "neighbour of a reset channel");
    #300.0;
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(300.0);
    status_read(value);
    if (!value[ST_SHADOW_STALE] || !value[ST_CH_RESET + 2] || value[ST_CH_DOWN + 2] || value[ST_CH_UNAVAILABLE + 2]) begin
      error($sformatf("channel reset in traffic leaves STATUS %08h", value));
    end
    for (int ch = 0; ch < 4; ch++) begin
      words.push_back(8 * (32 * ch + 5) + 2 * ch);
      words.push_back(8 * (32 * ch + 17) + 2 * ch + 1);
      words.push_back(8 * (32 * ch + 30) + 2 * ch);
    end
    check_words(words);
    reg_expect(REG_POST, 32'd99, "POST after a channel reset");
    check_restart_after_reset(2, "after the channel 2 reset");

    // core reset in mid-traffic, with a register read open
    note("resets: core in mid-traffic, during a register access");
    reg_write(REG_STATUS, 32'h0000_FF04);
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 1;
    end
    #300.0;
    fork
      begin
        reg_access(1'b0, REG_CHANNEL + 16'(256 * 1) + 16'(CH_CMP + CMP_LO), 32'h0, value, status);
      end
      begin
        #25.0;
        core_reset_begin();
      end
    join
    if (value !== 32'h0 || status != 0) begin
      error($sformatf("access cut by a core reset returns %08h", value));
    end
    reg_read(REG_PORT_STAT, port);
    if (port[1:0] !== 2'b11) begin
      error($sformatf("PORT_STAT during core reset is %08h, expected CORE_DOWN_ERR and CORE_DOWN", port));
    end
    reg_write(REG_PORT_STAT, 32'h1);
    reg_access(1'b0, REG_ID, 32'h0, value, status);
    if (value !== 32'h0 || access_ns > 40.0) begin
      error($sformatf("access in core reset returns %08h after %0.0f ns", value, access_ns));
    end
    reg_expect(REG_PORT_STAT, 32'h3, "PORT_STAT after an access in core reset");
    #40.0;
    core_reset_end();
    reg_access(1'b0, REG_ID, 32'h0, value, status);
    reg_read(REG_PORT_STAT, port);
    if (port[PS_CORE_DOWN_ERR]) begin
      if (value !== 32'h0) begin
        error($sformatf("core-down access returns %08h", value));
      end
    end else if (value !== ID_VALUE) begin
      error($sformatf("first access after the core reset reads %08h", value));
    end
    reg_write(REG_PORT_STAT, 32'h1);
    reg_expect(REG_PORT_STAT, 32'h0, "PORT_STAT after the core reset");
    check_core_registers_reset("core register after a core reset");
    ch_expect(1, CH_CMP + CMP_LO, "channel register kept over a core reset");
    #300.0;
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(300.0);
    status_bit(ST_SHADOW_STALE, 1'b1, "after a core reset");
    words.delete();
    for (int ch = 0; ch < 4; ch++) begin
      words.push_back(8 * (32 * ch + 9) + 2 * ch + 1);
      words.push_back(8 * (32 * ch + 21) + 2 * ch);
    end
    check_words(words);
    check_restart_after_reset(0, "after the core reset");

    // cfg reset with a write in flight
    note("resets: cfg during a register write");
    reg_write(REG_WINDOW, 32'h0100_0000);
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 1;
    end
    fork
      begin
        reg_access(1'b1, REG_POST, 32'd55, value, status);
      end
      begin
        #12.0;
        pulse_cfg_reset(40.0);
      end
    join
    if (status != 1) begin
      error("register write was not cut by the cfg reset");
    end
    reg_read(REG_POST, value);
    if (value !== 32'(model.post) && value !== 32'd55) begin
      error($sformatf("POST after an abandoned write is %08h", value));
    end
    model.post = value[15:0];
    reg_expect(REG_WINDOW, 32'h0100_0000, "WINDOW kept over a cfg reset");
    ch_expect(3, CH_CMP + CMP_LO, "channel register over a cfg reset");
    #200.0;
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(300.0);

    // each channel alone, and a core reset during a channel write
    for (int ch = 0; ch < 4; ch++) begin
      note($sformatf("resets: channel %0d alone in traffic", ch));
      for (int other = 0; other < 4; other++) begin
        background_on[other] = 1;
      end
      #150.0;
      pulse_channel_reset(ch, 30.0);
      ch_expect(ch, CH_CMP + CMP_LO, "first access after the channel reset");
      #150.0;
      for (int other = 0; other < 4; other++) begin
        background_on[other] = 0;
      end
      settle(200.0);
      words.delete();
      words.push_back(8 * (32 * ch + 3) + 2 * ch);
      words.push_back(8 * (32 * ((ch + 1) % 4) + 3) + 2 * ((ch + 1) % 4));
      check_words(words);
    end
    note("resets: core reset during a channel write");
    fork
      begin
        reg_access(1'b1, REG_CHANNEL + 16'(256 * 2) + 16'(CH_CMP + CMP_HI), 32'h7777_0000, value, status);
      end
      begin
        #30.0;
        pulse_core_reset(60.0);
      end
    join
    if (value !== 32'h0 || status != 0) begin
      error("channel write cut by a core reset did not complete once with zero data");
    end
    reg_read(REG_PORT_STAT, port);
    if (!port[PS_CORE_DOWN_ERR]) begin
      error("a core reset during a channel write leaves CORE_DOWN_ERR clear");
    end
    reg_write(REG_PORT_STAT, 32'h1);
    reg_read(REG_CHANNEL + 16'(256 * 2) + 16'(CH_CMP + CMP_HI), value);
    if (value !== 32'h0 && value !== 32'h7777_0000) begin
      error($sformatf("register after a cut write reads %08h", value));
    end
    model.cmp[2][0].hi = value;
    ch_expect(2, CH_INFO, "INFO after a core reset");
  endtask

  // ---------------------------------------------------------------
  // minimum resets

  // a random start state: settings, traffic and traced beats
  task random_state();
    int ch;
    ch = int'(pick(4));
    ch_write(ch, CH_TRACE_FILT, {1'b1, 15'b0, 16'(rand32())});
    ch_write(ch, CH_CMP + 8'(8 * pick(C)) + CMP_LO, rand32());
    reg_write(REG_WATCH + 16'(8 * pick(4)) + WATCH_VLO, rand32());
    reg_write(REG_SEQ + 16'(4 * pick(4)) + SEQ_CNT, rand32() & 32'hFF);
    reg_write(REG_POST, rand32() & 32'hFFFF);
    if (pick(2) == 0) begin
      commit();
    end
    if (pick(2) == 0) begin
      arm();
    end
    for (int other = 0; other < 4; other++) begin
      background_on[other] = pick(4) != 0;
    end
  endtask

  task quiet_all();
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(200.0);
  endtask

  // recovery after a reset: access, traffic and the shadow all work
  task check_recovery(string what, int ch);
    int index;
    ch_write(ch, CH_CMP + CMP_VHI, 32'h600D_0000 ^ rand32());
    ch_expect(ch, CH_CMP + CMP_VHI, what);
    index = 8 * (180 + ch) + int'(pick(8));
    send(ch, CMD_WRITE, word_addr(index), rand64(), 8'hFF);
    send(ch, CMD_WRITE, word_addr(index), rand64(), 8'h0F);
    settle(60.0);
    check_word(index);
  endtask

  task test_reset_min();
    logic [31:0] value;
    logic [31:0] expected;
    int status;
    int index;
    realtime offset;
    realtime step;
    realtime span;
    string kind_name;
    background_mode = 0;
    set_drift();

    // each reset alone at its minimum length, from a random state
    note("reset_min: core reset of 40 ns from a random state");
    random_state();
    #(100.0 + real'(pick(100)));
    pulse_core_reset(40.0);
    #60.0;
    reg_write(REG_PORT_STAT, 32'h1);
    check_core_registers_reset("core register after a minimum core reset");
    status_bit(ST_SHADOW_STALE, 1'b1, "after a minimum core reset");
    quiet_all();
    check_recovery("after a minimum core reset", int'(pick(4)));
    for (int ch = 0; ch < 4; ch++) begin
      note($sformatf("reset_min: channel %0d reset of 8 ns from a random state", ch));
      random_state();
      #(100.0 + real'(pick(100)));
      pulse_channel_reset(ch, 8.0);
      ch_expect(ch, CH_TRACE_FILT, "TRACE_FILT after a minimum channel reset");
      status_bit(ST_CH_RESET + ch, 1'b1, "after a minimum channel reset");
      quiet_all();
      check_recovery("after a minimum channel reset", ch);
    end
    note("reset_min: cfg reset of 40 ns from a random state");
    random_state();
    reg_read(REG_POST, value);
    #(100.0 + real'(pick(100)));
    pulse_cfg_reset(40.0);
    reg_expect(REG_POST, value, "POST after a minimum cfg reset");
    quiet_all();
    check_recovery("after a minimum cfg reset", int'(pick(4)));

    // all together
    note("reset_min: every reset together at its minimum");
    random_state();
    #150.0;
    fork
      pulse_core_reset(40.0);
      pulse_cfg_reset(40.0);
      pulse_channel_reset(0, 8.0);
      pulse_channel_reset(1, 8.0);
      pulse_channel_reset(2, 8.0);
      pulse_channel_reset(3, 8.0);
    join
    #60.0;
    reg_write(REG_PORT_STAT, 32'h1);
    check_core_registers_reset("core register after every reset");
    for (int ch = 0; ch < 4; ch++) begin
      ch_expect(ch, CH_TRACE_FILT, "TRACE_FILT after every reset");
    end
    quiet_all();
    for (int ch = 0; ch < 4; ch++) begin
      check_recovery("after every reset", ch);
    end

    // sweep each reset across a channel register access
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: begin
          kind_name = "core";
          step = 6.0;
          span = 80.0;
        end
        1: begin
          kind_name = "channel 1";
          step = 1.25;
          span = 45.0;
        end
        default: begin
          kind_name = "cfg";
          step = 10.0;
          span = 80.0;
        end
      endcase
      note($sformatf("reset_min: %s reset swept across a channel register access", kind_name));
      ch_write(1, CH_CMP + 8 + CMP_LO, 32'h1357_9BDF);
      for (offset = (kind == 1) ? 10.0 : 0.0; offset < span; offset += step) begin
        expected = 32'hAAAA_0000 + 32'(int'(offset * 10.0));
        ch_write(1, CH_CMP + CMP_HI, expected);
        fork
          begin
            reg_access(1'b0, REG_CHANNEL + 16'(256 * 1) + 16'(CH_CMP + CMP_HI), 32'h0, value, status);
          end
          begin
            @(negedge vif.cfg_clk);
            #(offset + 0.01);
            case (kind)
              0: pulse_core_reset(40.0);
              1: pulse_channel_reset(1, 8.0);
              default: pulse_cfg_reset(40.0);
            endcase
          end
        join
        if (status == 0 && value !== 32'h0 && value !== expected) begin
          error($sformatf("access across a %s reset at %0.1f ns returns %08h", kind_name, offset, value));
        end

        // the first access after a cfg reset gets its own answer, not the abandoned one's
        if (kind == 2) begin
          ch_expect(1, CH_CMP + 8 + CMP_LO, $sformatf("first access after a cfg reset at %0.1f ns", offset));
        end
        if (kind == 0) begin
          #60.0;
          reg_write(REG_PORT_STAT, 32'h1);
        end else begin
          #20.0;
        end
        ch_write(1, CH_CMP + CMP_VLO, 32'h5555_0000 + 32'(int'(offset * 10.0)));
        ch_expect(1, CH_CMP + CMP_VLO, $sformatf("access after a %s reset at %0.1f ns", kind_name, offset));
        if (kind == 1) begin
          ch_expect(1, CH_CMP + CMP_HI, $sformatf("register cleared by a reset at %0.1f ns", offset));
        end
      end
    end

    // sweep a channel reset and a core reset across FIFO traffic
    set_window(32'h0000_0000);
    for (int kind = 0; kind < 2; kind++) begin
      kind_name = (kind == 0) ? "channel 2" : "core";
      step = (kind == 0) ? 1.7 : 3.7;
      note($sformatf("reset_min: %s reset swept across FIFO traffic", kind_name));
      for (offset = 0.0; offset < 24.0; offset += step) begin
        index = 8 * (200 + int'(offset * 2.0) % 40) + 2;
        for (int n = 0; n < 6; n++) begin
          send(2, CMD_WRITE, word_addr(index + 8 * n), 64'hD1D1_0000_0000_0000 | 64'(n), (n % 2 == 0) ? 8'hFF : 8'h33);
        end
        wait_sent(2);
        #(offset);
        if (kind == 0) begin
          pulse_channel_reset(2, 8.0);
        end else begin
          pulse_core_reset(40.0);
          #40.0;
        end
        #20.0;
        for (int n = 0; n < 6; n++) begin
          send(2, CMD_WRITE, word_addr(index + 8 * n), 64'hD2D2_0000_0000_0000 | 64'(n) | (64'(int'(offset * 10.0)) << 8), 8'hFF);
        end
        settle(80.0);
        check_word(index + 8 * int'(pick(6)));
      end
    end
    reg_write(REG_PORT_STAT, 32'h1);
    reg_expect(REG_PORT_STAT, 32'h0, "PORT_STAT at the end");
  endtask

  // ---------------------------------------------------------------
  // commit

  // one probe; checks the trig_out pulses that the model expects
  task probe(int ch, logic [3:0] cmd, int index, logic [63:0] data, string what);
    logic [3:0] watches;
    logic [HITS_W-1:0] hits;
    logic [3:0] expected;
    logic [3:0] seen;
    logic [63:0] word;
    txn_t t;
    int earlier[4];
    t.cmd = cmd;
    t.addr = word_addr(index);
    t.data = data;
    t.be = 8'hFF;
    hits = '0;
    hits[ch * C +: C] = model.cmp_hits(ch, t);
    word = data;
    if (cmd == CMD_READ) begin
      if (!model.known_value(index, word)) begin
        error($sformatf("%s: probe reads a word the model does not know", what));
      end
    end
    watches = (cmd == CMD_READ || cmd == CMD_WRITE) ? model.watch_vector(index, word) : 4'b0;
    expected = model.seq_step(watches, hits);
    for (int b = 0; b < 4; b++) begin
      earlier[b] = pulse_count[b];
    end
    send(ch, cmd, t.addr, data, 8'hFF);
    #50.0;
    for (int b = 0; b < 4; b++) begin
      seen[b] = pulse_count[b] != earlier[b];
    end
    if (seen !== expected) begin
      error($sformatf("%s: trig_out pulses %b, expected %b", what, seen, expected));
    end
  endtask

  // one full write; adds the trig_out pulses that the model expects of it
  task watch_write(int ch, int index, logic [63:0] data, inout logic [3:0] expected);
    logic [HITS_W-1:0] hits;
    txn_t t;
    t.cmd = CMD_WRITE;
    t.addr = word_addr(index);
    t.data = data;
    t.be = 8'hFF;
    hits = '0;
    hits[ch * C +: C] = model.cmp_hits(ch, t);
    expected |= model.seq_step(model.watch_vector(index, data), hits);
    send(ch, CMD_WRITE, t.addr, data, 8'hFF);
  endtask

  // wait for the queued writes, then check every trig_out pulse since ARM
  task watch_pulses(logic [3:0] expected, string what);
    logic [3:0] seen;
    wait_all_sent();
    #40.0;
    for (int b = 0; b < 4; b++) begin
      seen[b] = pulse_count[b] != 0;
      if (pulse_count[b] > 1) begin
        error($sformatf("%s: trig_out[%0d] pulsed %0d times since ARM", what, b, pulse_count[b]));
      end
    end
    if (seen !== expected) begin
      error($sformatf("%s: trig_out pulses %b since ARM, expected %b", what, seen, expected));
    end
  endtask

  task test_commit();
    logic [63:0] v0;
    logic [63:0] v0_new;
    logic [63:0] v1;
    logic [63:0] top_byte;
    logic [31:0] value;
    logic [63:0] values[4];
    logic [63:0] hit_word[4];
    logic [63:0] mask;
    logic [3:0] expected;
    logic [15:0] base;
    int lows[4];
    int highs[4];
    int words[$];
    v0 = 64'hA100_0000_0000_0000;
    v0_new = 64'hA200_0000_0000_0000;
    v1 = 64'hB100_0000_0000_0077;
    top_byte = 64'hFF00_0000_0000_0000;
    values = '{64'h5A0F_3C96_E187_24DB, 64'hC3B4_1E69_7D28_96A5, 64'h2D78_E5C1_4B9E_703F, 64'h96E1_78A3_D25C_0F4B};
    mask = 64'h0FF0_A55A_C33C_6996;

    // watch bounds, odd and even in turn, each with both neighbours in its own half
    lows = '{169, 414, 613, 850};
    highs = '{1878, 1433, 1634, 1197};

    seed(0, 51);
    set_comparator(1, 0, word_addr(1500), word_addr(1500), 64'h0, 64'h0, 16'h0006, 1'b1);
    set_comparator(3, 1, word_addr(1600), word_addr(1700), 64'h0C00_0000_0000_0000, top_byte, 16'h0004, 1'b1);
    background_mode = 1;
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 1;
    end

    // staged settings, read back before they act
    note("commit: staged settings in live traffic");
    set_watch(0, 0, 2047, v0, top_byte, 1'b1);
    set_watch(1, 1000, 1099, v1, '1, 1'b1);
    set_level(0, 4'b0001, '0, 2);
    set_level(1, 4'b0000, hit_bit(1, 0), 0);
    set_level(2, 4'b0010, hit_bit(3, 1), 3);
    set_level(3, 4'b0001, '0, 1);
    reg_write(REG_SEQ_CTRL, 32'd3);
    for (int addr = REG_WATCH; addr < REG_WATCH + 16'h20; addr++) begin
      if (addr % 8 < 6) begin
        reg_expect(16'(addr), model.top_readback(16'(addr)), "staged watch");
      end
    end
    for (int addr = REG_SEQ; addr < REG_SEQ + 16'h10; addr++) begin
      reg_expect(16'(addr), model.top_readback(16'(addr)), "staged level");
    end
    reg_expect(REG_SEQ_CTRL, 32'd3, "staged LAST");
    arm();
    probe(0, CMD_WRITE, 300, v0 | 64'h1, "probe before COMMIT");
    probe(2, CMD_WRITE, 301, v0 | 64'h2, "probe before COMMIT");
    commit();
    arm();

    // walk the levels
    note("commit: levels and counts");
    probe(0, CMD_WRITE, 302, v0 | 64'h3, "level 0, first count");
    probe(2, CMD_WRITE, 303, v0 | 64'h4, "level 0, second count");
    probe(1, CMD_READ, 1500, 64'h0, "level 1, count 0 taken as 1");
    probe(0, CMD_WRITE, 1100, v1, "level 2, watch 1 one word past its range");
    probe(0, CMD_WRITE, 999, v1, "level 2, watch 1 one word below its range");
    probe(0, CMD_WRITE, 1099, v1, "level 2, watch 1 at the top of its range");
    probe(3, CMD_WRITE, 1650, 64'h0C00_0000_0000_1234, "level 2, comparator 1 of channel 3");
    probe(2, CMD_READ, 1099, 64'h0, "level 2, compare on watch 1");
    probe(1, CMD_WRITE, 304, v0 | 64'h5, "level 3 triggers");
    status_bit(ST_TRIGGERED, 1'b1, "after the last level");
    probe(1, CMD_WRITE, 305, v0 | 64'h6, "after the trigger");

    // every comparator hit bit selected, while only the probe's comparator can hit
    note("commit: every hit bit selected");
    set_level(0, 4'b0000, '1, 1);
    reg_write(REG_SEQ_CTRL, 32'd0);
    commit();
    arm();
    #200.0;
    if (pulse_count[0] != 0) begin
      error("a level that selects every hit bit counts without a comparator hit");
    end
    probe(1, CMD_READ, 1500, 64'h0, "every hit bit, comparator 0 of channel 1");

    // hit selects above bit 31 sit in SEQ_HHI
    note("commit: hit selects in SEQ_HHI");
    set_comparator(3, 5, word_addr(1800), word_addr(1801), 64'h0, 64'h0, 16'h0004, 1'b1);
    set_comparator(3, C - 1, word_addr(1801), word_addr(1802), 64'h0, 64'h0, 16'h0004, 1'b1);
    set_level(0, 4'b0000, hit_bit(3, C - 1), 1);
    set_level(1, 4'b0000, hit_bit(3, 5), 1);
    reg_write(REG_SEQ + 4 * 2 + SEQ_HHI, 32'hFFFF_FFFF);
    reg_expect(REG_SEQ + 4 * 2 + SEQ_HHI, model.top_readback(REG_SEQ + 4 * 2 + SEQ_HHI), "SEQ_HHI of level 2");
    reg_write(REG_SEQ + 4 * 2 + SEQ_HHI, 32'h0);
    reg_write(REG_SEQ_CTRL, 32'd1);
    commit();
    arm();
    probe(3, CMD_WRITE, 1800, 64'h0, "level 0 waits for comparator 8 of channel 3");
    probe(3, CMD_WRITE, 1802, 64'h0, "level 0, comparator 8 of channel 3");
    probe(3, CMD_WRITE, 1802, 64'h0, "level 1 waits for comparator 5 of channel 3");
    probe(3, CMD_WRITE, 1801, 64'h0, "level 1, comparators 5 and 8 of channel 3");
    status_bit(ST_TRIGGERED, 1'b1, "after the SEQ_HHI levels");

    // a staged change acts only from COMMIT on
    note("commit: staged watch value");
    set_level(0, 4'b0001, '0, 2);
    set_level(1, 4'b0001, '0, 1);
    reg_write(REG_SEQ_CTRL, 32'd3);
    commit();
    reg_write(REG_WATCH + WATCH_VHI, v0_new[63:32]);
    arm();
    probe(0, CMD_WRITE, 306, v0_new | 64'h1, "new value before COMMIT");
    probe(1, CMD_WRITE, 307, v0 | 64'h7, "old value before COMMIT");
    commit();
    probe(2, CMD_WRITE, 308, v0 | 64'h8, "old value after COMMIT");
    probe(3, CMD_WRITE, 309, v0_new | 64'h2, "new value after COMMIT");
    probe(0, CMD_WRITE, 310, v0_new | 64'h3, "new value at level 1");

    // every watch bound and value bit, in both halves of the bank row
    note("commit: watch bounds and value bits in every bank");
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(100.0);
    set_level(0, 4'b1111, '0, 24);
    set_level(1, 4'b1111, '0, 24);
    set_level(2, 4'b1111, '0, 1);
    set_level(3, 4'b1000, '0, 12);
    reg_write(REG_SEQ_CTRL, 32'd3);
    for (int w = 0; w < 4; w++) begin
      set_watch(w, lows[0], highs[0], values[w], '1, 1'b1);
    end

    // accesses whose low address byte names a staged mask leave it alone
    for (int w = 0; w < 4; w++) begin
      ch_write(2, 8'h13 + 8'(8 * w), 32'h0F0F_0000 + 32'(w));
      reg_expect(REG_WATCH + 16'(8 * w) + WATCH_MLO, model.top_readback(REG_WATCH + 16'(8 * w) + WATCH_MLO),
                 "staged WATCH_MLO after a channel write");
    end

    // Each round moves the bounds of every watch, so that lo and hi are odd and even in
    // turn in each half, and takes 48 hits: 24 at level 0, 24 at level 1, and level 2
    // catches any extra hit.
    for (int round = 0; round < 4; round++) begin
      for (int w = 0; w < 4; w++) begin
        base = REG_WATCH + 16'(8 * w);
        if (round > 0) begin
          reg_write(base + WATCH_RNG, {5'b0, 11'(highs[round]), 5'b0, 11'(lows[round])});
        end
        if (round == 1) begin
          reg_write(base + WATCH_VLO, ~values[w][31:0]);
          reg_write(base + WATCH_VHI, ~values[w][63:32]);
        end else if (round > 1) begin
          reg_write(base + WATCH_MLO, (round == 2) ? mask[31:0] : ~mask[31:0]);
          reg_write(base + WATCH_MHI, (round == 2) ? mask[63:32] : ~mask[63:32]);
        end
      end
      commit();
      arm();
      expected = '0;
      for (int w = 0; w < 4; w++) begin
        hit_word[w] = model.watch_active[w].value ^ ~model.watch_active[w].mask;
      end

      // flip one bit at a time under a full mask, on every channel and in every bank
      if (round < 2) begin
        for (int w = 0; w < 4; w++) begin
          for (int b = 0; b < 64; b++) begin
            for (int k = 0; k < 8; k++) begin
              watch_write(w, 8 * (112 + w) + (k + 2 * w) % 8, hit_word[w] ^ (64'd1 << b), expected);
            end
          end
        end
        wait_all_sent();
        #30.0;
      end

      // just below, at and just above each bound, then every bank
      for (int place = 0; place < 6; place++) begin
        for (int w = 0; w < 4; w++) begin
          watch_write(round, ((place < 3) ? lows[round] : highs[round]) + place % 3 - 1, hit_word[w], expected);
        end
      end
      for (int k = 0; k < 8; k++) begin
        for (int w = 0; w < 4; w++) begin
          watch_write(round, 1024 + k, hit_word[w], expected);
        end
      end
      watch_pulses(expected, $sformatf("watches from %0d to %0d", lows[round], highs[round]));
    end

    // disabled watches never hit
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_WATCH + 16'(8 * w) + WATCH_CTL, 32'd0);
    end
    commit();
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 4; w++) begin
        watch_write(0, 1024 + k, hit_word[w], expected);
      end
    end
    watch_pulses(expected, "disabled watches");

    // level 3 counts watch 3 alone
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_WATCH + 16'(8 * w) + WATCH_CTL, 32'd1);
    end
    commit();
    watch_write(1, 1024, hit_word[0], expected);
    for (int n = 0; n < 12; n++) begin
      for (int w = 0; w < 3; w++) begin
        watch_write(1, 1024 + (n + w) % 8, hit_word[w], expected);
      end
    end
    watch_pulses(expected, "level 3 with watches 0 to 2");
    for (int n = 0; n < 12; n++) begin
      watch_write(2, 1024 + n % 8, hit_word[3], expected);
    end
    watch_pulses(expected, "level 3 with watch 3");
    status_bit(ST_TRIGGERED, 1'b1, "after every watch");

    // commit is atomic: half of the change never matches
    note("commit: atomic change of range and value");
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(200.0);
    set_watch(0, 0, 1023, 64'h9A00_0000_0000_0001, '1, 1'b1);
    set_level(0, 4'b0001, '0, 1);
    set_level(1, 4'b0001, '0, 1);
    reg_write(REG_SEQ_CTRL, 32'd1);
    commit();
    arm();
    background_mode = 2;
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 1;
    end
    #100.0;
    set_watch(0, 1024, 2047, 64'h9A00_0000_0000_0002, '1, 1'b1);
    for (int n = 0; n < 3; n++) begin
      commit();
      #50.0;
      set_watch(0, (n % 2 == 0) ? 0 : 1024, (n % 2 == 0) ? 1023 : 2047,
                (n % 2 == 0) ? 64'h9A00_0000_0000_0001 : 64'h9A00_0000_0000_0002, '1, 1'b1);
    end
    #100.0;
    if (pulse_count[0] != 0) begin
      error("a watch matched half of a committed change");
    end
    for (int ch = 0; ch < 4; ch++) begin
      background_on[ch] = 0;
    end
    settle(300.0);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST in live COMMIT");
    end
    status_bit(ST_SHADOW_STALE, 1'b0, "after live COMMIT");
    for (int n = 0; n < 12; n++) begin
      words.push_back(8 * int'(pick(32)) + 2 * (n % 4) + int'(pick(2)));
    end
    words.push_back(5);
    words.push_back(1500);
    check_words(words);
  endtask

  // ---------------------------------------------------------------
  // random

  task test_random();
    int pool[$];
    int hot[$];
    int index;
    int phases;
    logic [3:0] cmd;
    logic [7:0] be;
    logic [31:0] addr;
    logic [31:0] value;
    int checked[$];
    bit stray_seed;
    phases = 4;
    stray_seed = 0;
    set_drift();
    value = rand32();
    set_window({value[31:14], 14'b0});
    seed(int'(pick(4)), 61);

    // every comparator of every channel selects the trace; odd ones keep their reset value and mask
    note("random: filters and comparators");
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_TRACE_FILT, {16'h0, 16'(rand32() | rand32() | rand32()) & 16'h7FFF});
      ch_write(ch, CH_TRACE_HITS, 32'(C'('1)));
      for (int k = 0; k < C; k++) begin
        logic [31:0] lo;
        logic [7:0] base;
        lo = model.window_base + 32'(pick(14336));
        base = CH_CMP + 8'(8 * k);
        if (ch == 0 && k == C - 1) begin
          set_comparator(ch, k, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 64'h0, 64'h0, 16'h8000, 1'b1);
        end else if (k % 2 == 0) begin
          ch_write(ch, base + CMP_LO, lo);
          ch_write(ch, base + CMP_HI, lo + 32'(pick(4096)));
          ch_write(ch, base + CMP_VLO, rand32());
          ch_write(ch, base + CMP_MLO, rand32() & rand32() & 32'h00FF_00FF);
          ch_write(ch, base + CMP_CTL, {1'b1, 15'b0, 16'(rand32() | rand32()) & 16'h7FFF});
        end else begin
          ch_write(ch, base + CMP_LO, lo);
          ch_write(ch, base + CMP_HI, lo + 32'(pick(2048)));
          ch_write(ch, base + CMP_CTL, {1'b1, 15'b0, 16'(rand32()) & 16'h7FFF});
        end
      end
      for (int n = 0; n < 2; n++) begin
        logic [7:0] addr;
        addr = CH_CMP + 8'(8 * pick(C)) + 8'(pick(7));
        ch_expect(ch, addr, "comparator setting");
      end
    end
    set_watch(0, int'(pick(2048)), 2047, rand64(), rand64() & 64'hFF, 1'b1);
    set_level(0, 4'b0000, hit_bit(0, C - 1), 1);
    reg_write(REG_SEQ_CTRL, 32'h0);
    reg_write(REG_POST, 32'd12);
    commit();
    arm();
    for (int n = 0; n < 200; n++) begin
      pool.push_back(int'(pick(WORDS)));
    end
    for (int n = 0; n < 6; n++) begin
      hot.push_back(pool[n]);
    end

    // phases of random traffic, each settled and checked
    for (int phase = 0; phase < phases; phase++) begin
      note($sformatf("random: phase %0d", phase));
      for (int ch = 0; ch < 4; ch++) begin
        int count;
        count = 60 + int'(pick(80));
        for (int n = 0; n < count; n++) begin
          if (pick(100) < 8) begin
            index = hot[pick(hot.size())];
          end else begin
            index = pool[pick(pool.size())];
          end
          addr = word_addr(index) | 32'(pick(8));
          case (pick(20))
            0, 1, 2, 3, 4, 5, 6, 7: cmd = CMD_WRITE;
            8, 9, 10: cmd = CMD_READ;
            11: cmd = CMD_SEED;
            12, 13: begin
              cmd = CMD_WRITE;
              addr = rand32();
              if (model.in_window(addr)) begin
                addr[31] = ~addr[31];
              end
            end
            default: begin
              cmd = 4'(pick(15));
              if (cmd inside {CMD_READ, CMD_WRITE, CMD_SEED}) begin
                cmd = 4'h0;
              end
            end
          endcase
          case (pick(4))
            0: be = 8'hFF;
            1: be = 8'h00;
            default: be = 8'(rand32());
          endcase
          if (index == hot[0] && cmd == CMD_WRITE) begin
            be = 8'hFF;
          end
          send(ch, cmd, addr, sparse64(), be);
          stray_seed |= (cmd == CMD_SEED) && model.in_window(addr);
          if (pick(5) == 0) begin
            idle(ch, 1 + int'(pick(3)));
          end
        end
      end
      if (phase % 2 == 1) begin
        reg_expect(REG_ID, ID_VALUE, "ID during traffic");
      end
      settle(300.0);
      checked.delete();
      for (int n = 0; n < 10; n++) begin
        checked.push_back(pool[pick(pool.size())]);
      end
      checked.push_back(hot[phase % hot.size()]);
      check_words(checked);
    end
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(REG_CHANNEL + 16'(256 * ch) + CH_EVT_LOST, 32'h0, "EVT_LOST after random traffic");
    end

    // a SEED outside a seed fails like a stray seed and leaves the image stale
    status_read(value);
    if (value[ST_SHADOW_STALE] !== stray_seed || value[ST_SEED_FAILED] !== stray_seed) begin
      error($sformatf("random traffic %s SEED commands in the window leaves STATUS %08h",
                      stray_seed ? "with" : "without", value));
    end

    // trigger and compare every ring with its channel's filter
    note("random: trigger and drain");
    trace_stall = 1;
    send(0, 4'hF, 32'hFFFF_FFC0, 64'h0, 8'h00);
    collect_drain();
    trace_stall = 0;
    for (int ring = 0; ring < 4; ring++) begin
      if (model.traced[ring].size() > 0) begin
        void'(check_ring(ring, 1'b1, 1));
      end else if (ring_header[ring][24:16] != 0) begin
        error($sformatf("ring %0d holds %0d beats but its filter passed nothing", ring, ring_header[ring][24:16]));
      end
      note($sformatf("random: ring %0d holds %0d beats for %0d traced records", ring, ring_header[ring][24:16], model.traced[ring].size()));
    end

    // ARM during a stalled drain ends it
    note("random: ARM during a drain");
    arm();
    send(0, 4'hF, 32'hFFFF_FFC0, 64'h0, 8'h00);
    trace_block = 1;
    #200.0;
    if (!vif.trace_valid) begin
      error("no drain is waiting on the blocked trace port");
    end
    arm();
    if (vif.trace_valid) begin
      error("trace_valid is still high after ARM ended the drain");
    end
    trace_block = 0;
    #100.0;
    if (trace_beats.size() != 0) begin
      error($sformatf("%0d beats left the port after ARM ended the drain", trace_beats.size()));
    end
    status_bit(ST_DRAINED, 1'b0, "after ARM ended a drain");
    status_bit(ST_ARMED, 1'b1, "after ARM ended a drain");
  endtask

  // ---------------------------------------------------------------
  // pop to trigger latency

  // Counts the core cycles from the edge at which one write leaves its event
  // FIFO to the edge that raises trig_out[level]. The case runs only with every
  // other channel idle and no pulse pending, and fails if anything else pops or
  // pulses before the trigger, so the count is the uncontended one.
  task pop_latency_case(int ch, int level, int index, logic [63:0] data, logic [7:0] be, output int cycles);
    int pops [4];
    int pulses [4];
    realtime start;
    realtime popped;
    realtime at;
    txn_t t;
    logic [HITS_W-1:0] hits;
    logic [3:0] expected;
    cycles = -1;

    // refuse a case that other traffic could contend with
    for (int other = 0; other < 4; other++) begin
      if (drive_q[other].size() != 0 || background_on[other]) begin
        error($sformatf("channel %0d has traffic queued before the case", other));
        return;
      end
      pops[other] = pop_edges[other].size();
      pulses[other] = pulse_count[other];
    end
    if (pulses[level] != 0) begin
      error($sformatf("trig_out[%0d] pulsed before its write", level));
      return;
    end

    // predict the single pulse
    t.cmd = CMD_WRITE;
    t.addr = word_addr(index);
    t.data = data;
    t.be = be;
    hits = '0;
    hits[ch * C +: C] = model.cmp_hits(ch, t);
    expected = model.seq_step(model.watch_vector(index, data), hits);
    if (expected != 4'(1 << level)) begin
      error($sformatf("the model expects trig_out pulses %b for level %0d", expected, level));
    end

    // send the write and wait for its pop
    send(ch, CMD_WRITE, t.addr, data, be);
    start = $realtime;
    while (pop_edges[ch].size() == pops[ch] && $realtime - start < 100.0) begin
      @(negedge vif.core_clk);
    end
    if (pop_edges[ch].size() == pops[ch]) begin
      error($sformatf("the write on channel %0d never left its event FIFO", ch));
      return;
    end
    popped = pop_edges[ch][pops[ch]];

    // wait for the pulse, then for stray pops and pulses
    wait_pulse(level, 100.0, at);
    if (at == 0.0) begin
      error($sformatf("the write on channel %0d gives no trig_out[%0d] pulse", ch, level));
      return;
    end
    repeat (20) @(negedge vif.core_clk);
    for (int other = 0; other < 4; other++) begin
      if (pop_edges[other].size() != pops[other] + int'(other == ch)) begin
        error($sformatf("channel %0d popped %0d events in the case, so it was not alone",
                        other, pop_edges[other].size() - pops[other]));
      end
      if (pulse_count[other] != pulses[other] + int'(other == level)) begin
        error($sformatf("trig_out[%0d] pulsed %0d times in the case of level %0d",
                        other, pulse_count[other] - pulses[other], level));
      end
    end

    // count core cycles, pop edge to trig_out edge
    cycles = int'((at - popped) / (2.0 * CORE_HALF));
    note($sformatf("pop_latency: channel %0d level %0d %s write, trig_out %0d core cycles after the pop",
                   ch, level, (be == 8'hFF) ? "full" : "partial", cycles));
    if (at <= popped) begin
      error($sformatf("trig_out[%0d] rose before its write left channel %0d's FIFO", level, ch));
    end
    if (cycles > 8) begin
      error($sformatf("trig_out[%0d] rises %0d core cycles after channel %0d's pop, over 8",
                      level, cycles, ch));
    end else if (cycles != tru_ref_model::POP_TO_TRIGGER) begin
      error($sformatf("trig_out[%0d] rises %0d core cycles after channel %0d's pop, not %0d",
                      level, cycles, ch, tru_ref_model::POP_TO_TRIGGER));
    end
  endtask

  task test_pop_latency();
    logic [63:0] values [4];
    int cycles;
    int measured;
    int worst;
    int channel_worst [4];
    values[0] = 64'h7A11_0000_0000_0010;
    values[1] = 64'h7A11_0000_5A5A_0021;
    values[2] = 64'h7A11_0000_0000_0032;
    values[3] = 64'h7A11_0000_0000_0043;
    measured = 0;
    worst = 0;
    if (!pop_probe_bound) begin
      error("the bench was built without tb/tru_pop_probe.sv, so no pop can be seen");
      return;
    end

    // watches for levels 0 to 2, one comparator per channel for level 3
    set_watch(0, 0, 2047, values[0], '1, 1'b1);
    set_watch(1, 0, 2047, values[1], byte_mask(8'h0F), 1'b1);
    set_watch(2, 0, 2047, values[2], '1, 1'b1);
    for (int level = 0; level < 3; level++) begin
      set_level(level, 4'(1 << level), '0, 1);
    end
    reg_write(REG_SEQ_CTRL, 32'd3);
    reg_write(REG_POST, 32'd8);
    for (int ch = 0; ch < 4; ch++) begin
      set_comparator(ch, 0, word_addr(600 + ch), word_addr(600 + ch), values[3], '1, 16'(1) << CMD_WRITE, 1'b1);
    end

    // one channel at a time, one write per level
    for (int ch = 0; ch < 4; ch++) begin
      note($sformatf("pop_latency: channel %0d alone", ch));
      set_level(3, 4'b0, hit_bit(ch, 0), 1);
      commit();
      arm();
      repeat (20) @(negedge vif.core_clk);
      channel_worst[ch] = 0;
      for (int level = 0; level < 4; level++) begin
        pop_latency_case(ch, level, (level == 3) ? 600 + ch : 100 * (level + 1) + ch, values[level],
                         (level == 1) ? 8'h0F : 8'hFF, cycles);
        if (cycles >= 0) begin
          measured++;
          channel_worst[ch] = (cycles > channel_worst[ch]) ? cycles : channel_worst[ch];
        end
      end
      worst = (channel_worst[ch] > worst) ? channel_worst[ch] : worst;
      status_bit(ST_TRIGGERED, 1'b1, $sformatf("after the last level on channel %0d", ch));
      collect_drain();
    end

    // report the worst, only when every case was measured
    note($sformatf("pop_latency: worst per channel %0d %0d %0d %0d core cycles",
                   channel_worst[0], channel_worst[1], channel_worst[2], channel_worst[3]));
    if (measured != 16) begin
      error($sformatf("%0d of 16 cases measured", measured));
    end else begin
      $display("FIGURE pop_to_trigger_cycles %0d", worst);
    end
  endtask

  // ---------------------------------------------------------------
  // hit order

  function txn_t transaction(logic [3:0] cmd, logic [31:0] addr, logic [63:0] data, logic [7:0] be);
    txn_t t;
    t.cmd = cmd;
    t.addr = addr;
    t.data = data;
    t.be = be;
    return t;
  endfunction

  // Channel 3 captures the events back to back under EVENT_HOLD, and they leave
  // its FIFO in consecutive core cycles once the hold is cleared. Only the last
  // event hits the comparator of level 0 and only the one before it the watch of
  // level 1, so level 1 completes only if a later event's hit counts first.
  task hit_order_case(string what, txn_t events[$]);
    logic [3:0] expected;
    logic [3:0] seen;

    // commit and arm in one write, which commits first
    trace_drop_ok = 1;
    reg_write(REG_CTRL, (32'd1 << CTRL_ARM) | (32'd1 << CTRL_COMMIT));
    trace_beats.delete();
    clear_pulses();
    repeat (2) @(negedge vif.core_clk);
    trace_drop_ok = 0;

    // predict the pulses in capture order
    expected = '0;
    foreach (events[n]) begin
      expected |= model.event_step(3, events[n]);
    end
    if (expected != 4'b0001) begin
      error($sformatf("%s: the model expects trig_out pulses %b, not trig_out[0] alone", what, expected));
    end

    // hold the events in the FIFO, then release them together
    note($sformatf("hit_order: %s", what));
    set_hold(1);
    foreach (events[n]) begin
      send(3, events[n].cmd, events[n].addr, events[n].data, events[n].be);
    end
    wait_sent(3);
    #40.0;
    set_hold(0);
    #200.0;

    // level 0 completes on Y, and level 1 never
    for (int b = 0; b < 4; b++) begin
      seen[b] = pulse_count[b] != 0;
    end
    if (pulse_count[0] != 1) begin
      error($sformatf("%s: trig_out[0] pulsed %0d times, expected once", what, pulse_count[0]));
    end
    if (pulse_count[1] != 0) begin
      error($sformatf("%s: trig_out[1] pulsed %0.1f ns after trig_out[0], so the watch hit of X counted after the comparator hit of Y, which channel 3 captured later",
                      what, pulse_time[1] - pulse_time[0]));
    end
    if (seen !== expected) begin
      error($sformatf("%s: trig_out pulses %b, expected %b", what, seen, expected));
    end
    status_bit(ST_TRIGGERED, 1'b0, what);
  endtask

  task test_hit_order();
    int x_word;
    int words[$];
    logic [31:0] y_addr;
    txn_t events[$];
    x_word = 1492;
    set_window(32'h6DC8_C000);
    seed(0, 81);

    // level 0 on comparator 0 of channel 3, level 1 on watch 1 over word X alone
    set_watch(1, x_word, x_word, 64'h0, 64'h0, 1'b1);
    set_level(0, 4'b0000, hit_bit(3, 0), 1);
    set_level(1, 4'b0010, '0, 1);
    reg_write(REG_SEQ_CTRL, 32'd1);

    // W1, W2 and X are partial writes to bank 4, and Y is a command 0 outside the window
    y_addr = (model.window_base ^ 32'h0040_0000) + 32'h0000_2A48;
    if (model.in_window(y_addr)) begin
      error($sformatf("address %08h is inside the window", y_addr));
    end
    set_comparator(3, 0, y_addr, y_addr, 64'h0, 64'h0, 16'hFFFF, 1'b1);
    events = {transaction(CMD_WRITE, word_addr(x_word - 8), 64'h5101_0000_0000_1111, 8'h0F),
              transaction(CMD_WRITE, word_addr(x_word - 16), 64'h5202_0000_0000_2222, 8'h0F),
              transaction(CMD_WRITE, word_addr(x_word), 64'h5303_0000_0000_3333, 8'h0F),
              transaction(4'h0, y_addr, 64'h0, 8'h00)};
    hit_order_case("Y a command 0 outside the window", events);

    // Y a full write to bank 5, which could take it at once
    y_addr = word_addr(x_word + 1);
    set_comparator(3, 0, y_addr, y_addr, 64'h0, 64'h0, 16'hFFFF, 1'b1);
    events = {transaction(CMD_WRITE, word_addr(x_word - 8), 64'h5404_0000_0000_4444, 8'h0F),
              transaction(CMD_WRITE, word_addr(x_word - 16), 64'h5505_0000_0000_5555, 8'h0F),
              transaction(CMD_WRITE, word_addr(x_word), 64'h5606_0000_0000_6666, 8'h0F),
              transaction(CMD_WRITE, y_addr, 64'h5707_0000_0000_7777, 8'hFF)};
    hit_order_case("Y a full write to another bank", events);

    // the shadow took every write
    settle(100.0);
    words = {x_word - 16, x_word - 8, x_word, x_word + 1};
    check_words(words);
  endtask

  // ---------------------------------------------------------------
  // core reset under an open register access

  // A read of 0x0010 waits for the core when core_rst_n falls 10 ps before a
  // cfg_clk edge, and tb/tru_port_split.sv stores the port's unused state code
  // at that edge with reg_ack 0. The port must still answer the read once, with
  // zero data and CORE_DOWN_ERR, while the core is in reset.
  task test_port_core_reset();
    logic [31:0] value;
    int cycles;
    int limit;
    bit answered;
    limit = 200;
    if (!port_split_bound) begin
      error("the bench was built without tb/tru_port_split.sv, so the port state cannot be split");
      return;
    end
    watchdog_ns = $realtime + 20000.0;

    // a value that a normal answer would return
    reg_write(REG_WATCH + WATCH_RNG, {5'b0, 11'd1492, 5'b0, 11'd7});
    reg_expect(REG_WATCH + WATCH_RNG, model.top_readback(REG_WATCH + WATCH_RNG), "WATCH_RNG before the reset");

    // open the read and let the port take it
    note("port_core_reset: read of 0010 open, core reset 10 ps before a cfg_clk edge");
    reg_busy = 1;
    @(negedge vif.cfg_clk);
    vif.reg_we = 1'b0;
    vif.reg_addr = REG_WATCH + WATCH_RNG;
    vif.reg_wdata = rand32();
    vif.reg_req = 1'b1;
    @(posedge vif.cfg_clk);
    #(2.0 * CFG_HALF - 0.010);
    if (vif.reg_ack !== 1'b0) begin
      error("the read was answered before the core reset, so the case is not the one meant");
    end

    // fall 10 ps before the edge, split the state at the edge, rise 40 ns later
    core_reset_begin();
    port_split_request = 1;
    fork
      begin
        #40.0;
        core_reset_end();
      end
    join_none

    // wait for the answer, holding reg_req; the count is of edges after the split
    answered = 0;
    cycles = 0;
    @(negedge vif.cfg_clk);
    if (port_split_state !== 2'b11) begin
      error($sformatf("port_state reads %b after the split, not 11", port_split_state));
    end
    while (!answered && cycles < limit) begin
      if (vif.reg_ack === 1'b1) begin
        answered = 1;
      end else begin
        @(negedge vif.cfg_clk);
        cycles++;
      end
    end
    if (!answered) begin
      error($sformatf("reg_ack is still 0 with reg_req held, %0d cfg_clk cycles after the core reset fell (port_state %b)",
                      limit, port_split_state));
    end else begin
      note($sformatf("port_core_reset: reg_ack rises %0d cfg_clk cycles after the edge of the split", cycles));
      if (vif.reg_rdata !== 32'h0) begin
        error($sformatf("the read cut by the core reset returns %08h, expected 0", vif.reg_rdata));
      end
      if (cycles > 4) begin
        error($sformatf("reg_ack rises %0d cfg_clk cycles after the core reset fell, not within the 4 of its minimum length",
                        cycles));
      end
    end

    // end the handshake
    vif.reg_req = 1'b0;
    @(negedge vif.cfg_clk);
    if (answered && vif.reg_ack !== 1'b0) begin
      error("reg_ack did not fall in the cycle after reg_req");
    end
    reg_busy = 0;
    #60.0;

    // the access set CORE_DOWN_ERR, and the port works again
    reg_read(REG_PORT_STAT, value);
    if (value !== 32'h1) begin
      error($sformatf("PORT_STAT after the core reset is %08h, expected CORE_DOWN_ERR alone", value));
    end
    reg_write(REG_PORT_STAT, 32'h1);
    reg_expect(REG_PORT_STAT, 32'h0, "PORT_STAT after clearing CORE_DOWN_ERR");
    reg_expect(REG_ID, ID_VALUE, "ID after the core reset");
    reg_expect(REG_WATCH + WATCH_RNG, 32'h0, "WATCH_RNG after the core reset");
  endtask

  // ---------------------------------------------------------------
  // window move

  task test_window_move();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    first = 32'h6DC8_C000;
    second = 32'h3B64_8000;
    set_window(first);
    seed(1, 91);

    // a write of the same base keeps the shadow current
    note("window_move: WINDOW written with its own base");
    reg_write(REG_WINDOW, first | 32'h0000_2468);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b0) begin
      error($sformatf("a write of the same WINDOW_BASE leaves STATUS %08h, expected SHADOW_STALE 0", value));
    end

    // a move after a good seed makes it stale
    note($sformatf("window_move: WINDOW_BASE from %08h to %08h after a good seed", first, second));
    set_window(second);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b1 || value[ST_SEED_ACTIVE] !== 1'b0 || value[ST_SEED_FAILED] !== 1'b0) begin
      error($sformatf("a move of WINDOW_BASE after a good seed leaves STATUS %08h, expected SHADOW_STALE 1 alone", value));
    end

    // a seed of the new window makes it current again
    seed(1, 92);

    // a move during a seed fails it
    note($sformatf("window_move: WINDOW_BASE from %08h to %08h during a seed", second, first));
    ctrl(CTRL_SEED_START);
    send_seed(2, 93);
    #1200.0;
    status_read(value);
    if (value[ST_SEED_ACTIVE] !== 1'b1) begin
      error($sformatf("STATUS %08h halfway through the seed, expected SEED_ACTIVE 1", value));
    end
    set_window(first);
    settle(100.0);
    status_read(value);
    if (value[ST_SHADOW_STALE] !== 1'b1 || value[ST_SEED_ACTIVE] !== 1'b0 || value[ST_SEED_FAILED] !== 1'b1) begin
      error($sformatf("a move of WINDOW_BASE during a seed leaves STATUS %08h, expected SHADOW_STALE and SEED_FAILED 1, SEED_ACTIVE 0",
                      value));
    end
    reg_write(REG_STATUS, 32'h1 << ST_SEED_FAILED);
    status_bit(ST_SEED_FAILED, 1'b0, "after clearing SEED_FAILED");
  endtask

  // ---------------------------------------------------------------
  // core reset across every channel

  // Every channel traces and writes the shadow up to a core reset and keeps
  // writing one word of its own during it. Those writes must be dropped and not
  // counted, and each channel's first beat afterwards must be a restart beat.
  // In test_mode the core reset reaches the channel side straight from its pin.
  task core_reset_channels(bit test_mode);
    string mode;
    int kept_word [4];
    logic [63:0] kept_value [4];
    logic [63:0] value;
    logic [31:0] count;
    realtime fall;
    mode = test_mode ? "in test_mode" : "in functional mode";
    if (test_mode) begin
      start_up(1'b1);
    end

    // trace every command, and give each channel a word of its own
    set_window(32'h0000_0000);
    for (int ch = 0; ch < 4; ch++) begin
      ch_write(ch, CH_TRACE_FILT, 32'h8000_FFFF);
      kept_word[ch] = 8 * (200 + ch) + 2 * ch;
      kept_value[ch] = 64'h4B45_5054_0000_0000 | 64'(rand32());
      send(ch, CMD_WRITE, word_addr(kept_word[ch]), kept_value[ch], 8'hFF);
    end
    settle(100.0);

    // run traced writes in each channel's own banks into the reset
    note($sformatf("%s: core reset %s with four channels in traffic", test_name, mode));
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < 160; n++) begin
        send(ch, CMD_WRITE, word_addr(8 * (32 * ch + int'(pick(32))) + 2 * ch + int'(pick(2))), sparse64(), 8'hFF);
      end
    end
    #(60.0 + real'(pick(40)));
    core_reset_begin();
    fall = $realtime;

    // write the kept words while every write side must be in reset
    #10.0;
    for (int ch = 0; ch < 4; ch++) begin
      drive_q[ch].delete();
      for (int n = 0; n < 48; n++) begin
        send(ch, CMD_WRITE, word_addr(kept_word[ch]), 64'hBAD0_0000_0000_0000 | 64'(n) | (64'(ch) << 32), 8'hFF);
      end
    end
    wait_all_sent();
    if ($realtime - fall > 90.0) begin
      error($sformatf("the writes in reset ended %0.1f ns after the fall, too close to the rise", $realtime - fall));
    end
    #(fall + 100.0 - $realtime);
    core_reset_end();
    #100.0;

    // nothing captured during the reset was counted or reached the shadow
    for (int ch = 0; ch < 4; ch++) begin
      ch_read(ch, CH_EVT_LOST, count);
      if (count !== 32'h0) begin
        error($sformatf("%s: channel %0d EVT_LOST counts %0d, but its traffic cannot fill its FIFO, so it counted events that arrived in the core reset",
                        mode, ch, count));
      end
      ch_read(ch, CH_BEAT_LOST, count);
      if (count !== 32'h0) begin
        error($sformatf("%s: channel %0d BEAT_LOST counts %0d after the core reset", mode, ch, count));
      end
      ch_expect(ch, CH_TRACE_FILT, "TRACE_FILT kept over a core reset");
      image_read(kept_word[ch], value);
      if (value !== kept_value[ch]) begin
        error($sformatf("%s: word %0d of channel %0d reads %016h after the core reset, expected %016h, so a write captured in the reset reached the shadow",
                        mode, kept_word[ch], ch, value, kept_value[ch]));
      end
    end

    // each channel's first beat after the reset is a restart beat
    set_comparator(0, C - 1, 32'hFFFF_FFE0, 32'hFFFF_FFE0, 64'h0, 64'h0, 16'h8000, 1'b1);
    set_level(0, 4'b0000, hit_bit(0, C - 1), 1);
    reg_write(REG_POST, 32'd100);
    commit();
    arm();
    for (int ch = 0; ch < 4; ch++) begin
      for (int n = 0; n < 40; n++) begin
        send(ch, 4'h6, 32'h3300_0000 + 32'(ch << 16) + 32'(n * 16), 64'(n + 1), 8'hFF);
      end
    end
    idle(0, 8);
    send(0, 4'hF, 32'hFFFF_FFE0, 64'h0, 8'h00);
    collect_drain();
    for (int ch = 0; ch < 4; ch++) begin
      if (ring_header[ch][56:48] === 9'h1FF) begin
        error($sformatf("%s: ring %0d holds %0d beats and no restart beat, but the first beat after the core reset must be one",
                        mode, ch, ring_header[ch][24:16]));
      end else if (ring_header[ch][56:48] !== 9'd0) begin
        error($sformatf("%s: ring %0d oldest restart is beat %0d, but the first beat after the core reset must be one",
                        mode, ch, ring_header[ch][56:48]));
      end else begin
        void'(check_ring(ch, 1'b0, 30));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // hit walk

  // Comparator k of every channel hits command 4 + k at address 0 and nothing
  // else. Level I counts the C hit bits of channel I, C times, so it completes
  // only if every one of them reaches the sequencer.
  task test_hit_walk();
    logic [3:0] expected;
    realtime last_capture;
    txn_t t;
    int tag;
    int found;
    for (int ch = 0; ch < 4; ch++) begin
      for (int k = 0; k < C; k++) begin
        ch_write(ch, CH_CMP + 8'(8 * k) + CMP_CTL, 32'h8000_0000 | (32'd1 << (4 + k)));
      end
    end
    for (int level = 0; level < 4; level++) begin
      set_level(level, 4'b0000, HITS_W'({C{1'b1}}) << (level * C), C);
    end
    reg_write(REG_SEQ_CTRL, 32'd3);
    commit();
    arm();

    // walk the hit bits of one channel at a time
    for (int ch = 0; ch < 4; ch++) begin
      note($sformatf("hit_walk: hit bits %0d to %0d of channel %0d", ch * C, ch * C + C - 1, ch));
      expected = '0;
      for (int k = 0; k < C; k++) begin
        t = transaction(4'(4 + k), 32'h0, rand64(), 8'(rand32()));
        if (model.cmp_hits(ch, t) != (C'(1) << k)) begin
          error($sformatf("channel %0d comparator hits %b on command %0d, expected comparator %0d alone",
                          ch, model.cmp_hits(ch, t), 4 + k, k));
        end
        expected |= model.event_step(ch, t);
        tag = 7000 + ch * C + k;
        send(ch, t.cmd, t.addr, t.data, t.be, tag);
      end
      if (expected != (4'b1 << ch)) begin
        error($sformatf("the model expects trig_out pulses %b, not trig_out[%0d] alone", expected, ch));
      end
      found = errors;
      wait_sent(ch);
      #40.0;
      last_capture = tag_time[tag];
      if (pulse_count[ch] == 0) begin
        error($sformatf("channel %0d walked: trig_out[%0d] did not pulse, so a hit bit from %0d to %0d did not reach the sequencer",
                        ch, ch, ch * C, ch * C + C - 1));
      end
      for (int b = 0; b < 4; b++) begin
        if (pulse_count[b] != ((b <= ch) ? 1 : 0) && !(b == ch && pulse_count[b] == 0)) begin
          error($sformatf("channel %0d walked: trig_out[%0d] pulsed %0d times since ARM, expected %0d",
                          ch, b, pulse_count[b], (b <= ch) ? 1 : 0));
        end
      end
      if (pulse_count[ch] == 1 && pulse_time[ch] < last_capture) begin
        error($sformatf("trig_out[%0d] pulsed %0.1f ns before the last hit of channel %0d was captured",
                        ch, last_capture - pulse_time[ch], ch));
      end

      // stop at the first channel that fails, since the later levels are not reached
      if (errors != found) begin
        return;
      end
    end
    status_bit(ST_TRIGGERED, 1'b1, "after every hit bit");
  endtask

  // ---------------------------------------------------------------
  // main

  task run_test();
    case (test_name)
      "workload": test_workload();
      "bank_rates": test_bank_rates();
      "ordering": test_ordering();
      "trace_wrap": test_trace_wrap();
      "image_stale": test_image_stale();
      "bridge": test_bridge();
      "freeze": test_freeze();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "commit": test_commit();
      "random": test_random();
      "pop_latency": test_pop_latency();
      "hit_order": test_hit_order();
      "port_core_reset": test_port_core_reset();
      "window_move": test_window_move();
      "core_reset_channels": core_reset_channels(1'b0);
      "core_reset_test_mode": core_reset_channels(1'b1);
      "hit_walk": test_hit_walk();
      default: error($sformatf("no test named %s", test_name));
    endcase
  endtask

  // Runs every test of a comma-separated list, each from its own power-on
  // reset and with a fresh model, since the bench takes twelve runs at most.
  task run();
    real period;
    string names;
    string queue[$];
    int from;
    if (!$value$plusargs("test=%s", names)) begin
      names = "workload";
    end
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        queue.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
    if ($value$plusargs("seed=%d", run_seed)) begin
      note($sformatf("seed %0d", run_seed));
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'hBF58_476D_1CE4_E5B9);
    if ($value$plusargs("period_ns=%f", period)) begin
      note($sformatf("period_ns %0.3f given; every clock runs at its own period", period));
    end
    foreach (queue[n]) begin
      test_name = queue[n];
      if (n > 0) begin
        errors += model.errors;
        model = new();
        watching = 0;
        hold = 0;
      end
      watchdog_ns = $realtime + 400000.0;
      start_up();
      trace_drop_ok = 0;
      run_test();
    end
    test_name = names;
    finish_test();
  endtask

endclass
