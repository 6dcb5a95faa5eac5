// Clock-gated setting register
module tru_setting_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // open the gate for a write and for the reset
  tru_clock_gate u_gate (
    .clk(clk),
    .enable(write | ~rst_n),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= wdata;
    end
  end

endmodule
