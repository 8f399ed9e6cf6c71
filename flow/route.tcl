# Routing: global routing on the layers of the settings, repair on its
# parasitics, antenna check and detailed routing. The stage stops before
# detailed routing if global routing overflows or setup is still far off
# after the repair, since the detailed router mends neither.

source [file join [file dirname [info script]] backend_common.tcl]

read_corners $corners(layout)
open_stage 5_cts
set ::clock_tree_built 1
read_constraints
set reports $layout_dir/reports
file delete $reports/route_summary.txt

# SRAM pin columns, closed on M5 while the router works
set pin_columns [close_sram_pin_columns]

# global routing
foreach {layer adjustment} $route(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  error "route: global routing overflows, see $reports/route_congestion.rpt; detailed routing not started ($message)"
}

estimate_parasitics -global_routing
timing_summary $reports/route_summary.txt global
report_paths $reports/route_global $corners(setup) $route(report_paths)

# repair on global routes
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $route(hold_margin) -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
set figures [timing_summary $reports/route_summary.txt repaired]
report_paths $reports/route_repaired $corners(setup) $route(report_paths)
save_stage 6_1_global
if {[dict get $figures setup_wns] < $route(setup_stop)} {
  error "route: setup misses by [format %.1f [expr {-[dict get $figures setup_wns]}]] ps after repair at global routing,\
    beyond the stop at [expr {-$route(setup_stop)}] ps; detailed routing not started"
}

# antennas
# The kit's technology LEF has no antenna rules and no diode cell; the check
# still runs, so that a LEF with rules is noticed.
set antennas [check_antennas -report_file $reports/route_antenna_global.txt]
if {$antennas > 0} {
  if {$route(diode) eq ""} {
    error "route: $antennas antenna violations at global routing and no diode cell in the settings"
  }
  repair_antennas $route(diode)
}

# detailed routing
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iterations) -verbose 1
set antennas [check_antennas -report_file $reports/route_antenna.txt]

lassign [router_markers $reports/route_drc.rpt] markers fixed
set out [open $reports/route_summary.txt a]
puts $out "detailed: router violations [format %10d $markers]"
puts $out "detailed: between fixed shapes [format %8d $fixed]"
puts $out "detailed: antenna violations [format %9d $antennas]"
close $out
puts "route: $markers router violations on nets, $fixed between fixed shapes, $antennas antenna violations"

# The database is written before extraction, which drops the router's patches.
foreach obstruction $pin_columns {
  odb::dbObstruction_destroy $obstruction
}
save_stage 6_route

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_route.spef
read_spef $layout_dir/6_route.spef
timing_summary $reports/route_summary.txt extracted
report_paths $reports/route $corners(setup) $route(report_paths)
report_sram_advances [sram_clock_advances $scan(core_clock) $corners(layout)] $reports/route_sram_clock.txt
