# Placement: global placement, scan stitching, repair and legalisation, then
# the placed timing at the slow corner, congestion and static drop estimates

source [file join [file dirname [info script]] backend_common.tcl]

open_stage 3_pdn
read_timing

# Slack beyond the target goes back as area and power in every later
# repair; the setting is kept in the database.
set_opt_config -spend_slack 1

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
# The placer's own repairs stay virtual: they weight the nets but add no
# cells. Kept, they buffered nets of a placement that had not converged
# (7,800 cells in release 1.0) and no later step took them out. Design
# repair after stitching and the repairs behind the tree do the real work.
global_placement -skip_initial_place -timing_driven -density $place(density) -keep_resize_below_overflow 0
save_stage 4_1_global

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 4_2_stitched

# SRAM tie groups
# Synthesis ties each SRAM's 64 write-mask pins high from one cell, and
# design repair would give every pin a tie cell of its own (1,523 cells in
# release 1.0). The pins stand 144 nm apart in one column, so a tie cell
# beside each group of place(tie_pins) pins keeps every tie wire a few
# microns long; the nets are then kept from repair.
set block [ord::get_db_block]
set tie_cells 0
set tie_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set net [[output_iterm $inst] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : ""}
  }] {}]
  if {![llength $loads] || [llength $loads] != [llength [$net getITerms]] - 1} continue
  set sram [[lindex $loads 0] getInst]
  set box [$sram getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set loads [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $loads]
  set step [expr {round(([lindex $floorplan(macro_halo) 0] + 1.0) * [$block getDbUnitsPerMicron])}]
  for {set first 0} {$first < [llength $loads]} {incr first $place(tie_pins)} {
    set group [lrange $loads $first [expr {$first + $place(tie_pins) - 1}]]
    set pin [[lindex $group [expr {[llength $group] / 2}]] getBBox]
    set x [expr {[$pin xMin] < $middle ? [$pin xMin] - $step : [$pin xMax] + $step}]
    if {$first == 0} {
      set tie $inst
      set tie_net $net
    } else {
      set name sram_tie_$tie_cells
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_out]
      [output_iterm $tie] connect $tie_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    $tie setLocation $x [$pin yMin]
    $tie setPlacementStatus PLACED
    lappend tie_nets $tie_net
    incr tie_cells
  }
}
foreach net $tie_nets {
  set_dont_touch [sta::db_to_sta_net $net]
}
puts "placement: $tie_cells tie cells for SRAM pins, $place(tie_pins) pins each"

# scan enable tree
# Design repair buffered scan_en's 33,000 loads as a chain of small
# buffers 26 levels deep (1,346 cells in release 1.0). The loads are cut
# instead into groups by place, each group fed by one buffer at its
# middle, and those buffers again, up to the port. Repair then mends
# whatever slew the tree misses.
proc split_by_place {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set left [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $left / $parts}]
  return [concat [split_by_place [lrange $sorted 0 $cut-1] $left] \
    [split_by_place [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

set enable_net [[$block findBTerm $scan(enable)] getNet]

# Buffers that global placement put on the net go first.
set queue [list $enable_net]
set loads {}
set buffers {}
set nets {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend nets [[output_iterm $inst] getNet]
      lappend queue [[output_iterm $inst] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
set removed [llength $buffers]

set points {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] - x y
  lappend points [list $iterm $x $y]
}
set level 0
set tree_cells 0
foreach {size cell} $scan(enable_tree) {
  if {[llength $points] <= $size} break
  set parents {}
  foreach group [split_by_place $points [expr {([llength $points] + $size - 1) / $size}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set name scan_enable_${level}_$tree_cells
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    [output_iterm $buffer] connect $net
    set input [input_iterm $buffer]
    $input connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list $input $x $y]
    incr tree_cells
  }
  set points $parents
  incr level
}
# One buffer amid the top of the tree drives it, so that no wire of the
# tree crosses the whole die; the port's own driver reaches that buffer.
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan(enable_root)] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_out]
foreach point $points {
  [lindex $point 0] disconnect
  [lindex $point 0] connect $root_net
}
[output_iterm $root] connect $root_net
[input_iterm $root] connect $enable_net
set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points]))}]
$root setLocation $x $y
$root setPlacementStatus PLACED
incr tree_cells

puts "placement: $removed buffers taken off scan_en; scan enable tree of $tree_cells buffers in $level levels and a root"

# port buffers
# Under the output slew limit, design repair would buffer the outputs with
# cells that later repairs may take out again. Every port gets its own
# buffer, kept from repair, before the repair runs.
puts "placement: [buffer_bare_ports] ports buffered"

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
hold_port_buffers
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
