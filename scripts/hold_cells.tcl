# Hold cells of a layout database by the end they serve and by what drove
# the net before them. Hold repair names its cells hold*, so a cell counts
# when its name says so. HOLD_DB is the database, HOLD_REPORT the output.

source [file join [file dirname [info script]] .. flow netlist_procs.tcl]

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# hold cells ahead of a net, and what drives the first of them
proc trace {net} {
  set length 0
  set driver [driver_iterm $net]
  while {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    incr length
    set net [[input_iterm [$driver getInst]] getNet]
    set driver [driver_iterm $net]
  }
  if {$driver eq "NULL"} {
    set origin port
  } else {
    set master [[$driver getInst] getMaster]
    set origin [expr {[$master isBlock] ? "sram" : ([$master isSequential] ? "register" : "logic")}]
    if {[string match port_* [[$driver getInst] getName]]} {
      set origin port
    }
  }
  return [list $length $origin]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    incr total
    continue
  }
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [trace [$iterm getNet]] length origin
    if {!$length} continue
    if {[$master isBlock]} {
      set end "SRAM input"
    } elseif {[$master isSequential]} {
      set end [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan input" : "register input"}]
    } else {
      set end "logic input"
    }
    dict incr counts "$end|$origin|cells" $length
    dict incr counts "$end|$origin|pins"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  lassign [trace [$bterm getNet]] length origin
  if {!$length} continue
  dict incr counts "output port|$origin|cells" $length
  dict incr counts "output port|$origin|pins"
}

set out [open $::env(HOLD_REPORT) w]
puts $out "hold cells in $::env(HOLD_DB): $total of [llength [$block getInsts]] instances"
puts $out [format "%-16s %-10s %8s %8s" end "driven by" cells pins]
foreach key [lsort [dict keys $counts *|cells]] {
  lassign [split $key |] end origin
  puts $out [format "%-16s %-10s %8d %8d" $end $origin [dict get $counts $key] [dict get $counts "$end|$origin|pins"]]
}
puts $out "A cell that serves several ends counts for each."
close $out
