# Placement: global placement, scan stitching, repair and legalisation, then
# the placed timing at the slow corner, congestion and static drop estimates

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
read_timing

# placement seeds
# Left to itself the placer pushed the west column's logic into the first
# two pairs and their banks a pair to the east, up to 60 um from their SRAMs.
# Each unit's cells are therefore spread at random over its own part of the
# floorplan first: a bank over its half of its pair's channel, a row's own
# logic over its band, the front end over the west column, the back end over
# the east column, APB at the north centre, and the rest over the core.
# Global placement then starts from there; nothing holds the cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set band_height [expr {($core_y1 - $core_y0) / $floorplan(bands)}]

foreach inst [$block getInsts] {
  if {[regexp "^$floorplan(macro_path)\$" [$inst getName] -> row bank]} {
    set box [$inst getBBox]
    set macro($row,$bank) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

set region(core) [list $core_x0 $core_y0 $core_x1 $core_y1]
set region(west) [list $core_x0 $core_y0 [expr {$core_x0 + $floorplan(west_column)}] $core_y1]
set region(east) [list [expr {$core_x1 - $floorplan(east_column)}] [lindex $floorplan(keepout) 1] $core_x1 $core_y1]
set region(north) [list [expr {$centre_x - $floorplan(pin_apb_span) / 2}] [lindex $macro(0,0) 3] \
  [expr {$centre_x + $floorplan(pin_apb_span) / 2}] $core_y1]
for {set row 0} {$row < $floorplan(bands)} {incr row} {
  set band_top [expr {$core_y1 - $row * $band_height}]
  set region(band,$row) [list [expr {$core_x0 + $floorplan(west_column)}] [expr {$band_top - $band_height}] \
    [expr {$core_x1 - $floorplan(east_column)}] $band_top]
  for {set bank 0} {$bank < 2 * $floorplan(pairs)} {incr bank} {
    set west_edge [lindex $macro($row,[expr {$bank & ~1}]) 2]
    set east_edge [lindex $macro($row,[expr {$bank | 1}]) 0]
    set middle [expr {($west_edge + $east_edge) / 2}]
    lassign $macro($row,$bank) - bottom - macro_top
    set region(bank,$row,$bank) [expr {$bank % 2 ? [list $middle $bottom $east_edge $macro_top] : [list $west_edge $bottom $middle $macro_top]}]
  }
}

proc seed {inst box} {
  lassign $box x0 y0 x1 y1
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round(($x0 + rand() * ($x1 - $x0)) * $units)}] [expr {round(($y0 + rand() * ($y1 - $y0)) * $units)}]
  $inst setPlacementStatus PLACED
}

expr {srand(1)}
set seeded {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern kind} $place(seeds) {
    if {[regexp $pattern $name -> first second]} {
      switch $kind {
        bank { set where bank,$first,$second }
        band { set where band,$first }
        default { set where $kind }
      }
      seed $inst $region($where)
      lappend seeded $inst
      dict incr counts $kind
      break
    }
  }
}
set movable 0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} { incr movable }
}
puts "placement seeds: $counts, [expr {$movable - [llength $seeded]}] of $movable cells unseeded"
foreach {pattern kind} $place(seeds) {
  if {![dict exists $counts $kind]} {
    puts "\[WARNING\] placement seeds: no cell matches the $kind pattern $pattern"
  }
}

# The other cells get their start from a wire-length placement around the
# seeded ones, which are held for that pass only.
foreach inst $seeded {
  $inst setPlacementStatus FIRM
}
global_placement -skip_nesterov_place
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# global placement
global_placement -skip_initial_place -timing_driven -density $place(density)
save_stage 4_1_global

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 4_2_stitched

# repair
# scan_en is held at 0 in functional mode, and repair leaves a net under case
# analysis unbuffered. The case is lifted for repair so that scan_en gets its
# buffer tree, then set again for timing.
estimate_parasitics -placement
set enable [get_ports $scan(enable)]
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable
save_stage 4_3_repaired

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place

# timing at the slow corner
estimate_parasitics -placement
set reports $layout_dir/reports
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count $place(report_paths) -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count $place(report_paths) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area

# congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# static drop
# The platform gives M8 and M9 no resistance, which stops the analysis. Each
# SRAM is charged its full 5 mW. The clock gates still drive their flops
# directly, so the drop beside them reads high until the tree is built.
foreach {layer resistance} $pdn(upper_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro_master)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $pdn(macro_power)
  }
}
log_begin $reports/place_ir.txt
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $pdn(supply_volts) : 0}]
  analyze_power_grid -net $net -source_type FULL
}
log_end
