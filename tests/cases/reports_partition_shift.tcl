# Damaged copy of the top with a partition moved

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# move the second partition 10 um east, which widens the channel west of it
set partition [$block findInst u_channel1]
if {$partition eq "NULL"} {
  error "reports_partition_shift: no u_channel1"
}
set location [$partition getLocation]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[lindex $location 0] + 10 * $dbu}] [lindex $location 1]
$partition setPlacementStatus FIRM
puts "reports_partition_shift: u_channel1 moved 10 um east"
write_db $::env(CASE_OUTPUT)
