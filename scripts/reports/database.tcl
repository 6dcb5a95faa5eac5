# Shared procedures of the database reports

if {![info exists ::report_name]} {
  set ::report_name report
}
set ::report_lines {}
set ::report_failures 0

# Print a line and keep it for the text report.
proc say {message} {
  puts "$::report_name: $message"
  lappend ::report_lines $message
}

proc ok {message} {
  puts "report: ok $message"
  lappend ::report_lines "ok $message"
}

proc fail {message} {
  puts "report: FAIL $message"
  lappend ::report_lines "FAIL $message"
  incr ::report_failures
}

# Stop at once on something that cannot be read.
proc stop {message} {
  fail $message
  finish
}

# Write the text report and exit, non-zero on any miss.
proc finish {} {
  if {[info exists ::env(REPORT_TEXT)] && $::env(REPORT_TEXT) ne ""} {
    file mkdir [file dirname $::env(REPORT_TEXT)]
    set stream [open $::env(REPORT_TEXT) w]
    puts $stream [join $::report_lines \n]
    close $stream
  }
  if {$::report_failures} {
    puts "$::report_name: $::report_failures FAILED"
    exit 1
  }
  puts "$::report_name: PASSED"
  exit 0
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      stop "$name is not set"
    }
  }
}

# Read one database, or stop.
proc load_database {path} {
  if {![file readable $path]} {
    stop "cannot read database $path"
  }
  if {[catch {read_db $path} message] || [ord::get_db_block] eq "NULL"} {
    stop "cannot read database $path ([string trim $message])"
  }
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  say "read [file tail $path] ($path), design [$::block getName]"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc um2 {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Sort the instances as the floorplan check does: macros, taps, fill and
# decap (both CORE SPACER in the kit), and the standard cells.
proc sort_instances {} {
  set ::cells {}
  set ::taps {}
  set ::macros {}
  set ::fill 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ::macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend ::taps $inst
    } elseif {[$master isFiller]} {
      incr ::fill
    } else {
      lappend ::cells $inst
    }
  }
  if {![llength $::cells]} {
    stop "no standard cells in [$::block getName]"
  }
}

proc area_sum {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [um2 $inst]}]
  }
  return $area
}
