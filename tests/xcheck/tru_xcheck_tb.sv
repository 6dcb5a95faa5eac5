// Unknown-state check after reset
`timescale 1ps/1ps

module tru_xcheck_tb;
  import tru_pkg::*;

  localparam time CORE_PERIOD = 1000;
  localparam time CH_PERIOD = 1250;
  localparam time CFG_PERIOD = 10000;
  localparam time CORE_RESET = 40000;
  localparam time CFG_RESET = 40000;
  localparam time CH_RESET = 8000;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 20;

  // top ports
  logic [CHANNELS-1:0]              ch_clk;
  logic [CHANNELS-1:0]              ch_rst_n;
  logic [CHANNELS-1:0]              ch_valid;
  logic [CHANNELS-1:0][CMD_W-1:0]   ch_cmd;
  logic [CHANNELS-1:0][ADDR_W-1:0]  ch_addr;
  logic [CHANNELS-1:0][DATA_W-1:0]  ch_data;
  logic [CHANNELS-1:0][BE_W-1:0]    ch_be;
  logic                             core_clk;
  logic                             core_rst_n;
  logic                             cfg_clk;
  logic                             cfg_rst_n;
  logic                             reg_req;
  logic                             reg_we;
  logic [REG_ADDR_W-1:0]            reg_addr;
  logic [REG_DATA_W-1:0]            reg_wdata;
  logic                             reg_ack;
  logic [REG_DATA_W-1:0]            reg_rdata;
  logic                             trace_valid;
  logic [BEAT_W-1:0]                trace_data;
  logic                             trace_ready;
  logic [LEVELS-1:0]                trig_out;
  logic                             test_mode;
  logic                             scan_en;
  logic [TOP_SCAN_PORTS-1:0]        scan_in;
  logic [TOP_SCAN_PORTS-1:0]        scan_out;

  // check state
  int  passed;
  int  failed;
  int  beats;
  bit  checking;
  int  random_seed;

  tru_top dut (
    .ch0_clk(ch_clk[0]),
    .ch0_rst_n(ch_rst_n[0]),
    .ch0_valid(ch_valid[0]),
    .ch0_cmd(ch_cmd[0]),
    .ch0_addr(ch_addr[0]),
    .ch0_data(ch_data[0]),
    .ch0_be(ch_be[0]),
    .ch1_clk(ch_clk[1]),
    .ch1_rst_n(ch_rst_n[1]),
    .ch1_valid(ch_valid[1]),
    .ch1_cmd(ch_cmd[1]),
    .ch1_addr(ch_addr[1]),
    .ch1_data(ch_data[1]),
    .ch1_be(ch_be[1]),
    .ch2_clk(ch_clk[2]),
    .ch2_rst_n(ch_rst_n[2]),
    .ch2_valid(ch_valid[2]),
    .ch2_cmd(ch_cmd[2]),
    .ch2_addr(ch_addr[2]),
    .ch2_data(ch_data[2]),
    .ch2_be(ch_be[2]),
    .ch3_clk(ch_clk[3]),
    .ch3_rst_n(ch_rst_n[3]),
    .ch3_valid(ch_valid[3]),
    .ch3_cmd(ch_cmd[3]),
    .ch3_addr(ch_addr[3]),
    .ch3_data(ch_data[3]),
    .ch3_be(ch_be[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .trace_valid(trace_valid),
    .trace_data(trace_data),
    .trace_ready(trace_ready),
    .trig_out(trig_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run every clock at its own period
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3300;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_clocks
    initial begin
      ch_clk[channel] = 1'b0;
      #(110 + 290 * channel);
      forever #(CH_PERIOD / 2) ch_clk[channel] = !ch_clk[channel];
    end
  end

  // drive random traffic inside the window on every channel, in reset too
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_traffic
    int traffic_seed;

    initial begin
      traffic_seed = 17 + channel;
      ch_valid[channel] = 1'b0;
      ch_cmd[channel] = '0;
      ch_addr[channel] = '0;
      ch_data[channel] = '0;
      ch_be[channel] = '0;
      forever begin
        @(negedge ch_clk[channel]);
        ch_valid[channel] = $random(traffic_seed) % 2;
        ch_cmd[channel] = ($random(traffic_seed) % 4 == 0) ? CMD_READ : CMD_WRITE;
        ch_addr[channel] = {18'b0, 14'($random(traffic_seed))};
        ch_data[channel] = {32'($random(traffic_seed)), 32'($random(traffic_seed))};
        ch_be[channel] = ($random(traffic_seed) % 2) ? 8'hFF : 8'($random(traffic_seed));
      end
    end
  end

  // take trace beats on about half the cycles
  initial begin
    random_seed = 5;
    trace_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      trace_ready = $random(random_seed) % 2;
    end
  end

  // count one sample of a signal
  task automatic sample(input string name, input bit unknown);
    if (unknown) begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("xcheck: FAIL %s is unknown at %0t ps", name, $time);
      end
    end else begin
      passed++;
    end
  endtask

  // check the core outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      sample("trace_valid", $isunknown(trace_valid));
      sample("trig_out", $isunknown(trig_out));
      sample("scan_out", $isunknown(scan_out));
      if (trace_valid === 1'b1) begin
        sample("trace_data", $isunknown(trace_data));
        if (trace_ready === 1'b1) begin
          beats++;
        end
      end
    end
  end

  // check the register port in the middle of every cfg cycle
  always @(negedge cfg_clk) begin
    if (checking) begin
      sample("reg_ack", $isunknown(reg_ack));
      if (reg_ack === 1'b1) begin
        sample("reg_rdata", $isunknown(reg_rdata));
      end
    end
  end

  // make one four-phase access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;

    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      failed++;
      $display("xcheck: FAIL access to 0x%04h has no reg_ack after %0d cfg cycles", address, cycles);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;

    access(1'b1, address, wdata, unused);
    $display("xcheck: wrote 0x%08h to 0x%04h", wdata, address);
  endtask

  // read a register and compare the bits under the mask
  task automatic read_register(input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, output logic [31:0] rdata);
    access(1'b0, address, '0, rdata);
    $display("xcheck: read 0x%08h from 0x%04h", rdata, address);
    if ((rdata & mask) !== (expected & mask)) begin
      failed++;
      $display("xcheck: FAIL 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
               address, rdata, expected, mask);
    end
  endtask

  // reset, configure a trigger on channel 0 and drain the trace
  initial begin
    logic [31:0] rdata;
    int polls;

    passed = 0;
    failed = 0;
    beats = 0;
    checking = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ch_rst_n = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // hold every reset for exactly its minimum
    $display("xcheck: resets low, core and cfg %0d ps, channels %0d ps", CORE_RESET, CH_RESET);
    #(CH_RESET);
    ch_rst_n = '1;
    #(CORE_RESET - CH_RESET);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t ps, checking every cycle", $time);

    // read fixed values
    repeat (4) @(negedge cfg_clk);
    read_register(16'h0000, 32'hFFFF_FFFF, 32'h5452_5531, rdata);
    read_register(16'h0002, 32'h0000_0001, 32'h0000_0001, rdata);
    read_register(16'h4000, 32'h0000_00FF, 32'(COMPARATORS), rdata);
    read_register(16'h4300, 32'h0000_00FF, 32'(COMPARATORS), rdata);
    read_register(16'hFFFF, 32'h0000_0003, 32'h0000_0000, rdata);

    // trigger on every transaction of channel 0
    write_register(16'h4001, 32'h8000_FFFF);
    write_register(16'h4011, 32'hFFFF_FFFF);
    write_register(16'h4016, 32'h8000_FFFF);
    write_register(16'h0041, 32'h0000_0001);
    write_register(16'h0006, 32'h0000_0040);
    write_register(16'h0001, 32'h0000_000C);

    // wait for the drain to finish
    polls = 0;
    rdata = '0;
    while (rdata[6] !== 1'b1 && polls < 50) begin
      read_register(16'h0002, 32'h0000_0018, 32'h0000_0018, rdata);
      polls++;
    end
    if (rdata[6] !== 1'b1) begin
      failed++;
      $display("xcheck: FAIL STATUS.DRAINED not set after %0d reads", polls);
    end
    $display("xcheck: %0d trace beats taken", beats);
    if (beats == 0) begin
      failed++;
      $display("xcheck: FAIL no trace beat was taken, so trace_data went unchecked");
    end

    // keep checking in live traffic
    repeat (200) @(negedge cfg_clk);
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
