# Liberty timing group order

# Sort each run of timing groups within a pin by its text. write_timing_model
# writes the groups of a pin with arcs to several clocks (the channel resets)
# in an order that changes from run to run, and the committed views are
# compared with the built ones entry by entry.
proc sort_timing_groups {text} {
  set lines [split $text "\n"]
  set count [llength $lines]
  set sorted {}
  set index 0
  while {$index < $count} {
    if {[lindex $lines $index] ne "      timing() \{"} {
      lappend sorted [lindex $lines $index]
      incr index
      continue
    }

    # collect the run of groups
    set groups {}
    while {$index < $count && [lindex $lines $index] eq "      timing() \{"} {
      set group {}
      while {$index < $count} {
        set line [lindex $lines $index]
        lappend group $line
        incr index
        if {$line eq "      \}"} {
          break
        }
      }
      lappend groups [join $group "\n"]
    }
    lappend sorted {*}[lsort $groups]
  }
  return [join $sorted "\n"]
}
