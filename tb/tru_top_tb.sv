// TRU top-level testbench
module tru_top_tb;

  localparam int SCAN = tru_pkg::TOP_SCAN_PORTS;

  tru_tb_if ports();
  tru_top_test bench;

  logic scan_en;
  logic [SCAN-1:0] scan_in;
  logic [SCAN-1:0] scan_out;

  tru_top dut (
    .ch0_clk(ports.ch_clk[0]),
    .ch0_rst_n(ports.ch_rst_n[0]),
    .ch0_valid(ports.ch_valid[0]),
    .ch0_cmd(ports.ch_cmd[0]),
    .ch0_addr(ports.ch_addr[0]),
    .ch0_data(ports.ch_data[0]),
    .ch0_be(ports.ch_be[0]),
    .ch1_clk(ports.ch_clk[1]),
    .ch1_rst_n(ports.ch_rst_n[1]),
    .ch1_valid(ports.ch_valid[1]),
    .ch1_cmd(ports.ch_cmd[1]),
    .ch1_addr(ports.ch_addr[1]),
    .ch1_data(ports.ch_data[1]),
    .ch1_be(ports.ch_be[1]),
    .ch2_clk(ports.ch_clk[2]),
    .ch2_rst_n(ports.ch_rst_n[2]),
    .ch2_valid(ports.ch_valid[2]),
    .ch2_cmd(ports.ch_cmd[2]),
    .ch2_addr(ports.ch_addr[2]),
    .ch2_data(ports.ch_data[2]),
    .ch2_be(ports.ch_be[2]),
    .ch3_clk(ports.ch_clk[3]),
    .ch3_rst_n(ports.ch_rst_n[3]),
    .ch3_valid(ports.ch_valid[3]),
    .ch3_cmd(ports.ch_cmd[3]),
    .ch3_addr(ports.ch_addr[3]),
    .ch3_data(ports.ch_data[3]),
    .ch3_be(ports.ch_be[3]),
    .core_clk(ports.core_clk),
    .core_rst_n(ports.core_rst_n),
    .cfg_clk(ports.cfg_clk),
    .cfg_rst_n(ports.cfg_rst_n),
    .reg_req(ports.reg_req),
    .reg_we(ports.reg_we),
    .reg_addr(ports.reg_addr),
    .reg_wdata(ports.reg_wdata),
    .reg_ack(ports.reg_ack),
    .reg_rdata(ports.reg_rdata),
    .trace_valid(ports.trace_valid),
    .trace_data(ports.trace_data),
    .trace_ready(ports.trace_ready),
    .trig_out(ports.trig_out),
    .test_mode(ports.test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core and register clocks
  initial begin
    ports.core_clk = 1'b0;
    forever begin
      #0.5;
      ports.core_clk = ~ports.core_clk;
    end
  end

  initial begin
    ports.cfg_clk = 1'b0;
    #2.3;
    forever begin
      #5.0;
      ports.cfg_clk = ~ports.cfg_clk;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_channel

    // channel clock, which stops low while ch_run is clear
    initial begin
      ports.ch_clk[i] = 1'b0;
      ports.ch_run[i] = 1'b1;
      ports.ch_half[i] = 0.625;
      #(0.11 + 0.31 * i);
      forever begin
        #(ports.ch_half[i]);
        ports.ch_clk[i] = ports.ch_run[i] ? ~ports.ch_clk[i] : 1'b0;
      end
    end

    // one item per cycle, driven on the falling edge
    initial begin
      ports.ch_valid[i] = 1'b0;
      ports.ch_cmd[i] = '0;
      ports.ch_addr[i] = '0;
      ports.ch_data[i] = '0;
      ports.ch_be[i] = '0;
      ports.ch_rst_n[i] = 1'b0;
      wait (bench != null);
      forever begin
        @(negedge ports.ch_clk[i]);
        bench.drive(i);
      end
    end

  end

  // monitors
  initial begin
    wait (bench != null);
    forever begin
      @(posedge ports.core_clk);
      bench.core_edge();
      @(negedge ports.core_clk);
      bench.trace_tick();
      bench.trig_tick();
    end
  end

  initial begin
    wait (bench != null);
    forever begin
      @(posedge ports.cfg_clk);
      bench.cfg_edge();
      @(negedge ports.cfg_clk);
      bench.cfg_tick();
    end
  end

  // watchdog
  initial begin
    wait (bench != null);
    forever begin
      #1000.0;
      if (bench.watchdog_ns > 0.0 && $realtime > bench.watchdog_ns) begin
        $display("error: %0.3f ns: watchdog expired", $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // run the test named by +test
  initial begin
    ports.test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ports.core_rst_n = 1'b0;
    ports.cfg_rst_n = 1'b0;
    ports.reg_req = 1'b0;
    ports.reg_we = 1'b0;
    ports.reg_addr = '0;
    ports.reg_wdata = '0;
    ports.trace_ready = 1'b0;
    bench = new(ports);
    bench.run();
  end

endmodule
