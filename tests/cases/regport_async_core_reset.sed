# deliberate test bug: the register port clears two cfg_clk flops straight from
# the raw core reset and takes its view of the core from them, as before the
# port sampled the core reset once.
# Expect: core_rst_raw_n reaches 2 flops through logic alone, over 1
/^);$/,$ s/\<core_rst_raw_n\>/core_rst_seen_n/g
/^);$/a\
  logic       core_rst_seen_n;\
  logic [1:0] core_rst_stages;\
\
  always_ff @(posedge cfg_clk or negedge core_rst_raw_n) begin\
    if (!core_rst_raw_n) begin\
      core_rst_stages <= '0;\
    end else begin\
      core_rst_stages <= {core_rst_stages[0], 1'b1};\
    end\
  end\
\
  assign core_rst_seen_n = core_rst_stages[1];
