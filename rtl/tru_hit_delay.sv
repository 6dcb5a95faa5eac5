// Channel hit delay line
module tru_hit_delay
  import tru_pkg::*;
(
  input  logic                                   clk,
  input  logic [CHANNELS-1:0]                    take,
  input  logic [CHANNELS-1:0][COMPARATORS-1:0]   evt_hit,
  output logic [CHANNELS*COMPARATORS-1:0]        chan_hit
);

  // The first stage loads at the edge that takes the event and the last at the
  // edge that loads the watch hits of an event taken then.
  localparam int STAGES = 6;

  logic [CHANNELS*COMPARATORS-1:0]               taken_hit;
  logic [STAGES-1:0][CHANNELS*COMPARATORS-1:0]   stage;

  // keep the hits of taken events only
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign taken_hit[c*COMPARATORS +: COMPARATORS] = {COMPARATORS{take[c]}} & evt_hit[c];
  end

  // Nothing is taken while rst_n is low, so the reset clears the line through
  // its first stage within six cycles and the stages need no reset term.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], taken_hit};
  end

  assign chan_hit = stage[STAGES-1];

endmodule
