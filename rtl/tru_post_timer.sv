// Post-trigger timer
module tru_post_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        fire,
  input  logic [15:0] trace_post,
  output logic        frozen
);

  logic        counting;
  logic [15:0] left;

  // freeze TRACE_POST cycles after the trigger edge
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      frozen <= 1'b0;
      counting <= 1'b0;
      left <= '0;
    end else if (fire) begin
      if (trace_post == '0) begin
        frozen <= 1'b1;
      end else begin
        counting <= 1'b1;
        left <= trace_post;
      end
    end else if (counting) begin
      left <= left - 16'd1;
      if (left == 16'd1) begin
        frozen <= 1'b1;
        counting <= 1'b0;
      end
    end
  end

endmodule
