# TRU top floorplan targets

set targets(limits) signoff/tru_top.limits.toml

# Utilization in percent, by the plan's definition for the top: standard-cell
# area over the placeable area of the center region, which lies between the
# two inner partitions and excludes the SRAM footprints and the keep-out on
# each SRAM column's pin face.
set targets(utilization_scope) center
set targets(center_between) {u_channel1 u_channel2}
set targets(sram_pin_keepout) 1.0
set targets(utilization_start) {50.0 54.0}
set targets(utilization_placed) 68.0

# edge and layer of every port
set targets(pins) {
  north M5 {ch*_clk ch*_rst_n ch*_valid ch*_cmd* ch*_addr* ch*_data* ch*_be*}
  south M5 {trace_* trig_out*}
  west M4 {core_clk core_rst_n cfg_clk cfg_rst_n reg_* test_mode scan_en scan_in* scan_out*}
}

# macros and their orientations, and the keep-out around them in um
# The western partitions stand as drawn and the eastern ones mirrored about
# the y axis. SRAM columns alternate, so that each pair faces its pins out.
set targets(macros) {
  tru_channel {R0 MY}
  fakeram_256x64 {R0 MY}
  fakeram_256x128 {R0 MY}
}
set targets(macro_orients) {
  u_channel0 R0
  u_channel1 R0
  u_channel2 MY
  u_channel3 MY
}
set targets(macro_keepout) 1.0

# scan chains, unstitched at the floorplan and stitched after global placement
set targets(chains_stitched) {floorplan 0 placed 1}
set targets(chain_length) 500

# share of SLVT cells, in percent
set targets(slvt_share) 35.0
