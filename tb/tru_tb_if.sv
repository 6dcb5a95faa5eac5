// TRU testbench port bundle
interface tru_tb_if;

  // clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic ch_clk [4];
  logic core_rst_n;
  logic cfg_rst_n;
  logic ch_rst_n [4];
  bit ch_run [4];
  realtime ch_half [4];
  logic test_mode;

  // channel ports
  logic ch_valid [4];
  logic [3:0] ch_cmd [4];
  logic [31:0] ch_addr [4];
  logic [63:0] ch_data [4];
  logic [7:0] ch_be [4];

  // register port
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // trace and trigger
  logic trace_valid;
  logic [127:0] trace_data;
  logic trace_ready;
  logic [3:0] trig_out;

endinterface
