// Trace ring of one channel
module tru_ring
  import tru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [BEAT_W-1:0]      beat_data,
  input  logic                   beat_restart,
  input  logic                   arm,
  input  logic                   recording,
  input  logic                   triggered,
  input  logic                   read_enable,
  input  logic [RING_ADDR_W-1:0] read_addr,
  output logic [BEAT_W-1:0]      read_data,
  output logic [RING_ADDR_W:0]   beat_count,
  output logic [RING_ADDR_W:0]   trigger_pos,
  output logic [RING_ADDR_W:0]   restart_pos,
  output logic [RING_ADDR_W-1:0] oldest
);

  localparam int RESTARTS = 8;

  logic                                     capture_valid;
  logic                                     capture_restart;
  logic                                     capture_post;
  logic [BEAT_W-1:0]                        capture_data;
  logic [RING_ADDR_W-1:0]                   write_ptr;
  logic [RING_ADDR_W:0]                     post_count;
  logic                                     full;
  logic [RESTARTS-1:0][RING_ADDR_W-1:0]     restart_addr;
  logic [2:0]                               restart_head;
  logic [3:0]                               restart_fill;
  logic [2:0]                               restart_tail;
  logic [RING_ADDR_W-1:0]                   head_addr;
  logic                                     overwrite_head;
  logic                                     drop_head;
  logic                                     sram_enable;
  logic [RING_ADDR_W-1:0]                   sram_addr;

  // take every beat while the core is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= 1'b1;
    end
  end

  // register the beat at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_restart <= 1'b0;
      capture_post <= 1'b0;
    end else begin
      capture_valid <= beat_valid && beat_ready && recording && !arm;
      capture_restart <= beat_restart;
      capture_post <= triggered;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= beat_data;
  end

  // share the single port between recording and the drain
  assign sram_enable = capture_valid || read_enable;
  assign sram_addr = capture_valid ? write_ptr : read_addr;

  tru_sram_256x128 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(capture_valid),
    .addr(sram_addr),
    .wdata(capture_data),
    .rdata(read_data)
  );

  assign full = beat_count[RING_ADDR_W];
  assign head_addr = restart_addr[restart_head];
  assign restart_tail = restart_head + restart_fill[2:0];

  // A restart entry leaves the list when its beat is overwritten. When a ninth
  // restart arrives, which only a channel reset can cause, the oldest entry is
  // dropped so that the list keeps the newest eight.
  assign overwrite_head = full && (restart_fill != '0) && (head_addr == write_ptr);
  assign drop_head = overwrite_head || (capture_restart && restart_fill == 4'(RESTARTS));

  // advance the write pointer and the counts
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      write_ptr <= '0;
      beat_count <= '0;
      post_count <= '0;
      restart_head <= '0;
      restart_fill <= '0;
    end else if (capture_valid) begin
      write_ptr <= write_ptr + 1'b1;
      if (!full) begin
        beat_count <= beat_count + 1'b1;
      end
      if (capture_post && !post_count[RING_ADDR_W]) begin
        post_count <= post_count + 1'b1;
      end
      restart_head <= restart_head + 3'(drop_head);
      restart_fill <= restart_fill + 4'(capture_restart) - 4'(drop_head);
    end
  end

  // list the restart beats still in the ring
  always_ff @(posedge clk) begin
    if (capture_valid && capture_restart) begin
      restart_addr[restart_tail] <= write_ptr;
    end
  end

  // prepare the header fields
  assign oldest = full ? write_ptr : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_pos <= '0;
      restart_pos <= '1;
    end else begin
      trigger_pos <= beat_count - post_count;
      if (restart_fill == '0) begin
        restart_pos <= '1;
      end else begin
        restart_pos <= {1'b0, head_addr - oldest};
      end
    end
  end

endmodule
