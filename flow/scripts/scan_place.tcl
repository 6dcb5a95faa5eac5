# Scan stitching after global placement
#
# The chains are stitched by location once the flops are placed, and the
# supplies of the cells that the placer added are connected.
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
