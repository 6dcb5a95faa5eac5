// Top register file
module tru_regfile
  import tru_pkg::*;
#(
  localparam int WATCH_REGS = 6
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        access_start,
  input  logic                                        access_we,
  input  logic [REG_ADDR_W-1:0]                       access_addr,
  input  logic [REG_DATA_W-1:0]                       access_wdata,
  output logic                                        access_busy,
  output logic                                        access_done,
  output logic [REG_DATA_W-1:0]                       access_rdata,
  input  logic                                        armed,
  input  logic                                        triggered,
  input  logic                                        frozen,
  input  logic                                        drained,
  input  logic                                        seed_active,
  input  logic                                        seed_done,
  input  logic                                        seed_failed,
  input  logic [CHANNELS-1:0]                         ch_down,
  input  logic [CHANNELS-1:0]                         ch_unavailable,
  input  logic [CHANNELS-1:0]                         evt_dropped,
  input  logic                                        perf_cycle,
  input  logic [2:0]                                  perf_writes,
  output logic                                        event_hold,
  output logic [31:14]                                window_base,
  output logic                                        seed_start,
  output logic                                        seed_abort,
  output logic [WATCHES-1:0]                          watch_enable,
  output logic [WATCHES-1:0][WORD_INDEX_W-1:0]        watch_lo,
  output logic [WATCHES-1:0][WORD_INDEX_W-1:0]        watch_hi,
  output logic [WATCHES-1:0][DATA_W-1:0]              watch_value,
  output logic [WATCHES-1:0][DATA_W-1:0]              watch_mask,
  output logic [WATCHES*WATCH_REGS-1:0]               watch_write,
  output logic [REG_DATA_W-1:0]                       watch_wdata,
  output logic                                        watch_commit,
  output logic                                        img_req,
  output logic [WORD_INDEX_W-1:0]                     img_index,
  input  logic                                        img_ack,
  input  logic [DATA_W-1:0]                           img_data,
  output logic [LEVELS-1:0][WATCHES-1:0]              level_watch_sel,
  output logic [LEVELS-1:0][CHANNELS*COMPARATORS-1:0] level_hit_sel,
  output logic [LEVELS-1:0][15:0]                     level_count,
  output logic [1:0]                                  last_level,
  output logic [15:0]                                 trace_post,
  output logic                                        arm,
  output logic [CHANNELS-1:0]                         csr_req,
  output logic                                        csr_we,
  output logic [CSR_ADDR_W-1:0]                       csr_addr,
  output logic [REG_DATA_W-1:0]                       csr_wdata,
  input  logic [CHANNELS-1:0]                         csr_ack,
  input  logic [CHANNELS-1:0][REG_DATA_W-1:0]         csr_rdata,
  input  logic [CHANNELS-1:0]                         csr_err
);

  localparam int HIT_W = CHANNELS * COMPARATORS;
  localparam logic [31:0] ID_VALUE = 32'h5452_5531;

  // one select per top register, fixed ones first
  localparam int SELECT_ID = 0;
  localparam int SELECT_CTRL = 1;
  localparam int SELECT_STATUS = 2;
  localparam int SELECT_WINDOW = 3;
  localparam int SELECT_PERF_CYC = 4;
  localparam int SELECT_PERF_WR = 5;
  localparam int SELECT_POST = 6;
  localparam int SELECT_SEQ_CTRL = 7;
  localparam int SELECT_WATCH = 8;
  localparam int SELECT_LEVEL = SELECT_WATCH + WATCH_REGS * WATCHES;
  localparam int LEVEL_REGS = 4;
  localparam int SELECTS = SELECT_LEVEL + LEVEL_REGS * LEVELS;

  function automatic logic [REG_DATA_W-1:0] pick(input logic selected, input logic [REG_DATA_W-1:0] value);
    return {REG_DATA_W{selected}} & value;
  endfunction

  typedef enum logic [1:0] {
    FILE_IDLE,
    FILE_EXEC,
    FILE_CHANNEL,
    FILE_IMAGE
  } file_state_t;

  file_state_t                        file_state;
  logic                               top_hit;
  logic                               image_hit;
  logic                               channel_hit;
  logic [7:0]                         index;
  logic                               top_write;
  logic [SELECTS-1:0]                 register_decode;
  logic [SELECTS-1:0]                 register_select;
  logic [REG_DATA_W-1:0]              read_value;
  logic [REG_DATA_W-1:0]              image_upper;

  // channel answer port registers
  logic [CHANNELS-1:0]                answer_ack;
  logic                               answer_err;
  logic [REG_DATA_W-1:0]              answer_rdata;
  logic [REG_DATA_W-1:0]              answer_mux;

  // partition status port registers
  logic [CHANNELS-1:0]                down_seen;
  logic [CHANNELS-1:0]                unavailable_seen;
  logic [CHANNELS-1:0]                dropped_seen;

  // control and status
  logic                               arm_request;
  logic                               commit;
  logic                               perf_clear;
  logic                               window_moved;
  logic                               shadow_stale;
  logic                               seed_failed_flag;
  logic [CHANNELS-1:0]                ch_reset_flag;
  logic [CHANNELS-1:0]                ch_err_flag;
  logic [31:0]                        perf_cyc;
  logic [31:0]                        perf_wr;

  // staged settings
  logic [WATCHES-1:0]                 stage_enable;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0] stage_lo;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0] stage_hi;
  logic [WATCHES-1:0][DATA_W-1:0]     stage_value;
  logic [WATCHES-1:0][DATA_W-1:0]     stage_mask;
  logic [LEVELS-1:0][WATCHES-1:0]     stage_watch_sel;
  logic [LEVELS-1:0][HIT_W-1:0]       stage_hit_sel;
  logic [LEVELS-1:0][15:0]            stage_count;
  logic [1:0]                         stage_last;
  logic [LEVELS-1:0][63:0]            hit_sel_wide;

  assign index = access_addr[7:0];
  assign top_write = (file_state == FILE_EXEC) && top_hit && access_we;

  // reuse the held access fields for the bridges and the image slot
  assign csr_we = access_we;
  assign csr_addr = access_addr[CSR_ADDR_W-1:0];
  assign csr_wdata = access_wdata;
  assign img_index = access_addr[WORD_INDEX_W:1];

  // widen the hit selects to two 32-bit registers
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      hit_sel_wide[level] = 64'(stage_hit_sel[level]);
    end
  end

  // pick the answer of the channel that acknowledged
  always_comb begin
    answer_mux = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (csr_ack[channel]) begin
        answer_mux = answer_mux | csr_rdata[channel];
      end
    end
  end

  // sample the partition outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ack <= '0;
      answer_err <= 1'b0;
      answer_rdata <= '0;
      down_seen <= '0;
      unavailable_seen <= '0;
      dropped_seen <= '0;
    end else begin
      answer_ack <= csr_ack;
      answer_err <= |(csr_ack & csr_err);
      answer_rdata <= answer_mux;
      down_seen <= ch_down;
      unavailable_seen <= ch_unavailable;
      dropped_seen <= evt_dropped;
    end
  end

  // fail a seed on a down channel, a lost event or a window move
  assign seed_abort = |down_seen || |dropped_seen || window_moved;

  // decode the register address
  always_comb begin
    register_decode = '0;
    register_decode[SELECT_ID] = index == 8'h00;
    register_decode[SELECT_CTRL] = index == 8'h01;
    register_decode[SELECT_STATUS] = index == 8'h02;
    register_decode[SELECT_WINDOW] = index == 8'h03;
    register_decode[SELECT_PERF_CYC] = index == 8'h04;
    register_decode[SELECT_PERF_WR] = index == 8'h05;
    register_decode[SELECT_POST] = index == 8'h06;
    register_decode[SELECT_SEQ_CTRL] = index == 8'h50;
    for (int watch = 0; watch < WATCHES; watch++) begin
      for (int offset = 0; offset < WATCH_REGS; offset++) begin
        register_decode[SELECT_WATCH + WATCH_REGS * watch + offset] = index == 8'(8'h10 + 8 * watch + offset);
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int offset = 0; offset < LEVEL_REGS; offset++) begin
        register_decode[SELECT_LEVEL + LEVEL_REGS * level + offset] = index == 8'(8'h40 + 4 * level + offset);
      end
    end
  end

  // Register the decoded address in the cycle that starts the access, while
  // access_addr is already valid, so that the read mux and the write enables
  // of the next cycle start from one flop each.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_select <= '0;
    end else if (access_start) begin
      register_select <= register_decode;
    end
  end

  // Read the selected register as an AND-OR over the one-hot selects. Each
  // term is formed in place, because a wire that only renames a register's
  // outputs would lend its name to those flops in synthesis.
  always_comb begin
    read_value = '0;
    read_value = read_value | pick(register_select[SELECT_ID], ID_VALUE);
    read_value = read_value | pick(register_select[SELECT_CTRL], {31'b0, event_hold});
    read_value = read_value | pick(register_select[SELECT_STATUS], {8'b0, down_seen, unavailable_seen,
                                   ch_err_flag, ch_reset_flag, 1'b0, drained, frozen, triggered, armed,
                                   seed_failed_flag, seed_active, shadow_stale});
    read_value = read_value | pick(register_select[SELECT_WINDOW], {window_base, 14'b0});
    read_value = read_value | pick(register_select[SELECT_PERF_CYC], perf_cyc);
    read_value = read_value | pick(register_select[SELECT_PERF_WR], perf_wr);
    read_value = read_value | pick(register_select[SELECT_POST], {16'b0, trace_post});
    read_value = read_value | pick(register_select[SELECT_SEQ_CTRL], {30'b0, stage_last});
    for (int watch = 0; watch < WATCHES; watch++) begin
      read_value = read_value | pick(register_select[SELECT_WATCH + WATCH_REGS * watch],
                                     {5'b0, stage_hi[watch], 5'b0, stage_lo[watch]});
      read_value = read_value | pick(register_select[SELECT_WATCH + WATCH_REGS * watch + 1], stage_value[watch][31:0]);
      read_value = read_value | pick(register_select[SELECT_WATCH + WATCH_REGS * watch + 2], stage_value[watch][63:32]);
      read_value = read_value | pick(register_select[SELECT_WATCH + WATCH_REGS * watch + 3], stage_mask[watch][31:0]);
      read_value = read_value | pick(register_select[SELECT_WATCH + WATCH_REGS * watch + 4], stage_mask[watch][63:32]);
      read_value = read_value | pick(register_select[SELECT_WATCH + WATCH_REGS * watch + 5], {31'b0, stage_enable[watch]});
    end
    for (int level = 0; level < LEVELS; level++) begin
      read_value = read_value | pick(register_select[SELECT_LEVEL + LEVEL_REGS * level], {28'b0, stage_watch_sel[level]});
      read_value = read_value | pick(register_select[SELECT_LEVEL + LEVEL_REGS * level + 1], hit_sel_wide[level][31:0]);
      read_value = read_value | pick(register_select[SELECT_LEVEL + LEVEL_REGS * level + 2], hit_sel_wide[level][63:32]);
      read_value = read_value | pick(register_select[SELECT_LEVEL + LEVEL_REGS * level + 3], {16'b0, stage_count[level]});
    end
  end

  // sequence each access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      file_state <= FILE_IDLE;
      access_busy <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
      top_hit <= 1'b0;
      image_hit <= 1'b0;
      channel_hit <= 1'b0;
      csr_req <= '0;
      img_req <= 1'b0;
      image_upper <= '0;
    end else begin
      access_done <= 1'b0;
      csr_req <= '0;
      img_req <= 1'b0;

      case (file_state)
        FILE_IDLE: begin
          if (access_start) begin
            access_busy <= 1'b1;
            top_hit <= access_addr[15:8] == 8'h00;
            image_hit <= access_addr[15:12] == 4'h1;
            channel_hit <= access_addr[15:10] == 6'b0100_00;
            file_state <= FILE_EXEC;
          end
        end

        FILE_EXEC: begin
          if (channel_hit) begin
            csr_req[access_addr[9:8]] <= 1'b1;
            file_state <= FILE_CHANNEL;
          end else if (image_hit && !access_we && !access_addr[0]) begin
            img_req <= 1'b1;
            file_state <= FILE_IMAGE;
          end else begin
            if (top_hit) begin
              access_rdata <= read_value;
            end else if (image_hit) begin
              access_rdata <= image_upper;
            end else begin
              access_rdata <= '0;
            end
            access_done <= 1'b1;
            access_busy <= 1'b0;
            file_state <= FILE_IDLE;
          end
        end

        FILE_CHANNEL: begin
          if (|answer_ack) begin
            access_rdata <= answer_rdata;
            access_done <= 1'b1;
            access_busy <= 1'b0;
            file_state <= FILE_IDLE;
          end
        end

        default: begin
          if (img_ack) begin
            access_rdata <= img_data[31:0];
            image_upper <= img_data[63:32];
            access_done <= 1'b1;
            access_busy <= 1'b0;
            file_state <= FILE_IDLE;
          end
        end
      endcase
    end
  end

  // write CTRL, WINDOW and POST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hold <= 1'b0;
      seed_start <= 1'b0;
      arm_request <= 1'b0;
      commit <= 1'b0;
      perf_clear <= 1'b0;
      arm <= 1'b0;
      window_base <= '0;
      window_moved <= 1'b0;
      trace_post <= '0;
    end else begin
      seed_start <= 1'b0;
      arm_request <= 1'b0;
      commit <= 1'b0;
      perf_clear <= 1'b0;
      window_moved <= 1'b0;

      // Arm one cycle after the other actions, so that a CTRL write with both
      // COMMIT and ARM starts the sequencer from the new COUNT of level 0.
      arm <= arm_request;

      if (top_write && register_select[SELECT_CTRL]) begin
        event_hold <= access_wdata[0];
        seed_start <= access_wdata[1];
        arm_request <= access_wdata[2];
        commit <= access_wdata[3];
        perf_clear <= access_wdata[4];
      end
      if (top_write && register_select[SELECT_WINDOW]) begin
        window_base <= access_wdata[31:14];
        window_moved <= access_wdata[31:14] != window_base;
      end
      if (top_write && register_select[SELECT_POST]) begin
        trace_post <= access_wdata[15:0];
      end
    end
  end

  // keep the sticky status bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_stale <= 1'b1;
      seed_failed_flag <= 1'b0;
      ch_reset_flag <= '0;
      ch_err_flag <= '0;
    end else begin
      // clear on a write of 1, and let a new event win
      if (top_write && register_select[SELECT_STATUS]) begin
        seed_failed_flag <= seed_failed_flag && !access_wdata[2];
        ch_reset_flag <= ch_reset_flag & ~access_wdata[11:8];
        ch_err_flag <= ch_err_flag & ~access_wdata[15:12];
      end

      if (seed_failed) begin
        seed_failed_flag <= 1'b1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (down_seen[channel]) begin
          ch_reset_flag[channel] <= 1'b1;
        end
      end
      if (file_state == FILE_CHANNEL && answer_err) begin
        ch_err_flag[access_addr[9:8]] <= 1'b1;
      end

      // a seed overwrites the image, so the image is stale until the seed completes
      if (seed_abort || seed_start || seed_failed) begin
        shadow_stale <= 1'b1;
      end else if (seed_done) begin
        shadow_stale <= 1'b0;
      end
    end
  end

  // count the throughput figure
  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      perf_cyc <= '0;
      perf_wr <= '0;
    end else begin
      perf_cyc <= perf_cyc + 32'(perf_cycle);
      perf_wr <= perf_wr + 32'(perf_writes);
    end
  end

  // pass the watch writes and COMMIT to the east copy
  always_comb begin
    for (int watch = 0; watch < WATCHES; watch++) begin
      for (int offset = 0; offset < WATCH_REGS; offset++) begin
        watch_write[WATCH_REGS * watch + offset] = top_write && register_select[SELECT_WATCH + WATCH_REGS * watch + offset];
      end
    end
  end

  assign watch_wdata = access_wdata;
  assign watch_commit = commit;

  // Write the staged watch settings. This process and the COMMIT copy carry
  // keep, because flat synthesis would merge their flops with the equal ones
  // of the east copy, and Yosys takes keep from a process, not a declaration.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_enable <= '0;
      stage_lo <= '0;
      stage_hi <= '0;
      stage_value <= '0;
      stage_mask <= '0;
    end else begin
      for (int watch = 0; watch < WATCHES; watch++) begin
        if (top_write && register_select[SELECT_WATCH + WATCH_REGS * watch]) begin
          stage_lo[watch] <= access_wdata[WORD_INDEX_W-1:0];
          stage_hi[watch] <= access_wdata[16 +: WORD_INDEX_W];
        end
        if (top_write && register_select[SELECT_WATCH + WATCH_REGS * watch + 1]) begin
          stage_value[watch][31:0] <= access_wdata;
        end
        if (top_write && register_select[SELECT_WATCH + WATCH_REGS * watch + 2]) begin
          stage_value[watch][63:32] <= access_wdata;
        end
        if (top_write && register_select[SELECT_WATCH + WATCH_REGS * watch + 3]) begin
          stage_mask[watch][31:0] <= access_wdata;
        end
        if (top_write && register_select[SELECT_WATCH + WATCH_REGS * watch + 4]) begin
          stage_mask[watch][63:32] <= access_wdata;
        end
        if (top_write && register_select[SELECT_WATCH + WATCH_REGS * watch + 5]) begin
          stage_enable[watch] <= access_wdata[0];
        end
      end
    end
  end

  // write the staged sequencer settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_watch_sel <= '0;
      stage_hit_sel <= '0;
      stage_count <= '0;
      stage_last <= '0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        if (top_write && register_select[SELECT_LEVEL + LEVEL_REGS * level]) begin
          stage_watch_sel[level] <= access_wdata[WATCHES-1:0];
        end
        if (top_write && register_select[SELECT_LEVEL + LEVEL_REGS * level + 1]) begin
          stage_hit_sel[level] <= HIT_W'({hit_sel_wide[level][63:32], access_wdata});
        end
        if (top_write && register_select[SELECT_LEVEL + LEVEL_REGS * level + 2]) begin
          stage_hit_sel[level] <= HIT_W'({access_wdata, hit_sel_wide[level][31:0]});
        end
        if (top_write && register_select[SELECT_LEVEL + LEVEL_REGS * level + 3]) begin
          stage_count[level] <= access_wdata[15:0];
        end
      end
      if (top_write && register_select[SELECT_SEQ_CTRL]) begin
        stage_last <= access_wdata[1:0];
      end
    end
  end

  // copy the staged set to the active set on COMMIT
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_enable <= '0;
      watch_lo <= '0;
      watch_hi <= '0;
      watch_value <= '0;
      watch_mask <= '0;
      level_watch_sel <= '0;
      level_hit_sel <= '0;
      level_count <= '0;
      last_level <= '0;
    end else if (commit) begin
      watch_enable <= stage_enable;
      watch_lo <= stage_lo;
      watch_hi <= stage_hi;
      watch_value <= stage_value;
      watch_mask <= stage_mask;
      level_watch_sel <= stage_watch_sel;
      level_hit_sel <= stage_hit_sel;
      level_count <= stage_count;
      last_level <= stage_last;
    end
  end

endmodule
