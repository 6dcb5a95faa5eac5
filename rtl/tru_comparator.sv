// Transaction comparator
module tru_comparator
  import tru_pkg::*;
(
  input  logic                 clk,
  input  logic [CMD_W-1:0]     cmd,
  input  logic [ADDR_W-1:0]    addr,
  input  logic [DATA_W-1:0]    data,
  input  logic [ADDR_W-1:0]    low,
  input  logic [ADDR_W-1:0]    high,
  input  logic [DATA_W-1:0]    value,
  input  logic [DATA_W-1:0]    mask,
  input  logic [2**CMD_W-1:0]  cmd_mask,
  input  logic                 enable,
  output logic                 hit
);

  logic above_low;
  logic below_high;
  logic data_match;
  logic cmd_match;

  // compare the captured transaction
  always_ff @(posedge clk) begin
    above_low <= addr >= low;
    below_high <= addr <= high;
    data_match <= ((data ^ value) & mask) == '0;
    cmd_match <= enable & cmd_mask[cmd];
  end

  assign hit = above_low & below_high & data_match & cmd_match;

endmodule
