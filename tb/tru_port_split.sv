// Register port state split
module tru_port_split;

  import tru_tb_pkg::*;

  initial begin
    port_split_bound = 1;
  end

  // Store the unused code 2'b11 in u_regport.port_state, with reg_ack 0, at the
  // cfg_clk edge that follows a request, as a core reset that falls inside the
  // setup window of that edge can leave the port. RTL simulation samples the
  // reset on one side of the edge only, so the split is forced here, 1 ps after
  // the edge, and released 1 ns later, which keeps the forced values until the
  // port's next edge. The names are reached by hierarchy on purpose: if the
  // state register is renamed, this build must fail.
  always @(posedge tru_top_tb.ports.cfg_clk) begin
    if (port_split_request) begin
      #0.001;
      force tru_top_tb.dut.u_regport.port_state = type(tru_top_tb.dut.u_regport.port_state)'(2'b11);
      force tru_top_tb.dut.u_regport.reg_ack = 1'b0;
      #1.0;
      release tru_top_tb.dut.u_regport.port_state;
      release tru_top_tb.dut.u_regport.reg_ack;
      port_split_request = 0;
    end
  end

  // show the state to the test
  always_comb begin
    port_split_state = tru_top_tb.dut.u_regport.port_state;
  end

endmodule

bind tru_top_tb tru_port_split port_split ();
