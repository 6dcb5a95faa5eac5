# deliberate test bug: the channel side takes the core reset through a reset
# synchronizer that asserts at once, as the partition did before it sampled
# the core reset on ch_clk.
# Expect: u_core_reset_ch.stage1 takes the cone on asynchronous pin L
/^  tru_sync u_core_reset_ch (/,/^  );/c\
  tru_reset_sync u_core_reset_ch (\
    .clk(ch_clk),\
    .rst_n(core_rst_n),\
    .test_mode(test_mode),\
    .rst_sync_n(core_seen_ch_n)\
  );
