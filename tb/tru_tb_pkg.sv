// TRU testbench definitions
package tru_tb_pkg;

  localparam int C = tru_pkg::COMPARATORS;
  localparam int HITS_W = tru_pkg::CHANNELS * tru_pkg::COMPARATORS;
  localparam int WORDS = 2048;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_WINDOW = 16'h0003;
  localparam logic [15:0] REG_PERF_CYC = 16'h0004;
  localparam logic [15:0] REG_PERF_WR = 16'h0005;
  localparam logic [15:0] REG_POST = 16'h0006;
  localparam logic [15:0] REG_WATCH = 16'h0010;
  localparam logic [15:0] REG_SEQ = 16'h0040;
  localparam logic [15:0] REG_SEQ_CTRL = 16'h0050;
  localparam logic [15:0] REG_IMAGE = 16'h1000;
  localparam logic [15:0] REG_CHANNEL = 16'h4000;
  localparam logic [15:0] REG_PORT_STAT = 16'hFFFF;
  localparam logic [31:0] ID_VALUE = 32'h5452_5531;

  // watch and level fields
  localparam int WATCH_RNG = 0;
  localparam int WATCH_VLO = 1;
  localparam int WATCH_VHI = 2;
  localparam int WATCH_MLO = 3;
  localparam int WATCH_MHI = 4;
  localparam int WATCH_CTL = 5;
  localparam int SEQ_WSEL = 0;
  localparam int SEQ_HLO = 1;
  localparam int SEQ_HHI = 2;
  localparam int SEQ_CNT = 3;

  // CTRL bits
  localparam int CTRL_EVENT_HOLD = 0;
  localparam int CTRL_SEED_START = 1;
  localparam int CTRL_ARM = 2;
  localparam int CTRL_COMMIT = 3;
  localparam int CTRL_PERF_CLEAR = 4;

  // STATUS bits
  localparam int ST_SHADOW_STALE = 0;
  localparam int ST_SEED_ACTIVE = 1;
  localparam int ST_SEED_FAILED = 2;
  localparam int ST_ARMED = 3;
  localparam int ST_TRIGGERED = 4;
  localparam int ST_FROZEN = 5;
  localparam int ST_DRAINED = 6;
  localparam int ST_CH_RESET = 8;
  localparam int ST_CH_ERR = 12;
  localparam int ST_CH_UNAVAILABLE = 16;
  localparam int ST_CH_DOWN = 20;

  // PORT_STAT bits
  localparam int PS_CORE_DOWN_ERR = 0;
  localparam int PS_CORE_DOWN = 1;

  // channel registers
  localparam logic [7:0] CH_INFO = 8'h00;
  localparam logic [7:0] CH_TRACE_FILT = 8'h01;
  localparam logic [7:0] CH_TRACE_HITS = 8'h02;
  localparam logic [7:0] CH_EVT_LOST = 8'h03;
  localparam logic [7:0] CH_BEAT_LOST = 8'h04;
  localparam logic [7:0] CH_CMP = 8'h10;
  localparam int CMP_LO = 0;
  localparam int CMP_HI = 1;
  localparam int CMP_VLO = 2;
  localparam int CMP_VHI = 3;
  localparam int CMP_MLO = 4;
  localparam int CMP_MHI = 5;
  localparam int CMP_CTL = 6;

  // commands
  localparam logic [3:0] CMD_READ = tru_pkg::CMD_READ;
  localparam logic [3:0] CMD_WRITE = tru_pkg::CMD_WRITE;
  localparam logic [3:0] CMD_SEED = tru_pkg::CMD_SEED;

  // trace encoding
  localparam logic [7:0] RESTART_MARK = tru_pkg::RESTART_MARK;
  localparam logic [7:0] HEADER_TAG = tru_pkg::HEADER_TAG;
  localparam int GROUP_BEATS = tru_pkg::GROUP_BEATS;
  localparam int RING_BEATS = 256;

  // transaction at a channel port
  typedef struct packed {
    logic [3:0] cmd;
    logic [31:0] addr;
    logic [63:0] data;
    logic [7:0] be;
  } txn_t;

  // one cycle of channel stimulus
  typedef struct {
    bit valid;
    txn_t t;
    int tag;
  } item_t;

  // one request of an ordering case
  typedef struct {
    int ch;
    logic [3:0] cmd;
    int word;
    logic [63:0] data;
    logic [7:0] be;
  } case_op_t;

  // shadow operation of one word
  typedef struct packed {
    logic [1:0] channel;
    logic maybe;
    logic [3:0] cmd;
    logic [63:0] data;
    logic [7:0] be;
    logic [31:0] time_ns;
  } op_t;

  // possible content of one word
  typedef struct packed {
    logic [63:0] value;
    logic [7:0] known;
    logic [7:0] hits;
  } cand_t;

  // watch settings
  typedef struct packed {
    logic [10:0] lo;
    logic [10:0] hi;
    logic [63:0] value;
    logic [63:0] mask;
    logic enable;
  } watch_t;

  // sequencer level settings
  typedef struct packed {
    logic [3:0] wsel;
    logic [HITS_W-1:0] hitsel;
    logic [15:0] count;
  } level_t;

  // comparator settings
  typedef struct packed {
    logic [31:0] lo;
    logic [31:0] hi;
    logic [63:0] value;
    logic [63:0] mask;
    logic [31:0] ctl;
  } cmp_t;

  // core edges at which each event FIFO pops, recorded only when the pop probe is built in
  bit pop_probe_bound;
  realtime pop_edges [4][$];

  // register port state split, forced only when the split module is built in
  bit port_split_bound;
  bit port_split_request;
  logic [1:0] port_split_state;

  // expand byte enables to a bit mask
  function automatic logic [63:0] byte_mask(logic [7:0] be);
    logic [63:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[8*k +: 8] = {8{be[k]}};
    end
    return mask;
  endfunction

  // count ones of a byte
  function automatic int ones8(logic [7:0] value);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++) begin
      count += int'(value[k]);
    end
    return count;
  endfunction

  // mark the nonzero bytes of a word
  function automatic logic [7:0] present_bytes(logic [63:0] data);
    logic [7:0] present;
    for (int k = 0; k < 8; k++) begin
      present[k] = (data[8*k +: 8] != 8'h00);
    end
    return present;
  endfunction

endpackage
