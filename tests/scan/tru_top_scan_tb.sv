// Top scan shift testbench
`timescale 1ns/10ps
module tru_top_scan_tb;
  import tru_pkg::*;

  logic                      clk;
  logic                      rst_n;
  logic [TOP_SCAN_PORTS-1:0] scan_in;
  wire  [TOP_SCAN_PORTS-1:0] scan_out;

  // One shift clock drives every clock pin, and one reset every reset pin.
  tru_top dut (
    .ch0_clk(clk),
    .ch0_rst_n(rst_n),
    .ch0_valid(1'b0),
    .ch0_cmd('0),
    .ch0_addr('0),
    .ch0_data('0),
    .ch0_be('0),
    .ch1_clk(clk),
    .ch1_rst_n(rst_n),
    .ch1_valid(1'b0),
    .ch1_cmd('0),
    .ch1_addr('0),
    .ch1_data('0),
    .ch1_be('0),
    .ch2_clk(clk),
    .ch2_rst_n(rst_n),
    .ch2_valid(1'b0),
    .ch2_cmd('0),
    .ch2_addr('0),
    .ch2_data('0),
    .ch2_be('0),
    .ch3_clk(clk),
    .ch3_rst_n(rst_n),
    .ch3_valid(1'b0),
    .ch3_cmd('0),
    .ch3_addr('0),
    .ch3_data('0),
    .ch3_be('0),
    .core_clk(clk),
    .core_rst_n(rst_n),
    .cfg_clk(clk),
    .cfg_rst_n(rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .trace_valid(),
    .trace_data(),
    .trace_ready(1'b0),
    .trig_out(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tru_scan_check #(.PORTS(TOP_SCAN_PORTS)) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
