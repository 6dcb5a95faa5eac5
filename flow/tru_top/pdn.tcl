# TRU top power grid

# connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# place the mesh under the bumps
# The top is fed from the chip's bump array, one bump a rail every 40 um in
# both directions on M9, with the VSS bumps 20 um from the VDD bumps in x and
# in y. Straps of each rail every 40/7 um, with VSS half that pitch beside
# VDD, put every bump of either rail on a strap of its own net, on M9 along
# the columns and on M8 along the rows. The first VDD bump stands 10 um into
# the die. pdngen counts a strap's offset from the core edge to its center
# line.
set bump_pitch 40.0
set bump_first 10.0
set strap_pitch [expr {$bump_pitch / 7}]

# size the straps
# Across the SRAM row, above the last VSS bumps at y = 70 um, the current
# spreads sideways from the bump columns on M8 alone. M8 and M9 straps of
# 1.856 um leave the 1 um that the deck wants between long wide straps
# (M8.S.8, M9.S.8), which fills 65% of each layer. A pitch of 8 um with two
# pairs of 0.96 um straps filled only 48%.
set strap_width 1.856
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# place the M9 straps on the bump columns
set first_vdd [expr {$bump_first - $strap_pitch * floor(($bump_first - $core_left) / $strap_pitch)}]
set m9_offset [expr {$first_vdd - $core_left}]

# place the M8 straps on the bump rows
set vss_row [expr {$bump_first + $bump_pitch / 2}]
set first_vss [expr {$vss_row - $strap_pitch * floor(($vss_row - $core_bottom) / $strap_pitch)}]
set m8_offset [expr {$first_vss - $core_bottom}]

# rails and straps
# Standard-cell rails reach the mesh through M5 straps. M6 and M7 carry no
# supply straps, so the top's buses can cross the partitions and the SRAM
# row on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset -starts_with POWER

# pdngen's default cut pitches break the deck in the V6 arrays of the stacks
# from M5 to M8 (34 nm apart where 45 are needed) and between M8 and M9, so
# those connections take wider ones.
# Each stack from M5 to M8 is as tall on M6 as its cut array, and the deck
# allows M6 0.64 um at most (M6.W.2), so eight rows of cuts keep that pad at
# 0.6 um under the wide M8 straps.
set stack_pitch 0.078
set stack_rows 8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM straps
# The SRAMs' supply pins are M4 rails across the macro. M5 straps over them
# join the rails and rise to the mesh, a pair every 1.08 um. At twice that
# pitch, the rails, their vias and the stacks up to M8 took 38% of the drop
# at the worst SRAM. The offset keeps every pair 0.64 um clear of both macro
# edges, where the signal pins are.
set sram_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram_* $name] && $name ni $sram_masters} {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.704
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows

# partition ties
# Each partition brings its supply out on M5 straps over its whole height,
# and the mesh above drops onto them.
define_pdn_grid -name partition -macro -cells tru_channel -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows
