# ECO 4, finish: a timing check of every path that the change touches, on
# the layout's own extraction, before the routed change becomes the ECO's
# 8_eco. Nothing can be repaired in metal alone, so a miss stops it here.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco4_settings.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]

read_corners $corners(layout)
open_stage 2_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/reports/eco4_finish.spef
read_spef $layout_dir/reports/eco4_finish.spef

set report [open $layout_dir/reports/eco4_timing.txt w]
set failed 0

proc endpoint_slack {pin side corner} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $pin] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Endpoints: the D pins of the used spare flops and of every register that
# a used spare gate drives, directly or through other used spares
set used {}
foreach line [split [string trim [read [set in [open $layout_dir/eco4_used.txt]]]] \n] {
  if {[string match #* $line]} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "eco4: used spare [lindex $line 0] is not in the routed database"
  }
  lappend used $inst
}
close $in
set endpoints {}
foreach inst $used {
  foreach pin [get_fanout -from [sta::db_to_sta_pin [output_iterm $inst]] -endpoints_only -flat] {
    if {[get_full_name $pin] ni [lmap p $endpoints {get_full_name $p}]} {
      lappend endpoints $pin
    }
  }
}

puts $report [format "%-64s %10s %10s" "Endpoint of a used spare" "setup SS" "hold FF"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $endpoints] {
  set setup [endpoint_slack $pin max ss]
  set hold [endpoint_slack $pin min ff]
  set line [format "%-64s %10s %10s" [string map {\\ {}} [get_full_name $pin]] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  if {($setup ne "" && $setup < $eco4_finish(setup_margin)) || ($hold ne "" && $hold < $eco4_finish(hold_margin))} {
    append line "  below the margin"
    incr failed
  }
  puts $report $line
}

# Slew at the used spares' outputs
puts $report ""
foreach inst $used {
  set pin [sta::db_to_sta_pin [output_iterm $inst]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $report [format "%-40s output slew %.1f ps at the slowest corner" [$inst getName] $slew]
  if {$slew > $eco4_finish(max_slew)} {
    incr failed
  }
}
close $report

if {$failed} {
  error "eco4: $failed timing checks below the margin, see $layout_dir/reports/eco4_timing.txt"
}
