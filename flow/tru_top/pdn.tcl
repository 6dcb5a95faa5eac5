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

# place the mesh under the bumps
# The top is fed from the chip's bump array, one bump a rail every 40 um in
# both directions on M9, with the VSS bumps 20 um from the VDD bumps. With M9
# straps of each rail every 8 um (a fifth of the bump pitch) and VSS 4 um
# beside VDD, every bump of either rail lands on a strap of its own net. The
# first VDD bump column stands 10 um into the die. pdngen counts a strap's
# offset from the core edge to its center line.
set bump_pitch 40.0
set bump_first 10.0
set m9_pitch [expr {$bump_pitch / 5}]
set m9_width 1.6
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set first_vdd [expr {$bump_first - $m9_pitch * floor(($bump_first - $core_left) / $m9_pitch)}]
set m9_offset [expr {$first_vdd - $core_left}]

# place the M8 straps on the edge strips
# Under every crossing of an M8 strap with an M5 strap of its net a via stack
# rises through M6 and M7, which is all that the top can cross the partitions
# and the SRAM columns with. The M8 straps are therefore sparse and narrow
# (under the wide-wire spacing rule), about one pair a M9 pitch. Both rails
# must also cross the edge strips above and below the partitions, whose M5
# straps end at the partitions' keep-out, so a pair stands on the middle of
# each strip and the others divide the span between them evenly.
set keepout $::env(MACRO_ROWS_HALO_Y)
set partition_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tru_channel"} {
    set partition_box [$inst getBBox]
    break
  }
}
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set south_middle [expr {($core_bottom + double([$partition_box yMin]) / $dbu - $keepout) / 2}]
set north_middle [expr {($core_top + double([$partition_box yMax]) / $dbu + $keepout) / 2}]
set m8_width 0.48
set m8_spacing 0.48
set m8_count [expr {max(1, round(($north_middle - $south_middle) / $m9_pitch))}]
set m8_pitch [expr {($north_middle - $south_middle) / $m8_count}]
set m8_offset [expr {$south_middle - ($m8_width + $m8_spacing) / 2 - $core_bottom}]

# rails and straps
# Standard-cell rails reach the mesh through M5 straps. M6 and M7 carry no
# supply, so the top's buses can cross the partitions on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# pdngen's default cut pitches break the deck in the V6 arrays of the stacks
# from M5 to M8 (34 nm apart where 45 are needed) and between M8 and M9, so
# those connections take wider ones.
set stack_pitch 0.078
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM straps
# The SRAMs' supply pins are M4 rails across the macro. M5 straps over them
# join the rails and rise to the mesh.
set sram_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram_* $name] && $name ni $sram_masters} {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_pitch

# partition ties
# Each partition brings its supply out on M5 straps over its whole height,
# and the mesh above drops onto them.
define_pdn_grid -name partition -macro -cells tru_channel -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $stack_pitch
