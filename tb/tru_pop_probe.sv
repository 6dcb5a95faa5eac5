// Event FIFO pop probe
module tru_pop_probe;

  import tru_tb_pkg::*;

  logic [3:0] pop;

  assign pop[0] = tru_top_tb.dut.u_channel0.u_evt_fifo.pop;
  assign pop[1] = tru_top_tb.dut.u_channel1.u_evt_fifo.pop;
  assign pop[2] = tru_top_tb.dut.u_channel2.u_evt_fifo.pop;
  assign pop[3] = tru_top_tb.dut.u_channel3.u_evt_fifo.pop;

  initial begin
    pop_probe_bound = 1;
  end

  // sample mid-cycle and record the core edge that takes the pop
  always @(negedge tru_top_tb.ports.core_clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (pop[ch] === 1'b1) begin
        pop_edges[ch].push_back($realtime + 0.5);
      end
    end
  end

endmodule

bind tru_top_tb tru_pop_probe pop_probe ();
