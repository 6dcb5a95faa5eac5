// Register bridge, core side
module tru_bridge_core
  import tru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ch_up,
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [CSR_ADDR_W-1:0]  csr_addr,
  input  logic [REG_DATA_W-1:0]  csr_wdata,
  output logic                   csr_ack,
  output logic [REG_DATA_W-1:0]  csr_rdata,
  output logic                   csr_err,
  output logic                   ch_down,
  output logic                   ch_unavailable,
  output logic                   req_toggle,
  output logic                   hold_write,
  output logic [CSR_ADDR_W-1:0]  hold_addr,
  output logic [REG_DATA_W-1:0]  hold_wdata,
  input  logic                   ack_toggle,
  input  logic [REG_DATA_W-1:0]  ack_rdata
);

  function automatic int count_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int WAIT_W = count_width(CSR_TIMEOUT_CYCLES);

  logic              ack_sync;
  logic              pending;
  logic [WAIT_W-1:0] wait_count;
  logic              answered;
  logic              timed_out;
  logic              launch;

  tru_sync u_ack_sync (
    .clk(clk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  assign answered = ack_sync == req_toggle;
  assign timed_out = wait_count == WAIT_W'(CSR_TIMEOUT_CYCLES - 1);
  assign launch = ~ch_down & ~pending & ~ch_unavailable & csr_req;

  // The synchronized channel reset asserts at any moment, so only ch_down
  // samples it and every decision below is taken on ch_down. An access to a
  // channel in reset or unavailable fails at once. While the channel is in
  // reset the request toggle is held at 0 like the channel side's acknowledge,
  // so both toggles leave every reset aligned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      pending <= 1'b0;
      wait_count <= '0;
      ch_unavailable <= 1'b0;
      ch_down <= 1'b0;
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
      csr_rdata <= '0;
    end else begin
      ch_down <= ~ch_up;
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
      if (ch_down) begin
        req_toggle <= 1'b0;
        pending <= 1'b0;
        ch_unavailable <= 1'b0;
        if (pending | csr_req) begin
          csr_ack <= 1'b1;
          csr_err <= 1'b1;
          csr_rdata <= '0;
        end
      end else if (pending) begin
        wait_count <= wait_count + 1'b1;
        if (answered) begin
          pending <= 1'b0;
          csr_ack <= 1'b1;
          csr_rdata <= ack_rdata;
        end else if (timed_out) begin
          pending <= 1'b0;
          ch_unavailable <= 1'b1;
          csr_ack <= 1'b1;
          csr_err <= 1'b1;
          csr_rdata <= '0;
        end
      end else if (csr_req) begin
        if (ch_unavailable) begin
          csr_ack <= 1'b1;
          csr_err <= 1'b1;
          csr_rdata <= '0;
        end else begin
          req_toggle <= ~req_toggle;
          pending <= 1'b1;
          wait_count <= '0;
        end
      end
    end
  end

  // hold the request fields until the next launch
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_write <= csr_we;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

endmodule
