# ECO 1, repair: slew, load, setup and hold on the nets that the change
# touched, with new buffers only.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_corners $corners(layout)
open_stage 3_clock
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $layout_dir/reports
file delete $reports/eco1_repair.txt

set held [hold_start_cells]
puts "eco1: repair on [llength [lindex $held 2]] changed nets, [llength [lindex $held 0]] start cells and\
  [llength [lindex $held 1]] other nets held"
set before [cell_snapshot]

# Placement estimates
# The changed nets have no wires yet. Timing here reads estimates on every
# net, which put release 1.1's worst setup path at about -24 ps where its
# extraction reads +8 ps, so the figures of this stage serve the changed
# paths alone; the route stage times the whole block on extraction.
estimate_parasitics -placement
timing_summary $reports/eco1_repair.txt before

repair_changed $held $before

lassign [compare_cells $before] added resized moved
estimate_parasitics -placement
timing_summary $reports/eco1_repair.txt after
set out [open $reports/eco1_repair.txt a]
puts $out "repair: $added cells added, $resized start cells resized, $moved start cells moved"
close $out
puts "eco1: repair added $added cells, resized $resized and moved $moved start cells"
if {$moved} {
  error "eco1: $moved start cells moved in repair"
}
save_stage 4_repair
