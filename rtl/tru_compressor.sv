// Trace compressor
module tru_compressor
  import tru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      txn_valid,
  input  logic [CMD_W-1:0]          txn_cmd,
  input  logic [ADDR_W-1:0]         txn_addr,
  input  logic [DATA_W-1:0]         txn_data,
  input  logic [BE_W-1:0]           txn_be,
  input  logic [BE_W-1:0]           txn_present,
  input  logic [COMPARATORS-1:0]    txn_hit,
  input  logic [2**CMD_W-1:0]       trace_cmd_mask,
  input  logic                      trace_all,
  input  logic [COMPARATORS-1:0]    trace_hits,
  output logic                      rec_valid,
  output logic [BEAT_W-1:0]         rec_data,
  output logic [3:0]                rec_shift,
  output logic                      rec_complete,
  output logic                      rec_marker,
  output logic                      rec_pad_before,
  output logic                      rec_close
);

  function automatic int count_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int TAG_W = ADDR_W - 8;
  localparam int INDEX_W = count_width(DICT_ENTRIES);
  localparam int GROUP_W = count_width(GROUP_BEATS);
  localparam int IDLE_W = count_width(IDLE_CLOSE_CYCLES);
  localparam logic [1:0] KIND_INDEXED = 2'd1;
  localparam logic [1:0] KIND_LITERAL = 2'd2;

  // lookup stage
  logic                     traced;
  logic [TAG_W-1:0]         tag;
  logic [DICT_ENTRIES-1:0]  entry_match;
  logic [2:0]               position [BE_W];
  logic [3:0]               present_count;
  logic [DATA_W-1:0]        packed_data;

  logic                     lookup_valid;
  logic [CMD_W-1:0]         lookup_cmd;
  logic [BE_W-1:0]          lookup_be;
  logic [BE_W-1:0]          lookup_present;
  logic [ADDR_W-1:0]        lookup_addr;
  logic [DATA_W-1:0]        lookup_packed;
  logic [3:0]               lookup_len_indexed;
  logic [3:0]               lookup_len_literal;
  logic [DICT_ENTRIES-1:0]  lookup_match;
  logic                     lookup_same_tag;

  // dictionary
  logic [TAG_W-1:0]         entry_tag [DICT_ENTRIES];
  logic [DICT_ENTRIES-1:0]  entry_valid;
  logic [INDEX_W-1:0]       replace_ptr;
  logic [DICT_ENTRIES-1:0]  replace_select;
  logic [DICT_ENTRIES-1:0]  entry_write;
  logic [DICT_ENTRIES-1:0]  forward_keep;
  logic [DICT_ENTRIES-1:0]  forward_new;

  // decision stage
  logic [DICT_ENTRIES-1:0]  match;
  logic                     hit;
  logic [INDEX_W-1:0]       hit_index;
  logic [3:0]               fill;
  logic [GROUP_W-1:0]       group_beat;
  logic                     fresh;
  logic [IDLE_W-1:0]        idle_count;
  logic                     last_beat;
  logic [4:0]               end_indexed;
  logic [4:0]               end_literal;
  logic                     overflow;
  logic                     restart;
  logic                     indexed;
  logic                     insert;
  logic [3:0]               length;
  logic [3:0]               shift;
  logic [4:0]               end_offset;
  logic                     complete;
  logic                     idle_close;

  logic                     record_valid;
  logic                     record_close;
  logic                     record_indexed;
  logic [INDEX_W-1:0]       record_index;
  logic [3:0]               record_shift;
  logic                     record_complete;
  logic                     record_marker;
  logic                     record_pad_before;
  logic [CMD_W-1:0]         record_cmd;
  logic [BE_W-1:0]          record_be;
  logic [BE_W-1:0]          record_present;
  logic [ADDR_W-1:0]        record_addr;
  logic [DATA_W-1:0]        record_packed;

  // record build
  logic [23:0]              header;

  // select for the trace
  assign traced = txn_valid & trace_cmd_mask[txn_cmd] & (trace_all | |(txn_hit & trace_hits));
  assign tag = txn_addr[ADDR_W-1:8];

  // look up the dictionary as it stands
  always_comb begin
    for (int i = 0; i < DICT_ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] & (entry_tag[i] == tag);
    end
  end

  // Compact the present bytes. A byte that is left out is zero, so every
  // byte can be ORed into the lane of its rank without masking.
  always_comb begin
    position[0] = 3'd0;
    for (int k = 1; k < BE_W; k++) begin
      position[k] = position[k-1] + 3'(txn_present[k-1]);
    end
  end

  assign present_count = 4'(position[BE_W-1]) + 4'(txn_present[BE_W-1]);

  always_comb begin
    packed_data = '0;
    for (int j = 0; j < BE_W; j++) begin
      for (int k = 0; k < BE_W; k++) begin
        if (k >= j && position[k] == 3'(j)) begin
          packed_data[8*j +: 8] = packed_data[8*j +: 8] | txn_data[8*k +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= traced;
    end
  end

  always_ff @(posedge clk) begin
    if (traced) begin
      lookup_cmd <= txn_cmd;
      lookup_be <= txn_be;
      lookup_present <= txn_present;
      lookup_addr <= txn_addr;
      lookup_packed <= packed_data;
      lookup_len_indexed <= 4'd5 + present_count;
      lookup_len_literal <= 4'd7 + present_count;
      lookup_match <= entry_match;
      lookup_same_tag <= tag == lookup_addr[ADDR_W-1:8];
    end
  end

  // The lookup above missed the dictionary change made by the record that
  // was in the decision stage at the same time. Apply that change here: its
  // entry no longer holds the old tag, and holds the new one.
  assign match = (lookup_match & forward_keep) | (lookup_same_tag ? forward_new : '0);
  assign hit = |match;

  always_comb begin
    hit_index = '0;
    for (int i = 0; i < DICT_ENTRIES; i++) begin
      hit_index = hit_index | (match[i] ? INDEX_W'(i) : '0);
    end
  end

  // place the record in its group
  assign last_beat = group_beat == GROUP_W'(GROUP_BEATS - 1);
  assign end_indexed = {1'b0, fill} + {1'b0, lookup_len_indexed};
  assign end_literal = {1'b0, fill} + {1'b0, lookup_len_literal};
  assign overflow = last_beat & ~fresh & (hit ? end_indexed > 5'd16 : end_literal > 5'd16);
  assign restart = fresh | overflow;
  assign indexed = hit & ~restart;
  assign insert = lookup_valid & (restart | ~hit);
  assign length = indexed ? lookup_len_indexed : lookup_len_literal;
  assign shift = restart ? 4'd1 : fill;
  assign end_offset = {1'b0, shift} + {1'b0, length};
  assign complete = end_offset[4];
  assign idle_close = ~lookup_valid & (fill != 4'd0) & (idle_count == IDLE_W'(IDLE_CLOSE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      group_beat <= '0;
      fresh <= 1'b1;
      idle_count <= '0;
    end else if (lookup_valid) begin
      fill <= end_offset[3:0];
      idle_count <= '0;
      fresh <= ~restart & complete & last_beat;
      if (restart) begin
        group_beat <= GROUP_W'(complete);
      end else if (complete) begin
        group_beat <= last_beat ? '0 : group_beat + 1'b1;
      end
    end else if (idle_close) begin
      fill <= 4'd0;
      idle_count <= '0;
      fresh <= last_beat;
      group_beat <= last_beat ? '0 : group_beat + 1'b1;
    end else if (fill != 4'd0) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // update the dictionary
  always_comb begin
    for (int i = 0; i < DICT_ENTRIES; i++) begin
      replace_select[i] = replace_ptr == INDEX_W'(i);
    end
  end

  assign entry_write = insert ? (restart ? DICT_ENTRIES'(1) : replace_select) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      replace_ptr <= '0;
      forward_keep <= '1;
      forward_new <= '0;
    end else if (lookup_valid & restart) begin
      entry_valid <= DICT_ENTRIES'(1);
      replace_ptr <= INDEX_W'(1);
      forward_keep <= '0;
      forward_new <= DICT_ENTRIES'(1);
    end else if (lookup_valid & ~hit) begin
      entry_valid <= entry_valid | replace_select;
      replace_ptr <= replace_ptr + 1'b1;
      forward_keep <= ~replace_select;
      forward_new <= replace_select;
    end else begin
      forward_keep <= '1;
      forward_new <= '0;
    end
  end

  for (genvar i = 0; i < DICT_ENTRIES; i++) begin : gen_entry
    logic             entry_clk;
    logic [TAG_W-1:0] entry_q;

    tru_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lookup_addr[ADDR_W-1:8];
    end

    assign entry_tag[i] = entry_q;
  end

  // register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_close <= 1'b0;
    end else begin
      record_valid <= lookup_valid;
      record_close <= idle_close;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      record_indexed <= indexed;
      record_index <= hit_index;
      record_shift <= shift;
      record_complete <= complete;
      record_marker <= restart;
      record_pad_before <= overflow;
      record_cmd <= lookup_cmd;
      record_be <= lookup_be;
      record_present <= lookup_present;
      record_addr <= lookup_addr;
      record_packed <= lookup_packed;
    end
  end

  // build the record, zero beyond its length
  assign header = {record_present, record_be, record_indexed ? KIND_INDEXED : KIND_LITERAL, 2'b00, record_cmd};

  always_comb begin
    if (record_indexed) begin
      rec_data = {24'd0, record_packed, record_addr[7:0], 4'd0, record_index, header};
    end else begin
      rec_data = {8'd0, record_packed, record_addr, header};
    end
  end

  assign rec_valid = record_valid;
  assign rec_close = record_close;
  assign rec_shift = record_shift;
  assign rec_complete = record_complete;
  assign rec_marker = record_marker;
  assign rec_pad_before = record_pad_before;

endmodule
