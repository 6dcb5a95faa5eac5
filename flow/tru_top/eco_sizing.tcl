# TRU top ECO: slew repair by sizing up drivers
#
# Each round reads the pins over their slew or capacitance limit from
# report_check_types and swaps the driver of each such net to the next
# stronger cell of its family (same name up to the drive, same Vt suffix),
# leaving out the cells that DONT_USE_CELLS bars. A driver at the strongest
# size of its family stays as it is, and the round says so.

# the drive of a master's name, as a number: x1p5 = 1.5, xp33 = 0.33, x12f = 12
proc tru_drive_of {name} {
  if {![regexp {^(.*?)x([0-9]*)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base whole fraction fast suffix]} {
    return {}
  }
  if {$whole eq ""} { set whole 0 }
  set value $whole
  if {$fraction ne ""} {
    set value [expr {$whole + double("0.[string range $fraction 1 end]")}]
  }
  list $base $value $suffix
}

# the next stronger usable master of a master's family, or NULL
proc tru_stronger_master {master} {
  set family [tru_drive_of [$master getName]]
  if {$family eq ""} { return NULL }
  lassign $family base drive suffix
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [tru_drive_of $name]
      if {$other eq ""} continue
      lassign $other other_base other_drive other_suffix
      if {$other_base ne $base || $other_suffix ne $suffix || $other_drive <= $drive} continue
      if {[tru_barred $name]} continue
      # the same pins, so that every connection stays
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] ne [lsort [lmap term [$master getMTerms] {$term getName}]]} continue
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

proc tru_barred {name} {
  if {![info exists ::env(DONT_USE_CELLS)]} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# the odb instance of a name that sta prints, with or without escapes
proc tru_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the drivers of the register and clock gate clock pins whose slew is over
# a limit, as a dict of odb instances by name
# report_check_types leaves out set_max_transition -clock_path, so the
# clock pins are read one by one.
proc tru_clock_slew_drivers {block limit} {
  set drivers [dict create]
  set pins 0
  foreach pin [get_pins -quiet */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    incr pins
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [tru_find_inst $block [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  puts "eco_sizing: $pins clock pins over $limit ps, [dict size $drivers] drivers"
  return $drivers
}

proc tru_size_up_slew_drivers {rounds {clock_limit {}}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    if {$clock_limit ne ""} {
      set drivers [tru_clock_slew_drivers $block $clock_limit]
    }
    set pins 0
    set unread 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      incr pins
      set slash [string last / $pin_name]
      if {$slash < 0} {
        # a port
        incr unread
        continue
      }
      set inst [tru_find_inst $block [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_sizing: pin $pin_name of the slew report not found in the database"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_sizing: pin $pin_name of the slew report has no net"
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        incr unread
        continue
      }
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    set swapped 0
    set strongest 0
    dict for {name inst} $drivers {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        incr strongest
        continue
      }
      set master [tru_stronger_master [$inst getMaster]]
      if {$master eq "NULL"} {
        incr strongest
        continue
      }
      $inst swapMaster $master
      incr swapped
    }
    puts "eco_sizing: round $round, $pins pins over their slew or capacitance limit, [dict size $drivers] drivers: $swapped sized up, $strongest at their strongest or fixed, $unread pins driven by ports or undriven"
    if {!$swapped} break
  }
}
