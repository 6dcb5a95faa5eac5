# TRU top after global placement

# stitch the top's own chains
source [file join $::env(TRU_TOP_FLOW) .. scripts scan_place.tcl]

# put the port buffers back beside their pins
source $::env(TRU_TOP_FLOW)/ports.tcl
