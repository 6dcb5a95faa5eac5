// Shadow word watch
module tru_watch
  import tru_pkg::*;
(
  input  logic                      enable,
  input  logic [WORD_INDEX_W-1:0]   lo,
  input  logic [WORD_INDEX_W-1:0]   hi,
  input  logic [DATA_W-1:0]         care_one,
  input  logic [DATA_W-1:0]         care_zero,
  input  logic [WORD_INDEX_W-1:0]   index,
  input  logic [DATA_W-1:0]         word,
  output logic                      hit
);

  logic in_range;
  logic match;

  assign in_range = (index >= lo) & (index <= hi);
  assign match = ~|((word & care_zero) | (~word & care_one));
  assign hit = enable & in_range & match;

endmodule
