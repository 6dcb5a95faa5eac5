// Reset bypass behind a virtual interface
`timescale 1ns/1ps

interface pins_if;
  logic cfg_clk;
  logic cfg_rst_n;
  logic test_mode;
  logic ch_clk [4];
  realtime ch_half [4];
endinterface

class driver;
  virtual pins_if vif;

  function new(virtual pins_if pins);
    vif = pins;
  endfunction

  // enter test_mode in reset, then release the reset
  task run();
    vif.cfg_rst_n = 1'b0;
    #10.0;
    vif.test_mode = 1'b1;
    #50.0;
    vif.cfg_rst_n = 1'b1;
    #30.0;
  endtask
endclass

// The cfg reset synchronizer of the top netlist, in the form the gate-level
// build writes it (cells _32009_, _32010_ and _32011_ and the two stages).
module vif_delay_cut (
  input  wire [0:0] \cfg_clk ,
  input  wire [0:0] \cfg_rst_n ,
  input  wire [0:0] \test_mode ,
  output wire [0:0] \up ,
  output wire [0:0] \nand_out
);
  bit so_power_on = 0; initial so_power_on = 1;
  wire n_so2, n_so3, n_so22, n_so1739, n_so37090, n_so1740, n_so1741, n_so1742;
  assign n_so2 = \cfg_clk [0];
  assign n_so3 = \cfg_rst_n [0];
  assign n_so22 = \test_mode [0];
  assign n_so1739 = (~n_so3 | ~n_so22);
  assign n_so1741 = (n_so22 | n_so1740);
  assign n_so1742 = (n_so1739 & n_so1741);
  logic s1; always @(posedge n_so2 or negedge n_so3 or posedge so_power_on) if (~n_so3) s1 <= 1'b0; else s1 <= 1'b1; assign n_so37090 = ~s1;
  logic s2; always @(posedge n_so2 or negedge n_so3 or posedge so_power_on) if (~n_so3) s2 <= 1'b0; else s2 <= ~n_so37090; assign n_so1740 = ~s2;
  logic up0; always @(posedge n_so2) up0 <= ~n_so1742;
  logic up1; always @(posedge n_so2) up1 <= n_so1739 ^ up1;
  assign \up [0] = up0;
  assign \nand_out [0] = up1;
endmodule

module vif_delay_tb;
  pins_if ports();
  driver bench;
  wire up;
  wire nand_out;

  vif_delay_cut dut (
    .cfg_clk(ports.cfg_clk),
    .cfg_rst_n(ports.cfg_rst_n),
    .test_mode(ports.test_mode),
    .up(up),
    .nand_out(nand_out)
  );

  initial begin
    ports.cfg_clk = 1'b0;
    forever #5.0 ports.cfg_clk = ~ports.cfg_clk;
  end

  // channel clocks as the top's testbench makes them
  for (genvar i = 0; i < 4; i++) begin : g_channel
    initial begin
      ports.ch_clk[i] = 1'b0;
      ports.ch_half[i] = 0.625;
      forever begin
`ifdef CONSTANT_HALF
        #0.625;
`else
        #(ports.ch_half[i]);
`endif
        ports.ch_clk[i] = ~ports.ch_clk[i];
      end
    end
  end

  initial begin
    ports.test_mode = 1'b0;
    ports.cfg_rst_n = 1'b0;
    bench = new(ports);
    bench.run();
    $display("vif_delay: %0.1f ns cfg_rst_n=%b test_mode=%b nand=%b up=%b",
             $realtime, ports.cfg_rst_n, ports.test_mode, dut.n_so1739, up);
    if (up === 1'b1) $display("vif_delay: RELEASED");
    else $display("vif_delay: HELD");
    $finish;
  end
endmodule
