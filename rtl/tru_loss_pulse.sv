// Event loss crossing
module tru_loss_pulse (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic lost,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic dropped
);

  localparam int COUNT_W = 4;

  logic [COUNT_W-1:0] loss_bin;
  logic [COUNT_W-1:0] loss_bin_next;
  logic [COUNT_W-1:0] loss_gray;
  logic [COUNT_W-1:0] loss_sync;
  logic [COUNT_W-1:0] loss_seen;

  // count losses in Gray code
  assign loss_bin_next = loss_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      loss_bin <= '0;
      loss_gray <= '0;
    end else if (lost) begin
      loss_bin <= loss_bin_next;
      loss_gray <= loss_bin_next ^ (loss_bin_next >> 1);
    end
  end

  tru_sync #(.WIDTH(COUNT_W)) u_loss_sync (
    .clk(rd_clk),
    .d(loss_gray),
    .q(loss_sync)
  );

  // Pulse at most every other cycle, so each pulse stands alone. A burst of
  // losses is caught up by the next pulse, because any change of the count
  // is enough to raise it.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      loss_seen <= '0;
      dropped <= 1'b0;
    end else begin
      dropped <= 1'b0;
      if (!dropped && loss_sync != loss_seen) begin
        loss_seen <= loss_sync;
        dropped <= 1'b1;
      end
    end
  end

endmodule
