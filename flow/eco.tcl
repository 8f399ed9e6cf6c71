# Engineering change on the routed block. The finished database is timed on
# extracted parasitics and checked for router markers; with nothing to mend
# it is copied through unchanged. Otherwise each round takes the fill out,
# repairs on the extracted timing, legalizes only the new and resized cells,
# reroutes the nets whose pins changed or moved, and fills again. Once
# nothing is left to mend, cells with slack to spare are sized down in a
# round of their own, and then LVT cells go back to RVT.

source [file join [file dirname [info script]] backend_common.tcl]

read_corners $corners(layout)
open_stage 7_finish
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $layout_dir/reports
file delete $reports/eco_summary.txt

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::layout_dir/$name.spef
  read_spef $::layout_dir/$name.spef
}

# What an engineering change would mend: setup at SS, hold at SS and FF,
# slew and load limits, ports without a buffer, and router markers on nets.
proc violations {label} {
  global reports corners
  set figures [timing_summary $reports/eco_summary.txt $label]
  set found {}
  if {[dict get $figures setup_wns] < 0} {
    lappend found "setup [format %.1f [dict get $figures setup_wns]] ps"
  }
  foreach corner $corners(hold) {
    if {[dict get $figures hold_wns_$corner] < 0} {
      lappend found "hold at $corner [format %.1f [dict get $figures hold_wns_$corner]] ps"
    }
  }
  set limits [limit_violations]
  if {$limits > 0} {
    lappend found "$limits slew, load or fanout limits"
  }
  set bare [llength [bare_ports]]
  if {$bare > 0} {
    lappend found "$bare ports without a buffer"
  }
  drt::check_drc -output_file $reports/eco_drc_$label.rpt
  lassign [router_markers $reports/eco_drc_$label.rpt] markers fixed
  if {$markers > 0} {
    lappend found "$markers router markers"
  }
  set line "$label: [expr {[llength $found] ? [join $found {, }] : {nothing to mend}}]"
  if {$fixed > 0} {
    append line "; $fixed markers between fixed shapes, which no reroute mends"
  }
  set out [open $reports/eco_summary.txt a]
  puts $out $line
  close $out
  puts "eco: $line"
  return $found
}

# Where each cell stands and what each net connects, to find the nets
# whose wiring the repair makes stale.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

proc stale_nets {before} {
  lassign $before cells nets
  set stale {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} continue
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend stale $net
    }
  }
  return $stale
}

# One round of change: the fill comes out, the given repair runs on the
# extracted timing, cells that it left alone are locked so that
# legalization moves only the new and resized ones, the nets whose pins
# changed or moved are routed again, and the fill goes back.
proc change_round {label repair} {
  global block reports route finish
  remove_fillers
  set before [snapshot]
  global_route -start_incremental
  uplevel #0 $repair

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists [lindex $before 0] [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get [lindex $before 0] [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set stale [stale_nets $before]
  foreach net $stale {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $label reroutes [llength $stale] nets"
  set pin_columns [close_sram_pin_columns]
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_$label.rpt -droute_end_iter $route(end_iterations) -verbose 1
  foreach obstruction $pin_columns {
    odb::dbObstruction_destroy $obstruction
  }

  filler_placement $finish(fillers)
  global_connect
  check_placement -verbose
  save_stage 8_eco
  extract 8_eco
  return [violations $label]
}

proc repair_rounds {found} {
  global eco
  for {set round 1} {$round <= $eco(rounds) && [llength $found]} {incr round} {
    set found [change_round round_$round {
      buffer_bare_ports
      repair_design_with_scan_enable
      repair_timing -setup -setup_margin $eco(setup_margin)
      repair_hold $eco(hold_margin) -hold_missed_only
    }]
  }
  return $found
}

extract 8_eco_start
set found [violations routed]
if {![llength $found]} {
  file copy -force $layout_dir/7_finish.odb $layout_dir/8_eco.odb
  file copy -force $layout_dir/7_finish.def $layout_dir/8_eco.def
  puts "eco: the routed database is copied through"
}
set found [repair_rounds $found]

# Cell size recovery
# Cells on paths with slack to spare are sized down, in their own Vt, and
# the nets around them routed again. The new routes can cost the worst
# path a few ps more than the repair foresaw; setup is then repaired back
# to the margin of the Vt recovery.
if {![llength $found] && [worst_slack -max -scene $corners(setup)] >= $eco(size_margin)} {
  set found [change_round resized {
    repair_timing -recover_power 100 -setup_margin $eco(size_margin) -skip_vt_swap
  }]
  if {![llength $found] && [worst_slack -max -scene $corners(setup)] < $eco(recover_margin)} {
    set found [change_round restored {
      repair_timing -setup -setup_margin $eco(recover_margin)
    }]
  }
  set found [repair_rounds $found]
}

# Vt recovery on the extracted wires
# The layout's extraction reads more capacitance than sign-off's, so the
# margin here leaves sign-off more than this in hand (see the settings).
if {![llength $found]} {
  set swapped [recover_vt $eco(recover_margin) $eco(recover_steps)]
  if {$swapped} {
    save_stage 8_eco
    set found [violations recovered]
  }
  set out [open $reports/eco_summary.txt a]
  puts $out "recovered: $swapped cells from LVT to RVT"
  close $out
}

report_paths $reports/eco $corners(setup) $route(report_paths)
report_sram_advances [sram_clock_advances $scan(core_clock) $corners(layout)] $reports/eco_sram_clock.txt
if {[llength $found]} {
  puts "eco: left after $eco(rounds) rounds: [join $found {, }]"
}
