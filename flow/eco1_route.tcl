# ECO 1, routing: the nets that the change touched are routed again on
# release 1.1's wiring, the rows are filled, and the block is timed on the
# layout's extraction.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_corners $corners(layout)
open_stage $::env(ECO1_ROUTE_FROM)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $layout_dir/reports
file delete $reports/eco1_summary.txt $reports/eco1_notes.txt

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::layout_dir/$name.spef
  read_spef $::layout_dir/$name.spef
}

# Nets with a pin on a new cell, nets that lost a pin, and nets whose wire
# a repair took away
proc stale_nets {} {
  set found [touched_nets]
  set listed [dict create]
  foreach net $found {
    dict set listed [$net getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $listed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[is_marked $net] || ([$net getWire] eq "NULL" && $pins >= 2)} {
      lappend found $net
    }
  }
  return $found
}

# Nets that a repair round changed: new, without a wire, with other pins,
# or with a cell that was resized or placed anew
proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $nets
}

proc changed_since {nets cells} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {[$net getWire] eq "NULL" || ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [lrange [dict get $cells [$inst getName]] 0 3] ne $now} {
        set changed 1
      }
    }
    if {$changed} {
      lappend found $net
    }
  }
  return $found
}

# Incremental routing
# The edits were made in earlier sessions, which the incremental global
# router did not see; each stale net is taken off one pin and put back on
# it so that the router counts it as changed. Its old wire is destroyed.
proc route_stale {label stale} {
  global reports eco1_route
  remove_fillers
  global_route -start_incremental
  set rerouted 0
  foreach net $stale {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      connect_pin $iterm $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco1: $label reroutes $rerouted nets"
  set pin_columns [close_sram_pin_columns]
  global_route -end_incremental
  detailed_route -output_drc $reports/eco1_route_$label.rpt -droute_end_iter $eco1_route(end_iterations) -verbose 1
  foreach obstruction $pin_columns {
    odb::dbObstruction_destroy $obstruction
  }
  filler_placement $::finish(fillers)
  global_connect
  check_placement -verbose
  return $rerouted
}

# What is left to mend: setup at SS, hold at SS and FF, limits and router
# markers, as the release's change stage counts them.
proc violations {label} {
  global reports corners
  set figures [timing_summary $reports/eco1_summary.txt $label]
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
  drt::check_drc -output_file $reports/eco1_drc_$label.rpt
  lassign [router_markers $reports/eco1_drc_$label.rpt] markers fixed
  if {$markers > 0} {
    lappend found "$markers router markers"
  }
  set line "$label: limits $limits, router markers $markers on nets and $fixed between fixed shapes;\
    [expr {[llength $found] ? [join $found {, }] : {nothing to mend}}]"
  set out [open $reports/eco1_summary.txt a]
  puts $out [format "%s: %-20s %6d" $label "limit violations" $limits]
  puts $out [format "%s: %-20s %6d" $label "router violations" $markers]
  puts $out [format "%s: %-20s %6d" $label "between fixed shapes" $fixed]
  close $out
  set out [open $reports/eco1_notes.txt a]
  puts $out $line
  close $out
  puts "eco1: $line"
  return $found
}

set rerouted [route_stale routed [stale_nets]]
extract 6_eco_route
set found [violations routed]

# Start nets on failing paths
# The wires that the router moved aside can cost a path of release 1.1 a few
# ps. The nets of such paths are opened to new buffers in the repair round,
# while their cells stay as they are.
proc open_failing_nets {} {
  global corners
  set opened 0
  set searches [list max $corners(setup)]
  foreach corner $corners(hold) {
    lappend searches min $corner
  }
  foreach {delay corner} $searches {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} continue
        set net [sta::sta_to_db_net $net]
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && ![string match port_* [$net getName]]} {
          $net setDoNotTouch 0
          incr opened
        }
      }
    }
  }
  return $opened
}

# Repair rounds on extraction
# Anything left after routing is repaired on the extracted wires, again on
# the changed nets alone, and those nets are routed once more.
for {set round 1} {$round <= $eco1_repair(rounds) && [llength $found]} {incr round} {
  remove_fillers
  set before [cell_snapshot]
  set connections [net_snapshot]
  set held [hold_start_cells]
  set opened [open_failing_nets]
  puts "eco1: round $round opens $opened start nets on failing paths to buffering"
  repair_changed $held $before
  lassign [compare_cells $before] added resized moved
  puts "eco1: round $round added $added cells, resized $resized and moved $moved start cells"
  set out [open $reports/eco1_notes.txt a]
  puts $out "round_$round: $opened start nets on failing paths opened to buffering; $added cells added, $resized start cells resized, $moved moved"
  close $out
  set stale [changed_since $connections $before]
  if {![llength $stale]} {
    puts "eco1: round $round changed nothing"
    break
  }
  incr rerouted [route_stale round_$round $stale]
  extract 6_eco_route
  set found [violations round_$round]
}

# Clock slew at the new registers and the new clock gate
set worst 0.0
set worst_pin ""
foreach inst [$block getInsts] {
  if {![is_new $inst] || ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

report_paths $reports/eco1 $corners(setup) $eco1_route(report_paths)
set out [open $reports/eco1_notes.txt a]
puts $out [format "clock slew at the new registers and clock gate: worst %.1f ps at %s (layout corners, extracted)" $worst $worst_pin]
puts $out "nets routed again: $rerouted"
if {[llength $found]} {
  puts $out "left: [join $found {, }]"
}
close $out
save_stage 6_eco_route
if {[llength $found]} {
  puts "eco1: left after routing: [join $found {, }]"
}
