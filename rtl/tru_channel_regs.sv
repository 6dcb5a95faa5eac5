// Channel register file
module tru_channel_regs
  import tru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  access,
  input  logic                                  access_write,
  input  logic [CSR_ADDR_W-1:0]                 access_addr,
  input  logic [REG_DATA_W-1:0]                 access_wdata,
  output logic [REG_DATA_W-1:0]                 access_rdata,
  input  logic                                  evt_lost,
  input  logic                                  beat_lost,
  output logic [2**CMD_W-1:0]                   trace_cmd_mask,
  output logic                                  trace_all,
  output logic [COMPARATORS-1:0]                trace_hits,
  output logic [COMPARATORS-1:0][ADDR_W-1:0]    cmp_low,
  output logic [COMPARATORS-1:0][ADDR_W-1:0]    cmp_high,
  output logic [COMPARATORS-1:0][DATA_W-1:0]    cmp_value,
  output logic [COMPARATORS-1:0][DATA_W-1:0]    cmp_mask,
  output logic [COMPARATORS-1:0][2**CMD_W-1:0]  cmp_cmd_mask,
  output logic [COMPARATORS-1:0]                cmp_enable
);

  function automatic int count_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam logic [CSR_ADDR_W-1:0] ADDR_INFO = 8'h00;
  localparam logic [CSR_ADDR_W-1:0] ADDR_TRACE_FILT = 8'h01;
  localparam logic [CSR_ADDR_W-1:0] ADDR_TRACE_HITS = 8'h02;
  localparam logic [CSR_ADDR_W-1:0] ADDR_EVT_LOST = 8'h03;
  localparam logic [CSR_ADDR_W-1:0] ADDR_BEAT_LOST = 8'h04;
  localparam int CMP_BASE = 'h10;
  localparam int CMP_STRIDE = 8;
  localparam int MASK_W = 2**CMD_W;
  localparam int CMP_WORDS = CMP_STRIDE * COMPARATORS;
  localparam int OFFSET_W = count_width(CMP_WORDS);

  logic                    write;
  logic [MASK_W:0]         trace_filter;
  logic [REG_DATA_W-1:0]   evt_lost_count;
  logic [REG_DATA_W-1:0]   beat_lost_count;
  logic                    clear_evt_lost;
  logic                    clear_beat_lost;
  logic [REG_DATA_W-1:0]   cmp_word [CMP_WORDS];
  logic                    in_cmp_range;
  logic [OFFSET_W-1:0]     cmp_offset;

  assign write = access & access_write;
  assign in_cmp_range = access_addr >= CSR_ADDR_W'(CMP_BASE) && access_addr < CSR_ADDR_W'(CMP_BASE + CMP_WORDS);
  assign cmp_offset = OFFSET_W'(access_addr - CSR_ADDR_W'(CMP_BASE));
  assign clear_evt_lost = write & (access_addr == ADDR_EVT_LOST);
  assign clear_beat_lost = write & (access_addr == ADDR_BEAT_LOST);

  // trace selection
  tru_setting_reg #(.WIDTH(MASK_W + 1)) u_trace_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write & (access_addr == ADDR_TRACE_FILT)),
    .wdata({access_wdata[REG_DATA_W-1], access_wdata[MASK_W-1:0]}),
    .q(trace_filter)
  );

  assign trace_all = trace_filter[MASK_W];
  assign trace_cmd_mask = trace_filter[MASK_W-1:0];

  tru_setting_reg #(.WIDTH(COMPARATORS)) u_trace_hits (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write & (access_addr == ADDR_TRACE_HITS)),
    .wdata(access_wdata[COMPARATORS-1:0]),
    .q(trace_hits)
  );

  // comparator settings
  for (genvar k = 0; k < COMPARATORS; k++) begin : gen_cmp
    localparam logic [CSR_ADDR_W-1:0] BASE = CSR_ADDR_W'(CMP_BASE + CMP_STRIDE * k);

    logic [MASK_W:0] control;

    tru_setting_reg #(.WIDTH(ADDR_W)) u_low (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE)),
      .wdata(access_wdata),
      .q(cmp_low[k])
    );

    tru_setting_reg #(.WIDTH(ADDR_W)) u_high (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE + 8'd1)),
      .wdata(access_wdata),
      .q(cmp_high[k])
    );

    tru_setting_reg #(.WIDTH(REG_DATA_W)) u_value_low (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE + 8'd2)),
      .wdata(access_wdata),
      .q(cmp_value[k][31:0])
    );

    tru_setting_reg #(.WIDTH(REG_DATA_W)) u_value_high (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE + 8'd3)),
      .wdata(access_wdata),
      .q(cmp_value[k][63:32])
    );

    tru_setting_reg #(.WIDTH(REG_DATA_W)) u_mask_low (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE + 8'd4)),
      .wdata(access_wdata),
      .q(cmp_mask[k][31:0])
    );

    tru_setting_reg #(.WIDTH(REG_DATA_W)) u_mask_high (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE + 8'd5)),
      .wdata(access_wdata),
      .q(cmp_mask[k][63:32])
    );

    tru_setting_reg #(.WIDTH(MASK_W + 1)) u_control (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write & (access_addr == BASE + 8'd6)),
      .wdata({access_wdata[REG_DATA_W-1], access_wdata[MASK_W-1:0]}),
      .q(control)
    );

    assign cmp_enable[k] = control[MASK_W];
    assign cmp_cmd_mask[k] = control[MASK_W-1:0];

    // words for the read selection
    assign cmp_word[CMP_STRIDE*k] = cmp_low[k];
    assign cmp_word[CMP_STRIDE*k + 1] = cmp_high[k];
    assign cmp_word[CMP_STRIDE*k + 2] = cmp_value[k][31:0];
    assign cmp_word[CMP_STRIDE*k + 3] = cmp_value[k][63:32];
    assign cmp_word[CMP_STRIDE*k + 4] = cmp_mask[k][31:0];
    assign cmp_word[CMP_STRIDE*k + 5] = cmp_mask[k][63:32];
    assign cmp_word[CMP_STRIDE*k + 6] = {control[MASK_W], {(REG_DATA_W-1-MASK_W){1'b0}}, control[MASK_W-1:0]};
    assign cmp_word[CMP_STRIDE*k + 7] = '0;
  end

  // loss counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lost_count <= '0;
    end else if (clear_evt_lost) begin
      evt_lost_count <= '0;
    end else if (evt_lost & ~&evt_lost_count) begin
      evt_lost_count <= evt_lost_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lost_count <= '0;
    end else if (clear_beat_lost) begin
      beat_lost_count <= '0;
    end else if (beat_lost & ~&beat_lost_count) begin
      beat_lost_count <= beat_lost_count + 1'b1;
    end
  end

  // read selection
  always_comb begin
    case (access_addr)
      ADDR_INFO: access_rdata = REG_DATA_W'(COMPARATORS);
      ADDR_TRACE_FILT: access_rdata = {trace_all, {(REG_DATA_W-1-MASK_W){1'b0}}, trace_cmd_mask};
      ADDR_TRACE_HITS: access_rdata = REG_DATA_W'(trace_hits);
      ADDR_EVT_LOST: access_rdata = evt_lost_count;
      ADDR_BEAT_LOST: access_rdata = beat_lost_count;
      default: access_rdata = in_cmp_range ? cmp_word[cmp_offset] : '0;
    endcase
  end

endmodule
