# Channel partition floorplan targets

set targets(limits) signoff/tru_channel.limits.toml

# utilization in percent, cells and taps over the core
set targets(utilization_start) {56.0 60.0}
set targets(utilization_placed) 68.0

# edge and layer of every port
set targets(pins) {
  north M5 {ch_clk ch_rst_n ch_valid ch_cmd* ch_addr* ch_data* ch_be*}
  east M4 {core_clk core_rst_n evt_* beat_* csr_* ch_down ch_unavailable}
  south M5 {test_mode scan_en scan_in* scan_out*}
}

# macros and their orientations, and the keep-out around them in um
set targets(macros) {}
set targets(macro_keepout) 0.0

# scan chains, unstitched at the floorplan and stitched after global placement
set targets(chains_stitched) {floorplan 0 placed 1}
set targets(chain_length) 500

# share of SLVT cells, in percent
set targets(slvt_share) 35.0
