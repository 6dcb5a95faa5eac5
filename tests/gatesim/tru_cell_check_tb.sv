// Cell model check
`timescale 1ns/1ps
module tru_cell_check_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic set_n = 1'b1;
  logic enable = 1'b1;
  logic data = 1'b0;
  logic high;
  logic stage1_n;
  logic stage2_n;
  logic plain_n;
  logic gated_n;
  logic gated_clk;
  logic flag_n;
  int errors = 0;

  always #0.5 clk = ~clk;

  // reset synchronizer as synthesized
  TIEHIx1_ASAP7_75t_L u_high (.H(high));

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(high), .QN(stage1_n), .RESETN(reset_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (.CLK(clk), .D(~stage1_n), .QN(stage2_n), .RESETN(reset_n), .SETN(high));

  // flop with a set only
  DFFASRHQNx1_ASAP7_75t_L u_flag (.CLK(clk), .D(1'b0), .QN(flag_n), .RESETN(high), .SETN(set_n));

  // flop behind a clock gate fed by a free-running neighbour
  ICGx1_ASAP7_75t_L u_gate (.GCLK(gated_clk), .CLK(clk), .ENA(enable), .SE(1'b0));
  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(clk), .D(data), .QN(plain_n));
  DFFHQNx1_ASAP7_75t_L u_gated (.CLK(gated_clk), .D(~plain_n), .QN(gated_n));

  task automatic expect_bit(string what, logic value, logic expected);
    if (value !== expected) begin
      $display("error: %0.3f ns: %s is %b, expected %b", $realtime, what, value, expected);
      errors++;
    end
  endtask

  initial begin
    // hold the reset over several clock edges
    $display("cell_check: holding RESETN low over four edges");
    repeat (4) @(posedge clk);
    #0.2;
    expect_bit("stage1 QN in reset", stage1_n, 1'b1);
    expect_bit("stage2 QN in reset", stage2_n, 1'b1);

    // release between edges and count the stages
    $display("cell_check: releasing RESETN");
    reset_n = 1'b1;
    @(posedge clk);
    #0.2;
    expect_bit("stage1 QN one edge after release", stage1_n, 1'b0);
    expect_bit("stage2 QN one edge after release", stage2_n, 1'b1);
    @(posedge clk);
    #0.2;
    expect_bit("stage2 QN two edges after release", stage2_n, 1'b0);

    // assert the reset between edges
    $display("cell_check: asserting RESETN between edges");
    reset_n = 1'b0;
    #0.01;
    expect_bit("stage1 QN at reset", stage1_n, 1'b1);
    expect_bit("stage2 QN at reset", stage2_n, 1'b1);

    // check the set
    $display("cell_check: pulsing SETN");
    @(posedge clk);
    #0.2;
    expect_bit("flag QN after a clock with D low", flag_n, 1'b1);
    set_n = 1'b0;
    #0.01;
    expect_bit("flag QN at set", flag_n, 1'b0);
    set_n = 1'b1;

    // shift one pulse through the plain and gated flops
    $display("cell_check: shifting through a gated flop");
    data = 1'b1;
    @(posedge clk);
    #0.2;
    data = 1'b0;
    expect_bit("plain Q after one edge", ~plain_n, 1'b1);
    expect_bit("gated Q in the same edge", ~gated_n, 1'b0);
    @(posedge clk);
    #0.2;
    expect_bit("plain Q after two edges", ~plain_n, 1'b0);
    expect_bit("gated Q after two edges", ~gated_n, 1'b1);

    // stop the gated clock
    $display("cell_check: closing the clock gate");
    enable = 1'b0;
    @(posedge clk);
    #0.2;
    expect_bit("gated Q while gated off", ~gated_n, 1'b1);
    @(posedge clk);
    #0.2;
    @(posedge clk);
    #0.2;
    expect_bit("gated Q still held", ~gated_n, 1'b1);

    if (errors == 0) begin
      $display("cell_check: PASS");
    end else begin
      $display("cell_check: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
