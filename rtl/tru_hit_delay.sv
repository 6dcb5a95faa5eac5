// Channel hit delay line
module tru_hit_delay
  import tru_pkg::*;
(
  input  logic                                   clk,
  input  logic [CHANNELS-1:0][COMPARATORS-1:0]   release_hit,
  output logic [CHANNELS*COMPARATORS-1:0]        chan_hit
);

  // The receive stages release an event's hits one edge after it leaves the
  // head, and two stages more meet the bank's watch hit register, which loads
  // three edges after a grant.
  localparam int STAGES = 2;

  logic [STAGES-1:0][CHANNELS*COMPARATORS-1:0]   stage;

  // release_hit is zero from the second edge in reset, so the line is clear by
  // the fourth and the stages need no reset term.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], release_hit};
  end

  assign chan_hit = stage[STAGES-1];

endmodule
