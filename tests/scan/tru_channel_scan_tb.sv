// Partition scan shift testbench
`timescale 1ns/10ps
module tru_channel_scan_tb;
  import tru_pkg::*;

  logic                     clk;
  logic                     rst_n;
  logic [CH_SCAN_PORTS-1:0] scan_in;
  wire  [CH_SCAN_PORTS-1:0] scan_out;

  // hold test_mode and scan_en, and every functional input low
  tru_channel dut (
    .ch_clk(clk),
    .ch_rst_n(rst_n),
    .ch_valid(1'b0),
    .ch_cmd('0),
    .ch_addr('0),
    .ch_data('0),
    .ch_be('0),
    .core_clk(clk),
    .core_rst_n(rst_n),
    .evt_valid(),
    .evt_ready(1'b0),
    .evt_cmd(),
    .evt_addr(),
    .evt_data(),
    .evt_be(),
    .evt_hit(),
    .beat_valid(),
    .beat_ready(1'b0),
    .beat_data(),
    .beat_restart(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr('0),
    .csr_wdata('0),
    .csr_ack(),
    .csr_rdata(),
    .csr_err(),
    .ch_down(),
    .ch_unavailable(),
    .evt_dropped(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tru_scan_check #(.PORTS(CH_SCAN_PORTS)) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
