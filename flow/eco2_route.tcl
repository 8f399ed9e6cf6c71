# Routing of listed nets on a routed database: each net of the list loses its
# wire and is routed again, and every other wire stays where it is as far as
# the router allows. ECO_ROUTE_IN is the checkpoint, ECO_ROUTE_NETS the list
# (a net a line, # for comments) and ECO_ROUTE_OUT the checkpoint written,
# with its DEF beside it.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_corners $corners(layout)
read_db $::env(ECO_ROUTE_IN)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set output [file rootname $::env(ECO_ROUTE_OUT)]
set name [file tail $output]
set reports $layout_dir/reports
set summary $reports/${name}_summary.txt
file delete $summary

set nets {}
set in [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    error "eco_route: no net $line"
  }
  lappend nets $net
}
close $in
if {![llength $nets]} {
  error "eco_route: $::env(ECO_ROUTE_NETS) lists no net"
}

# Incremental routing
# The listed nets changed in an earlier session, which the incremental
# global router did not see, so each is taken off one pin and put back on
# it before its old wire is destroyed.
global_route -start_incremental
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    connect_pin $iterm $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [llength $nets] nets to route"
set pin_columns [close_sram_pin_columns]
global_route -end_incremental
detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter $eco2_route(end_iterations) -verbose 1
foreach obstruction $pin_columns {
  odb::dbObstruction_destroy $obstruction
}
set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
  error "eco_route: [llength $unrouted] listed nets have no wire, such as [lindex $unrouted 0]"
}

# Timing on the layout's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
timing_summary $summary routed
set limits [limit_violations]
drt::check_drc -output_file $reports/${name}_check_drc.rpt
lassign [router_markers $reports/${name}_check_drc.rpt] markers fixed
set out [open $summary a]
foreach {label value} [list "limit violations" $limits "router violations" $markers "between fixed shapes" $fixed] {
  puts $out [format "routed: %-20s %6d" $label $value]
}
close $out
report_paths $reports/$name $corners(setup) $eco2_route(report_paths)
puts "eco_route: $limits limit violations, $markers router markers on nets, $fixed between fixed shapes"

write_db $output.odb
write_def $output.def
