# Partition crossings in the flat netlist

# The top's constraints see each partition as its view, which holds none of
# its paths between ch_clk and core_clk. The partition's own constraints bound
# them to one core period in functional mode and one shift period in scan
# mode, with no hold check, so the flat run restates those bounds for every
# channel clock. The top has no register on a channel clock, so these match
# only paths inside the partitions.
set crossing_bound [expr {$::env(SESSION_MODE) eq "scan" ? 10000 : 1000}]
foreach channel_clock [get_clocks ch*_clk] {
  set_max_delay $crossing_bound -ignore_clock_latency -from $channel_clock -to [get_clocks core_clk]
  set_false_path -hold -from $channel_clock -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $channel_clock
  set_false_path -hold -from [get_clocks core_clk] -to $channel_clock
}
