// Register port and cfg crossing
module tru_regport
  import tru_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_rst_raw_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_rst_raw_n,
  input  logic                  test_mode,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,
  output logic                  access_start,
  output logic                  access_we,
  output logic [REG_ADDR_W-1:0] access_addr,
  output logic [REG_DATA_W-1:0] access_wdata,
  input  logic                  access_busy,
  input  logic                  access_done,
  input  logic [REG_DATA_W-1:0] access_rdata
);

  localparam logic [REG_ADDR_W-1:0] PORT_STAT_ADDR = '1;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  // cfg side
  // Keep the binary code, so that synthesis does not recode the states one-hot
  // and drop the recovery from the unused code.
  (* fsm_encoding = "none" *)
  port_state_t            port_state;
  logic                   core_up;
  logic                   request_toggle;
  logic                   answer_seen;
  logic                   answer_sync;
  logic                   answer_toggle;
  logic [REG_DATA_W-1:0]  answer_data;
  logic                   hold_we;
  logic [REG_ADDR_W-1:0]  hold_addr;
  logic [REG_DATA_W-1:0]  hold_wdata;
  logic                   core_down_err;

  // core side
  logic                   cfg_up;
  logic                   side_rst_n;
  logic                   request_sync;
  logic                   request_seen;
  logic                   pending;
  logic                   issued;

  // Sample the raw core reset with two plain flops, so that it asserts on a
  // cfg_clk edge too and every decision below reads one flop. The second
  // stage is a scan flop, so test mode needs no bypass.
  tru_sync #(.WIDTH(1)) u_core_seen (
    .clk(cfg_clk),
    .d(core_rst_raw_n),
    .q(core_up)
  );

  tru_sync #(.WIDTH(1)) u_answer_sync (
    .clk(cfg_clk),
    .d(answer_toggle),
    .q(answer_sync)
  );

  // run the four-phase handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
      core_down_err <= 1'b0;
      hold_we <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            if (reg_addr == PORT_STAT_ADDR) begin
              reg_rdata <= {30'b0, !core_up, core_down_err};
              reg_ack <= 1'b1;
              port_state <= PORT_ACK;
              if (reg_we && reg_wdata[0]) begin
                core_down_err <= 1'b0;
              end
            end else if (!core_up) begin
              reg_rdata <= '0;
              reg_ack <= 1'b1;
              core_down_err <= 1'b1;
              port_state <= PORT_ACK;
            end else begin
              hold_we <= reg_we;
              hold_addr <= reg_addr;
              hold_wdata <= reg_wdata;
              request_toggle <= !request_toggle;
              port_state <= PORT_WAIT;
            end
          end
        end

        PORT_WAIT: begin
          if (!core_up) begin
            reg_rdata <= '0;
            reg_ack <= 1'b1;
            core_down_err <= 1'b1;
            port_state <= PORT_ACK;
          end else if (answer_sync != answer_seen) begin
            answer_seen <= answer_sync;
            reg_rdata <= answer_data;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end

        PORT_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        // Resume from the unused code in the state that the outputs and the
        // toggles show, so that a held request still completes.
        default: begin
          if (reg_ack) begin
            port_state <= PORT_ACK;
          end else if (request_toggle != answer_seen) begin
            port_state <= PORT_WAIT;
          end else begin
            port_state <= PORT_IDLE;
          end
        end
      endcase

      // Return both toggles to 0 while the core is in reset, because the core
      // side restarts from 0 and must never see an old toggle as a request.
      if (!core_up) begin
        request_toggle <= 1'b0;
        answer_seen <= 1'b0;
      end
    end
  end

  // see the cfg reset from the core domain
  tru_reset_sync u_cfg_seen (
    .clk(core_clk),
    .rst_n(cfg_rst_raw_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_up)
  );

  // Let the cfg reset assert here at once, so that this side is in reset
  // before the request toggle, which that reset clears, can pass its
  // synchronizer. It reaches the flops below only as their reset.
  assign side_rst_n = core_rst_n && cfg_up;

  tru_sync #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .d(request_toggle),
    .q(request_sync)
  );

  // detect a request and pass it to the register file
  always_ff @(posedge core_clk) begin
    if (!side_rst_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      issued <= 1'b0;
      access_start <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      access_start <= 1'b0;

      if (request_sync != request_seen) begin
        request_seen <= request_sync;
        pending <= 1'b1;
      end

      // The register file can still be busy with an access that a cfg reset
      // abandoned, so wait for it before issuing the next one.
      if (pending && !access_busy) begin
        pending <= 1'b0;
        issued <= 1'b1;
        access_start <= 1'b1;
      end

      if (access_done && issued) begin
        issued <= 1'b0;
        answer_toggle <= !answer_toggle;
      end
    end
  end

  // copy the held fields at issue
  always_ff @(posedge core_clk) begin
    if (pending && !access_busy) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // hold the answer for the cfg side
  always_ff @(posedge core_clk) begin
    if (access_done && issued) begin
      answer_data <= access_rdata;
    end
  end

endmodule
