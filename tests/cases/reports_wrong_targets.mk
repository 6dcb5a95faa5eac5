# Wrong targets for the report cases

# a ch_clk insertion delay that no tree meets
CASE_CLOCK_CHANNEL_INSERTION_PS := 1

# a hold buffer budget that even a level without hold buffers misses
CASE_HOLD_BUDGET := 0
