# Scan restitch and its function check, on a copy of a checkpoint DEF
# (RESTITCH_DEF) in a scratch folder (LAYOUT_DIR)

source [file join [file dirname [info script]] .. flow backend_common.tcl]
source [file join [file dirname [info script]] .. flow netlist_procs.tcl]

set case $::env(RESTITCH_CASE)
if {$case ni {clean cut inject}} {
  error "restitch_check: no case $case"
}

read_lef $platform/lef/$flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $platform/lef/$lef
}
read_corners $corners(layout)
read_def $::env(RESTITCH_DEF)
read_constraints
set block [ord::get_db_block]

# A logic load on a scan flop's QN net: an input that is not an SI.
proc logic_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" &&
        ![string match port_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  return ""
}

proc move_load {from to} {
  set load [logic_load $from]
  if {$load eq ""} {
    return ""
  }
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  $load disconnect
  $load connect $to
  puts "restitch_check: moved $pin from [$from getName] to [$to getName]"
  return $pin
}

# Two scan flops whose QN nets both carry logic loads.
proc flop_pair {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [logic_load $net] ne ""} {
      lappend found $inst
      if {[llength $found] == 2} {
        return $found
      }
    }
  }
  error "restitch_check: no two scan flops with logic on QN"
}

# A logic pin moved from one flop's QN to another's in the copy, before
# the restitch. The broken DEF is kept beside the chain list.
if {$case eq "cut"} {
  lassign [flop_pair] first second
  move_load [[$second findITerm QN] getNet] [[$first findITerm QN] getNet]
  write_def $layout_dir/broken.def
}

# The same move made inside the restitch, after chain 0 is stitched,
# through the chain writer that it calls between its two readings.
if {$case eq "inject"} {
  rename write_chain write_chain_list
  proc write_chain {file chain order clock} {
    if {$chain == 0} {
      set first [lindex $order 0]
      set second [lindex $order 1]
      move_load [[$second findITerm QN] getNet] [[$first findITerm QN] getNet]
    }
    write_chain_list $file $chain $order $clock
  }
}

source [file join [file dirname [info script]] .. flow scan_restitch.tcl]
puts "restitch_check: $case: function check passed"
