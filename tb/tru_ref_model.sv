// TRU reference model
import tru_tb_pkg::*;

class tru_ref_model;

  // shadow memory
  logic [31:0] window_base;
  cand_t cands[WORDS][$];
  op_t pending[WORDS][$];
  bit dirty[WORDS];
  bit count_hits;
  int hits_found[$];
  int errors;

  // top settings
  logic [15:0] post;
  watch_t watch_staged[4];
  watch_t watch_active[4];
  level_t level_staged[4];
  level_t level_active[4];
  logic [1:0] last_staged;
  logic [1:0] last_active;

  // channel settings
  cmp_t cmp[4][C];
  logic [31:0] trace_filt[4];
  logic [C-1:0] trace_hits[4];

  // status bits that must be set; each claim ends when the model can no longer tell
  bit window_stale;
  bit seed_running;
  bit seed_fail_due;
  realtime window_moved;

  // core cycles from an uncontended pop to the trig_out pulse of its hits
  localparam int POP_TO_TRIGGER = 7;

  // sequencer state
  bit seq_armed;
  bit seq_triggered;
  int seq_level;
  int seq_counted;

  // traced records and decoder output
  txn_t traced[4][$];
  int unsigned traced_ps[4][$];
  txn_t decoded[$];
  int decoded_beat[$];
  int decoded_byte[$];
  bit decoded_after_pad[$];

  function new();
    errors = 0;
    count_hits = 0;
    for (int i = 0; i < WORDS; i++) begin
      cands[i].delete();
      cands[i].push_back(cand_t'(0));
      pending[i].delete();
      dirty[i] = 0;
    end
    reset_core();
    for (int ch = 0; ch < 4; ch++) begin
      reset_channel(ch);
      traced[ch].delete();
      traced_ps[ch].delete();
    end
  endfunction

  function void fail(string text);
    errors++;
    $display("error: %0.3f ns model: %s", $realtime, text);
  endfunction

  // core reset keeps the banks but clears every core setting
  function void reset_core();
    window_base = '0;
    window_stale = 0;
    seed_running = 0;
    seed_fail_due = 0;
    post = '0;
    for (int w = 0; w < 4; w++) begin
      watch_staged[w] = '0;
      watch_active[w] = '0;
    end
    for (int level = 0; level < 4; level++) begin
      level_staged[level] = '0;
      level_active[level] = '0;
    end
    last_staged = '0;
    last_active = '0;
    seq_armed = 0;
    seq_triggered = 0;
    seq_level = 0;
    seq_counted = 0;
  endfunction

  function void reset_channel(int ch);
    for (int k = 0; k < C; k++) begin
      cmp[ch][k] = '0;
    end
    trace_filt[ch] = '0;
    trace_hits[ch] = '0;
  endfunction

  // top register writes
  function void top_write(logic [15:0] addr, logic [31:0] data);
    int unit;
    int field;
    if (addr == REG_WINDOW) begin
      move_window(data);
    end else if (addr == REG_POST) begin
      post = data[15:0];
    end else if (addr == REG_STATUS) begin
      if (data[ST_SEED_FAILED]) begin
        seed_fail_due = 0;
        seed_running = 0;
      end
    end else if (addr == REG_CTRL) begin
      if (data[CTRL_SEED_START]) begin
        seed_running = 1;
      end
      if (data[CTRL_COMMIT]) begin
        commit();
      end
      if (data[CTRL_ARM]) begin
        seq_arm();
      end
    end else if (addr >= REG_WATCH && addr < REG_WATCH + 16'h20) begin
      unit = int'(addr - REG_WATCH) / 8;
      field = int'(addr - REG_WATCH) % 8;
      case (field)
        WATCH_RNG: begin
          watch_staged[unit].lo = data[10:0];
          watch_staged[unit].hi = data[26:16];
        end
        WATCH_VLO: watch_staged[unit].value[31:0] = data;
        WATCH_VHI: watch_staged[unit].value[63:32] = data;
        WATCH_MLO: watch_staged[unit].mask[31:0] = data;
        WATCH_MHI: watch_staged[unit].mask[63:32] = data;
        WATCH_CTL: watch_staged[unit].enable = data[0];
        default: ;
      endcase
    end else if (addr >= REG_SEQ && addr < REG_SEQ + 16'h10) begin
      logic [63:0] wide;
      unit = int'(addr - REG_SEQ) / 4;
      field = int'(addr - REG_SEQ) % 4;
      wide = 64'(level_staged[unit].hitsel);
      case (field)
        SEQ_WSEL: level_staged[unit].wsel = data[3:0];
        SEQ_HLO: wide[31:0] = data;
        SEQ_HHI: wide[63:32] = data;
        SEQ_CNT: level_staged[unit].count = data[15:0];
        default: ;
      endcase
      level_staged[unit].hitsel = wide[HITS_W-1:0];
    end else if (addr == REG_SEQ_CTRL) begin
      last_staged = data[1:0];
    end
  endfunction

  // The shadow belongs to the old window after a move, so a write that changes
  // WINDOW_BASE makes it stale and fails a running seed.
  function void move_window(logic [31:0] data);
    if (data[31:14] != window_base[31:14]) begin
      window_stale = 1;
      window_moved = $realtime;
      if (seed_running) begin
        seed_running = 0;
        seed_fail_due = 1;
      end
    end
    window_base = {data[31:14], 14'b0};
  endfunction

  // check a STATUS read against the bits that must be set
  function void check_status(logic [31:0] value);
    if (window_stale && !value[ST_SHADOW_STALE]) begin
      fail($sformatf("STATUS %08h: SHADOW_STALE is 0, but WINDOW_BASE moved at %0.3f ns and no seed of the new window has ended since",
                     value, window_moved));
    end
    if (seed_fail_due && (!value[ST_SEED_FAILED] || value[ST_SEED_ACTIVE])) begin
      fail($sformatf("STATUS %08h: a seed was running when WINDOW_BASE moved at %0.3f ns, so SEED_FAILED must be 1 and SEED_ACTIVE 0",
                     value, window_moved));
    end
  endfunction

  // expected read data of a writable top register
  function logic [31:0] top_readback(logic [15:0] addr);
    int unit;
    int field;
    logic [31:0] value;
    value = '0;
    if (addr == REG_WINDOW) begin
      value = window_base;
    end else if (addr == REG_POST) begin
      value = {16'b0, post};
    end else if (addr >= REG_WATCH && addr < REG_WATCH + 16'h20) begin
      unit = int'(addr - REG_WATCH) / 8;
      field = int'(addr - REG_WATCH) % 8;
      case (field)
        WATCH_RNG: value = {5'b0, watch_staged[unit].hi, 5'b0, watch_staged[unit].lo};
        WATCH_VLO: value = watch_staged[unit].value[31:0];
        WATCH_VHI: value = watch_staged[unit].value[63:32];
        WATCH_MLO: value = watch_staged[unit].mask[31:0];
        WATCH_MHI: value = watch_staged[unit].mask[63:32];
        WATCH_CTL: value = {31'b0, watch_staged[unit].enable};
        default: value = '0;
      endcase
    end else if (addr >= REG_SEQ && addr < REG_SEQ + 16'h10) begin
      logic [63:0] wide;
      unit = int'(addr - REG_SEQ) / 4;
      field = int'(addr - REG_SEQ) % 4;
      wide = 64'(level_staged[unit].hitsel);
      case (field)
        SEQ_WSEL: value = {28'b0, level_staged[unit].wsel};
        SEQ_HLO: value = wide[31:0];
        SEQ_HHI: value = wide[63:32];
        SEQ_CNT: value = {16'b0, level_staged[unit].count};
        default: value = '0;
      endcase
    end else if (addr == REG_SEQ_CTRL) begin
      value = {30'b0, last_staged};
    end
    return value;
  endfunction

  function void commit();
    for (int w = 0; w < 4; w++) begin
      watch_active[w] = watch_staged[w];
    end
    for (int level = 0; level < 4; level++) begin
      level_active[level] = level_staged[level];
    end
    last_active = last_staged;
  endfunction

  // channel register writes
  function void channel_write(int ch, logic [7:0] addr, logic [31:0] data);
    int unit;
    int field;
    if (addr == CH_TRACE_FILT) begin
      trace_filt[ch] = data;
    end else if (addr == CH_TRACE_HITS) begin
      trace_hits[ch] = data[C-1:0];
    end else if (addr >= CH_CMP && int'(addr) < int'(CH_CMP) + 8 * C) begin
      unit = int'(addr - CH_CMP) / 8;
      field = int'(addr - CH_CMP) % 8;
      case (field)
        CMP_LO: cmp[ch][unit].lo = data;
        CMP_HI: cmp[ch][unit].hi = data;
        CMP_VLO: cmp[ch][unit].value[31:0] = data;
        CMP_VHI: cmp[ch][unit].value[63:32] = data;
        CMP_MLO: cmp[ch][unit].mask[31:0] = data;
        CMP_MHI: cmp[ch][unit].mask[63:32] = data;
        CMP_CTL: cmp[ch][unit].ctl = data;
        default: ;
      endcase
    end
  endfunction

  // expected read data of a channel register
  function logic [31:0] channel_readback(int ch, logic [7:0] addr);
    int unit;
    int field;
    logic [31:0] value;
    value = '0;
    if (addr == CH_INFO) begin
      value = 32'(C);
    end else if (addr == CH_TRACE_FILT) begin
      value = trace_filt[ch] & 32'h8000_FFFF;
    end else if (addr == CH_TRACE_HITS) begin
      value = 32'(trace_hits[ch]);
    end else if (addr >= CH_CMP && int'(addr) < int'(CH_CMP) + 8 * C) begin
      unit = int'(addr - CH_CMP) / 8;
      field = int'(addr - CH_CMP) % 8;
      case (field)
        CMP_LO: value = cmp[ch][unit].lo;
        CMP_HI: value = cmp[ch][unit].hi;
        CMP_VLO: value = cmp[ch][unit].value[31:0];
        CMP_VHI: value = cmp[ch][unit].value[63:32];
        CMP_MLO: value = cmp[ch][unit].mask[31:0];
        CMP_MHI: value = cmp[ch][unit].mask[63:32];
        CMP_CTL: value = cmp[ch][unit].ctl & 32'h8000_FFFF;
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  // comparators
  function logic [C-1:0] cmp_hits(int ch, txn_t t);
    logic [C-1:0] hits;
    for (int k = 0; k < C; k++) begin
      hits[k] = cmp[ch][k].ctl[31]
        && t.addr >= cmp[ch][k].lo
        && t.addr <= cmp[ch][k].hi
        && ((t.data ^ cmp[ch][k].value) & cmp[ch][k].mask) == 64'b0
        && cmp[ch][k].ctl[t.cmd];
    end
    return hits;
  endfunction

  function bit is_traced(int ch, txn_t t, logic [C-1:0] hits);
    return trace_filt[ch][t.cmd] && (trace_filt[ch][31] || (hits & trace_hits[ch]) != '0);
  endfunction

  // watches on a merged word
  function logic [3:0] watch_vector(int index, logic [63:0] word);
    logic [3:0] hits;
    for (int w = 0; w < 4; w++) begin
      hits[w] = watch_active[w].enable
        && index >= int'(watch_active[w].lo)
        && index <= int'(watch_active[w].hi)
        && ((word ^ watch_active[w].value) & watch_active[w].mask) == 64'b0;
    end
    return hits;
  endfunction

  // sequencer
  function void seq_arm();
    seq_armed = 1;
    seq_triggered = 0;
    seq_level = 0;
    seq_counted = 0;
  endfunction

  // one core cycle of the sequencer; returns the trig_out pulses
  function logic [3:0] seq_step(logic [3:0] watches, logic [HITS_W-1:0] hits);
    logic [3:0] pulses;
    int target;
    pulses = '0;
    if (seq_armed && !seq_triggered) begin
      if ((watches & level_active[seq_level].wsel) != '0 || (hits & level_active[seq_level].hitsel) != '0) begin
        seq_counted++;
        target = (level_active[seq_level].count == 16'd0) ? 1 : int'(level_active[seq_level].count);
        if (seq_counted >= target) begin
          pulses[seq_level] = 1'b1;
          if (seq_level == int'(last_active)) begin
            seq_triggered = 1;
          end else begin
            seq_level++;
            seq_counted = 0;
          end
        end
      end
    end
    return pulses;
  endfunction

  // Watch hits of one event: the merged word of a WRITE or the word of a READ
  // inside the window. A word whose value the model does not know is refused
  // unless no watch that covers it looks at any of its bits.
  function logic [3:0] event_watches(txn_t t);
    int index;
    bit known;
    logic [63:0] word;
    logic [63:0] mask;
    if (!in_window(t.addr) || !(t.cmd == CMD_READ || t.cmd == CMD_WRITE)) begin
      return 4'b0;
    end
    index = word_of(t.addr);
    known = known_value(index, word);
    if (t.cmd == CMD_WRITE) begin
      mask = byte_mask(t.be);
      word = (word & ~mask) | (t.data & mask);
      known = known || t.be == 8'hFF;
    end
    for (int w = 0; w < 4; w++) begin
      if (!known && watch_active[w].enable && index >= int'(watch_active[w].lo) && index <= int'(watch_active[w].hi)
          && watch_active[w].mask != 64'b0) begin
        fail($sformatf("watch %0d on word %0d cannot be predicted, since the word is not known", w, index));
      end
    end
    return watch_vector(index, word);
  endfunction

  // One event's comparator hits and watch hits count in the same sequencer
  // step, and a channel's events count in the order in which it captured them,
  // so call this once for each event, in capture order.
  function logic [3:0] event_step(int ch, txn_t t);
    logic [HITS_W-1:0] hits;
    hits = '0;
    hits[ch * C +: C] = cmp_hits(ch, t);
    return seq_step(event_watches(t), hits);
  endfunction

  // shadow window
  function bit in_window(logic [31:0] addr);
    return addr[31:14] == window_base[31:14];
  endfunction

  function int word_of(logic [31:0] addr);
    return int'(addr[13:3]);
  endfunction

  // a transaction captured at a channel port
  function logic [C-1:0] capture(int ch, txn_t t, bit maybe, realtime captured);
    logic [C-1:0] hits;
    op_t op;
    int index;
    hits = cmp_hits(ch, t);
    if (t.cmd == CMD_SEED && in_window(t.addr) && word_of(t.addr) == WORDS - 1) begin
      seed_running = 0;
      window_stale = 0;
    end
    if (!maybe && is_traced(ch, t, hits)) begin
      traced[ch].push_back(t);
      traced_ps[ch].push_back(int'(captured * 1000.0));
    end
    if (in_window(t.addr) && (t.cmd == CMD_READ || t.cmd == CMD_WRITE || t.cmd == CMD_SEED)) begin
      index = word_of(t.addr);
      op.channel = 2'(ch);
      op.maybe = maybe;
      op.cmd = t.cmd;
      op.data = t.data;
      op.be = t.be;
      op.time_ns = int'(captured);
      pending[index].push_back(op);
      dirty[index] = 1;
    end
    return hits;
  endfunction

  // ops of a channel from a time on may have been lost
  function void mark_maybe(int ch, int unsigned since_ns);
    for (int i = 0; i < WORDS; i++) begin
      if (dirty[i]) begin
        foreach (pending[i][n]) begin
          if (int'(pending[i][n].channel) == ch && pending[i][n].time_ns >= since_ns) begin
            pending[i][n].maybe = 1'b1;
          end
        end
      end
    end
  endfunction

  // the newest ops of a channel were lost
  function void drop_newest(int ch, int count);
    int best_word;
    int best_slot;
    int unsigned best_time;
    for (int r = 0; r < count; r++) begin
      best_word = -1;
      best_slot = -1;
      best_time = 0;
      for (int i = 0; i < WORDS; i++) begin
        if (dirty[i]) begin
          foreach (pending[i][n]) begin
            if (int'(pending[i][n].channel) == ch && (best_word < 0 || pending[i][n].time_ns >= best_time)) begin
              best_word = i;
              best_slot = n;
              best_time = pending[i][n].time_ns;
            end
          end
        end
      end
      if (best_word >= 0) begin
        pending[best_word].delete(best_slot);
      end
    end
  endfunction

  // forget a word until it is written in full or read back
  function void forget(int index);
    cands[index].delete();
    cands[index].push_back(cand_t'(0));
    pending[index].delete();
    dirty[index] = 0;
  endfunction

  function cand_t apply(cand_t start, op_t op, int index);
    cand_t next;
    logic [63:0] mask;
    next = start;
    if (op.cmd == CMD_WRITE) begin
      mask = byte_mask(op.be);
      next.value = (start.value & ~mask) | (op.data & mask);
      next.known = start.known | op.be;
      if (count_hits && next.known == 8'hFF && watch_vector(index, next.value) != 4'b0 && next.hits != 8'hFF) begin
        next.hits = next.hits + 8'd1;
      end
    end else if (op.cmd == CMD_READ) begin
      if (count_hits && start.known == 8'hFF && watch_vector(index, start.value) != 4'b0 && next.hits != 8'hFF) begin
        next.hits = next.hits + 8'd1;
      end
    end else if (op.cmd == CMD_SEED) begin
      next.value = op.data;
      next.known = 8'hFF;
    end
    next.value = next.value & byte_mask(next.known);
    return next;
  endfunction

  // settle one word over every order of its channels' ops
  function void resolve(int index);
    op_t lists[4][$];
    int sizes[4];
    int strides[4];
    int positions[4];
    int total;
    int last_full;
    bit fits;
    bit seen;
    int target;
    cand_t choices[2];
    cand_t current[$];
    cand_t reached[$];
    cand_t states[int][$];
    cand_t result[$];
    op_t op;
    for (int ch = 0; ch < 4; ch++) begin
      lists[ch].delete();
    end
    foreach (pending[index][n]) begin
      lists[pending[index][n].channel].push_back(pending[index][n]);
    end

    // drop ops that a later certain full write hides, unless hits are counted
    if (!count_hits) begin
      for (int ch = 0; ch < 4; ch++) begin
        op_t kept[$];
        last_full = -1;
        foreach (lists[ch][n]) begin
          if (!lists[ch][n].maybe && (lists[ch][n].cmd == CMD_SEED || (lists[ch][n].cmd == CMD_WRITE && lists[ch][n].be == 8'hFF))) begin
            last_full = n;
          end
        end
        kept.delete();
        foreach (lists[ch][n]) begin
          if (n >= last_full && lists[ch][n].cmd != CMD_READ) begin
            kept.push_back(lists[ch][n]);
          end
        end
        lists[ch] = kept;
      end
    end

    total = 1;
    for (int ch = 0; ch < 4; ch++) begin
      sizes[ch] = lists[ch].size();
      strides[ch] = total;
      total = total * (sizes[ch] + 1);
    end
    if (total > 40000) begin
      $display("note: word %0d has %0d orders to follow, so it is no longer checked", index, total);
      forget(index);
      return;
    end

    // walk the order lattice from the empty prefix
    fits = 1;
    states[0] = cands[index];
    for (int key = 0; key < total - 1 && fits; key++) begin
      if (!states.exists(key)) begin
        continue;
      end
      for (int ch = 0; ch < 4; ch++) begin
        positions[ch] = (key / strides[ch]) % (sizes[ch] + 1);
      end
      current = states[key];
      foreach (current[n]) begin
        for (int ch = 0; ch < 4; ch++) begin
          if (positions[ch] < sizes[ch]) begin
            op = lists[ch][positions[ch]];
            target = key + strides[ch];
            choices[0] = apply(current[n], op, index);
            choices[1] = current[n];
            reached.delete();
            if (states.exists(target)) begin
              reached = states[target];
            end

            // a lost op leaves the word as it was
            for (int c = 0; c < (op.maybe ? 2 : 1); c++) begin
              seen = 0;
              foreach (reached[m]) begin
                if (reached[m] == choices[c]) begin
                  seen = 1;
                end
              end
              if (!seen) begin
                reached.push_back(choices[c]);
              end
            end
            if (reached.size() > 512) begin
              fits = 0;
            end
            states[target] = reached;
          end
        end
      end
      states.delete(key);
    end
    if (!fits) begin
      $display("note: word %0d has too many possible values, so it is no longer checked", index);
      forget(index);
      return;
    end
    result = states[total - 1];
    cands[index] = result;
    pending[index].delete();
    dirty[index] = 0;
  endfunction

  function void settle();
    for (int i = 0; i < WORDS; i++) begin
      if (dirty[i]) begin
        resolve(i);
      end
    end
  endfunction

  // compare an image read with the possible values; a match becomes the word
  function bit check_word(int index, logic [63:0] observed);
    bit matched;
    cand_t word;
    if (dirty[index]) begin
      resolve(index);
    end
    matched = 0;
    hits_found.delete();
    foreach (cands[index][n]) begin
      if (((cands[index][n].value ^ observed) & byte_mask(cands[index][n].known)) == 64'b0) begin
        matched = 1;
        hits_found.push_back(int'(cands[index][n].hits));
      end
    end
    if (!matched) begin
      fail($sformatf("word %0d reads %016h, which no order of the captured requests gives", index, observed));
      foreach (cands[index][n]) begin
        if (n < 6) begin
          $display("       possible %016h known bytes %02h", cands[index][n].value, cands[index][n].known);
        end
      end
    end
    word.value = observed;
    word.known = 8'hFF;
    word.hits = 8'h00;
    cands[index].delete();
    cands[index].push_back(word);
    return matched;
  endfunction

  // the one value of a settled word, if it has one
  function bit known_value(int index, output logic [63:0] value);
    if (dirty[index]) begin
      resolve(index);
    end
    value = cands[index][0].value;
    return cands[index].size() == 1 && cands[index][0].known == 8'hFF;
  endfunction

  // decode a ring from one of its restart beats
  function int decode_ring(logic [127:0] beats[$], int start, int ring);
    logic [23:0] dict[16];
    bit dict_valid[16];
    int pointer;
    int count;
    int group_end;
    int cursor;
    int limit;
    int failures;
    int head_beat;
    int head_byte;
    int length;
    logic [7:0] head;
    logic [7:0] bytes[16];
    logic [7:0] present;
    txn_t record;
    bit stop;
    bit padded;
    decoded.delete();
    decoded_beat.delete();
    decoded_byte.delete();
    decoded_after_pad.delete();
    failures = 0;
    count = beats.size();
    limit = count * 16;
    stop = 0;
    for (int group = start; group < count && !stop; group += GROUP_BEATS) begin
      if (beats[group][7:0] != RESTART_MARK) begin
        fail($sformatf("ring %0d beat %0d: restart marker missing (byte 0 is %02h)", ring, group, beats[group][7:0]));
        return failures + 1;
      end
      for (int e = 0; e < 16; e++) begin
        dict_valid[e] = 0;
        dict[e] = '0;
      end
      pointer = 0;
      padded = 0;
      group_end = (group + GROUP_BEATS) * 16;
      cursor = group * 16 + 1;
      while (cursor < group_end && cursor < limit && !stop) begin
        head = beats[cursor / 16][8 * (cursor % 16) +: 8];

        // skip padding to the next beat
        if (head == 8'h00) begin
          cursor = (cursor / 16 + 1) * 16;
          padded = 1;
          continue;
        end
        if ((head[7:6] != 2'd1 && head[7:6] != 2'd2) || head[5:4] != 2'b00) begin
          fail($sformatf("ring %0d beat %0d byte %0d: %02h is no record head", ring, cursor / 16, cursor % 16, head));
          failures++;
          stop = 1;
          break;
        end

        // gather the record, which may run on into the next beat
        head_beat = cursor / 16;
        head_byte = cursor % 16;
        if (cursor + 3 > limit) begin
          stop = 1;
          break;
        end
        present = beats[(cursor + 2) / 16][8 * ((cursor + 2) % 16) +: 8];
        length = ((head[7:6] == 2'd1) ? 5 : 7) + ones8(present);
        if (cursor + length > group_end && group_end <= limit) begin
          fail($sformatf("ring %0d beat %0d: record runs into the next group", ring, head_beat));
          failures++;
          stop = 1;
          break;
        end
        if (cursor + length > limit) begin
          stop = 1;
          break;
        end
        for (int b = 0; b < length; b++) begin
          bytes[b] = beats[(cursor + b) / 16][8 * ((cursor + b) % 16) +: 8];
        end
        cursor += length;

        // rebuild the address through the dictionary
        record.cmd = head[3:0];
        record.be = bytes[1];
        if (head[7:6] == 2'd1) begin
          if (bytes[3][7:4] != 4'b0) begin
            fail($sformatf("ring %0d beat %0d: index byte %02h", ring, head_beat, bytes[3]));
            failures++;
          end
          if (!dict_valid[bytes[3][3:0]]) begin
            fail($sformatf("ring %0d beat %0d: index %0d names an empty entry", ring, head_beat, bytes[3][3:0]));
            failures++;
          end
          record.addr = {dict[bytes[3][3:0]], bytes[4]};
        end else begin
          record.addr = {bytes[6], bytes[5], bytes[4], bytes[3]};
          for (int e = 0; e < 16; e++) begin
            if (dict_valid[e] && dict[e] == record.addr[31:8]) begin
              fail($sformatf("ring %0d beat %0d: literal record for %08h, which entry %0d holds", ring, head_beat, record.addr, e));
              failures++;
            end
          end
          dict[pointer] = record.addr[31:8];
          dict_valid[pointer] = 1;
          pointer = (pointer + 1) % 16;
        end

        // restore the suppressed zero bytes
        record.data = '0;
        length = (head[7:6] == 2'd1) ? 5 : 7;
        for (int k = 0; k < 8; k++) begin
          if (present[k]) begin
            if (bytes[length] == 8'h00) begin
              fail($sformatf("ring %0d beat %0d: byte %0d is marked present but is zero", ring, head_beat, k));
              failures++;
            end
            record.data[8 * k +: 8] = bytes[length];
            length++;
          end
        end
        decoded.push_back(record);
        decoded_beat.push_back(head_beat);
        decoded_byte.push_back(head_byte);
        decoded_after_pad.push_back(padded);
        padded = 0;
      end
    end
    return failures;
  endfunction

  // place the decoded records in a channel's traced stream
  function int match_stream(int ch, bit to_end);
    int found;
    int first;
    bit same;
    found = -1;
    if (decoded.size() == 0 || decoded.size() > traced[ch].size()) begin
      return -1;
    end
    first = traced[ch].size() - decoded.size();
    for (int j = first; j >= 0 && found < 0; j--) begin
      same = 1;
      for (int n = 0; n < decoded.size() && same; n++) begin
        same = (decoded[n] == traced[ch][j + n]);
      end
      if (same) begin
        found = j;
      end
      if (to_end) begin
        break;
      end
    end
    return found;
  endfunction

  function int find_decoded(txn_t t);
    foreach (decoded[n]) begin
      if (decoded[n] == t) begin
        return n;
      end
    end
    return -1;
  endfunction

endclass
