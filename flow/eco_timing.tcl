# Timing of a change's routed checkpoint on the layout's extraction, with the
# router's markers from the held routing's own check, as the stage summary
# that the stage check reads

source [file join [file dirname [info script]] backend_common.tcl]

read_corners $corners(layout)
read_db $::env(ECO_TIMING_IN)
set ::clock_tree_built 1
read_constraints

set reports $layout_dir/reports
set name $::env(ECO_TIMING_NAME)
set summary $reports/${name}_summary.txt
file delete $summary

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$name.spef
read_spef $reports/$name.spef
timing_summary $summary routed
set limits [limit_violations]
lassign [router_markers $::env(ECO_TIMING_DRC)] markers fixed
set out [open $summary a]
foreach {label value} [list "limit violations" $limits "router violations" $markers "between fixed shapes" $fixed] {
  puts $out [format "routed: %-20s %6d" $label $value]
}
close $out
report_paths $reports/$name $corners(setup) $route(report_paths)
puts "eco_timing: $limits limit violations, $markers router markers on nets, $fixed between fixed shapes"
