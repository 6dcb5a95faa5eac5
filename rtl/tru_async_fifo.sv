// Asynchronous FIFO
module tru_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_lost,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  input  logic             scan_en
);

  function automatic int count_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_W = count_width(DEPTH);
  localparam int PTR_W = INDEX_W + 1;

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic             full;
  logic             push;

  logic [WIDTH-1:0] entry_data [DEPTH];

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] fetch_bin;
  logic [PTR_W-1:0] fetch_bin_next;
  logic [PTR_W-1:0] fetch_gray;
  logic [PTR_W-1:0] write_gray_sync;
  logic             available;
  logic             pop;
  logic             fetch;
  logic [WIDTH-1:0] fetch_data;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;

  // write side
  tru_sync #(.WIDTH(PTR_W)) u_read_sync (
    .clk(wr_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[PTR_W-1 -: 2], read_gray_sync[PTR_W-3:0]};
  assign push = wr_rst_n & wr_valid & ~full;
  assign wr_lost = wr_rst_n & wr_valid & full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    tru_clock_gate u_gate (
      .clk(wr_clk),
      .enable(push & (write_bin[INDEX_W-1:0] == INDEX_W'(i))),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign entry_data[i] = entry_q;
  end

  // read side
  tru_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk(rd_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // The head register holds a copy of the oldest entry, which is freed only
  // when it leaves the head, so the FIFO holds exactly DEPTH words. The fetch
  // pointer runs one entry ahead of the read pointer while the head is valid,
  // so the storage read select is a flop and the ready input only enables.
  assign available = fetch_gray != write_gray_sync;
  assign pop = head_valid & rd_ready;
  assign fetch = available & (pop | ~head_valid);
  assign fetch_data = entry_data[fetch_bin[INDEX_W-1:0]];
  assign read_bin_next = read_bin + 1'b1;
  assign fetch_bin_next = fetch_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      fetch_bin <= '0;
      fetch_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      if (fetch) begin
        fetch_bin <= fetch_bin_next;
        fetch_gray <= fetch_bin_next ^ (fetch_bin_next >> 1);
      end
      head_valid <= fetch | (head_valid & ~pop);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) begin
      head_data <= fetch_data;
    end
  end

  assign rd_valid = head_valid;
  assign rd_data = head_data;

endmodule
