// Channel capture
module tru_capture
  import tru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ch_valid,
  input  logic [CMD_W-1:0]  ch_cmd,
  input  logic [ADDR_W-1:0] ch_addr,
  input  logic [DATA_W-1:0] ch_data,
  input  logic [BE_W-1:0]   ch_be,
  output logic [CMD_W-1:0]  cap_cmd,
  output logic [ADDR_W-1:0] cap_addr,
  output logic [DATA_W-1:0] cap_data,
  output logic              txn_valid,
  output logic [CMD_W-1:0]  txn_cmd,
  output logic [ADDR_W-1:0] txn_addr,
  output logic [DATA_W-1:0] txn_data,
  output logic [BE_W-1:0]   txn_be,
  output logic [BE_W-1:0]   txn_present
);

  logic            cap_valid;
  logic [BE_W-1:0] cap_be;
  logic [BE_W-1:0] present;

  // capture at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    cap_cmd <= ch_cmd;
    cap_addr <= ch_addr;
    cap_data <= ch_data;
    cap_be <= ch_be;
  end

  // find the bytes that are not zero
  always_comb begin
    for (int k = 0; k < BE_W; k++) begin
      present[k] = |cap_data[8*k +: 8];
    end
  end

  // align with the comparator results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txn_valid <= 1'b0;
    end else begin
      txn_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    txn_cmd <= cap_cmd;
    txn_addr <= cap_addr;
    txn_data <= cap_data;
    txn_be <= cap_be;
    txn_present <= present;
  end

endmodule
