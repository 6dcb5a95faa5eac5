// Register bridge, channel side
module tru_bridge_ch
  import tru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_toggle,
  input  logic                   hold_write,
  input  logic [CSR_ADDR_W-1:0]  hold_addr,
  input  logic [REG_DATA_W-1:0]  hold_wdata,
  output logic                   ack_toggle,
  output logic [REG_DATA_W-1:0]  ack_rdata,
  output logic                   access,
  output logic                   access_write,
  output logic [CSR_ADDR_W-1:0]  access_addr,
  output logic [REG_DATA_W-1:0]  access_wdata,
  input  logic [REG_DATA_W-1:0]  access_rdata
);

  logic req_sync;
  logic req_seen;
  logic new_request;

  tru_sync u_req_sync (
    .clk(clk),
    .d(req_toggle),
    .q(req_sync)
  );

  assign new_request = req_sync ^ req_seen;

  // follow the request toggle, answer one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      req_seen <= req_sync;
      ack_toggle <= req_seen;
    end
  end

  // take the held request fields
  always_ff @(posedge clk) begin
    if (new_request) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Gate the access with the reset, which can reach the two toggles in
  // different cycles, so no held write is repeated as a reset starts.
  assign access = rst_n & (req_seen ^ ack_toggle);

  // hold the answer for the core side
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= access_write ? '0 : access_rdata;
    end
  end

endmodule
