// TRU parameters
package tru_pkg;

  // sizing
  parameter int COMPARATORS = 9;

  // channel transaction
  parameter int CMD_W = 4;
  parameter int ADDR_W = 32;
  parameter int DATA_W = 64;
  parameter int BE_W = 8;
  parameter int BEAT_W = 128;
  parameter int CSR_ADDR_W = 8;
  parameter int REG_ADDR_W = 16;
  parameter int REG_DATA_W = 32;

  // command codes
  parameter logic [3:0] CMD_READ = 4'h1;
  parameter logic [3:0] CMD_WRITE = 4'h2;
  parameter logic [3:0] CMD_SEED = 4'h3;

  // shadow memory
  parameter int CHANNELS = 4;
  parameter int BANKS = 8;
  parameter int WORD_INDEX_W = 11;
  parameter int ROW_W = 8;
  parameter int WATCHES = 4;
  parameter int LEVELS = 4;

  // trace
  parameter int RING_ADDR_W = 8;
  parameter int DICT_ENTRIES = 16;
  parameter int GROUP_BEATS = 32;
  parameter int IDLE_CLOSE_CYCLES = 4;
  parameter logic [7:0] RESTART_MARK = 8'hC0;
  parameter logic [7:0] HEADER_TAG = 8'hA5;

  // FIFO depths
  parameter int EVT_DEPTH = 16;
  parameter int BEAT_DEPTH = 8;

  // bridge
  parameter int CSR_TIMEOUT_CYCLES = 256;

  // scan chains: ch_clk and core_clk chains of one partition, then the top's own
  parameter int CH_SCAN_CH_CHAINS = 13;
  parameter int CH_SCAN_CORE_CHAINS = 1;
  parameter int CH_SCAN_PORTS = CH_SCAN_CH_CHAINS + CH_SCAN_CORE_CHAINS;
  parameter int TOP_SCAN_CORE_CHAINS = 17;
  parameter int TOP_SCAN_CFG_CHAINS = 1;
  parameter int TOP_OWN_SCAN_PORTS = TOP_SCAN_CORE_CHAINS + TOP_SCAN_CFG_CHAINS;
  parameter int TOP_SCAN_PORTS = TOP_OWN_SCAN_PORTS + CHANNELS * CH_SCAN_PORTS;

endpackage
