# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en [$scan_en_term getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en
}

# Return the flops that a net feeds, through buffers and inverters, or
# "none" if it feeds anything else.
proc flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set next [flop_loads [[$inst findITerm Y] getNet]]
      if {$next eq "none"} {
        return none
      }
      lappend flops {*}$next
    } elseif {[regexp {^(DFF|SDF)} $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } else {
      return none
    }
  }
  return $flops
}

# Find the first stage of every bit synchronizer. It is named stage1 in its
# tru_sync instance and feeds nothing but the next register, so a register
# that merely shares the name keeps its scan flop.
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    continue
  }
  set loads [flop_loads [[$inst findITerm QN] getNet]]
  if {$loads ne "none" && [llength $loads]} {
    lappend first_stages [$inst getName]
  }
}

# Swap each logic flop to the scan flop of the same drive and flavour
# dbInst swapMaster refuses masters with more terminals, so each flop is
# rebuilt under its own name. The scan input is tied to the flop's own output
# until the chains are stitched, which keeps the input driven and loads the
# output as a chain will.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_.*)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {$name in $first_stages} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH$drive$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop SDFH$drive$flavour for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# tie every clock gate's test enable to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie eq $scan_en} {
    incr gates
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  incr gates

  # remove a tie cell that drives nothing now
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [$tie getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
  }
}

puts "scan_swap: $swapped flops swapped to scan flops, $kept synchronizer first stages kept"
foreach name $first_stages {
  puts "scan_swap:   kept $name"
}
puts "scan_swap: $gates clock gates with their test enable on scan_en"
