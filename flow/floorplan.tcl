# Floorplan: outline sized from the netlist, macro bands, keep-out and pins.
# The core takes the cell area that the design will have after the scan swap
# plus the macros, at the utilization of the settings, unless the settings pin
# the outline. Macros are found by master and placed from the row and bank in
# their instance names, and every number is printed so that it can be pinned.

source [file join [file dirname [info script]] common.tcl]

# netlist
read_lef $platform/lef/$flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $platform/lef/$lef
}
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $flow(site)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $floorplan(macro_master)} {
      lappend macros $inst
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "floorplan: scan twin $twin of [$master getName] is not in the libraries"
    }
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# Rows sit on a 2.16 um grid in y from the die origin (8 rows, 45 M4 tracks),
# so the macros below land on rows and their M4 pins on tracks at once. The
# core starts in x on 0.108 um, a whole number of sites and of M1 tracks.
set macro_grid_y [expr {8 * $row_height}]
set x_grid [expr {2 * $site_width}]
if {[llength $floorplan(die_area)] == 4 && [llength $floorplan(core_area)] == 4} {
  set die $floorplan(die_area)
  set core $floorplan(core_area)
} else {
  set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set rows [expr {int(round(sqrt($core_target / $floorplan(aspect)) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(round($core_target / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set margin_y [expr {round($floorplan(core_margin_y) / $macro_grid_y) * $macro_grid_y}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set margin_x [expr {round(($floorplan(aspect) * $die_height - $core_width) / 2 / $x_grid) * $x_grid}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die [list 0 0 $die_width $die_height]
  set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -die_area $die -core_area $core -site $flow(site)
source $platform/openRoad/make_tracks.tcl

# keep-out at the south-east corner
lassign $floorplan(keepout) keepout_width keepout_height
set keepout [list [expr {$die_x1 - $keepout_width}] $die_y0 $die_x1 [expr {$die_y0 + $keepout_height}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout
set units [$block getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [expr {round($keepout_x0 * $units)}] [expr {round($keepout_y0 * $units)}] \
    [expr {round($keepout_x1 * $units)}] [expr {round($keepout_y1 * $units)}]
}

# Rows under the keep-out are shortened to end at its west edge, so that
# neither taps nor rails are put there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $keepout_y1 || [microns [$box xMax]] <= $keepout_x0} continue
  set origin [$row getOrigin]
  set kept_sites [expr {int(floor(($keepout_x0 - [microns [lindex $origin 0]]) / $site_width))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $kept_sites [$site getWidth]
}

# macro bands
# Band r holds row r of the sketch, row 0 to the north. Its banks sit in
# pairs, west to east: bank b goes to pair b/2, even banks on the west side
# mirrored (MY) and odd banks on the east side (R0), so both pin edges face
# the channel between them. The pairs share the band evenly between the
# west and east columns, back to back with their neighbours.
set band_height [expr {$core_height / $floorplan(bands)}]
set band_x0 [expr {$core_x0 + $floorplan(west_column)}]
set band_x1 [expr {$core_x1 - $floorplan(east_column)}]
set slot [expr {($band_x1 - $band_x0) / $floorplan(pairs)}]
set macro_master [$db findMaster $floorplan(macro_master)]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set channel [expr {$slot - 2 * $macro_width}]
if {$channel < 4 * [lindex $floorplan(macro_halo) 0]} {
  error "floorplan: a slot of $slot um leaves no channel between two macros"
}
if {[llength $macros] != $floorplan(bands) * 2 * $floorplan(pairs)} {
  error "floorplan: [llength $macros] $floorplan(macro_master) instances, expected [expr {$floorplan(bands) * 2 * $floorplan(pairs)}]"
}

proc snap {value grid origin mode} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$mode eq "up" ? ceil($steps - 1e-9) : ($mode eq "down" ? floor($steps + 1e-9) : round($steps))}]
  return [expr {$origin + $steps * $grid}]
}

set taken {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp "^$floorplan(macro_path)\$" $name -> row bank]} {
    error "floorplan: macro $name does not match the row and bank pattern"
  }
  if {$row >= $floorplan(bands) || $bank >= 2 * $floorplan(pairs) || [dict exists $taken $row,$bank]} {
    error "floorplan: macro $name has row $row and bank $bank, outside the plan or taken twice"
  }
  dict set taken $row,$bank $name
  set pair [expr {$bank / 2}]
  set centre [expr {$band_x0 + ($pair + 0.5) * $slot}]
  if {$bank % 2 == 0} {
    set orient MY
    set x [snap [expr {$centre - $channel / 2 - $macro_width}] $site_width $core_x0 up]
  } else {
    set orient R0
    set x [snap [expr {$centre + $channel / 2}] $site_width $core_x0 down]
  }
  set band_top [expr {$core_y1 - $row * $band_height}]
  set y [snap [expr {$band_top - $band_height / 2 - $macro_height / 2}] $macro_grid_y 0 nearest]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro row %d bank %d pair %d %s at (%.3f %.3f) %s" $row $bank $pair $orient $x $y $name]
}

# Back-to-back macros of neighbouring pairs touch only through their blocked
# sides. Closer than one site, their obstructions give spacing markers that no
# route can mend, so we stop here instead.
foreach key [dict keys $taken] {
  lassign [split $key ,] row bank
  if {$bank % 2 == 1 && [dict exists $taken $row,[expr {$bank + 1}]]} {
    set next [expr {$bank + 1}]
  } else {
    continue
  }
  set east [[[$block findInst [dict get $taken $row,$bank]] getBBox] xMax]
  set west [[[$block findInst [dict get $taken $row,$next]] getBBox] xMin]
  set gap [expr {($west - $east) / double([$block getDbUnitsPerMicron])}]
  if {$gap < $site_width - 1e-6} {
    error [format "floorplan: macros of row %d, banks %d and %d, are %.3f um apart (less than a site)" $row $bank $next $gap]
  }
}

lassign $floorplan(macro_halo) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins
set north $floorplan(pin_layer_north)
set sides $floorplan(pin_layer_west_east)
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group other
  foreach {pattern kind} {desc_* west sk_* east apb_* apb scan_* scan} {
    if {[string match $pattern $name]} { set group $kind; break }
  }
  dict lappend ports $group $name
}

# Clocks and resets at the centre of the north edge, clk in the middle.
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set gap $floorplan(pin_clock_gap)
foreach {port offset} [list clk 0 rst_n -$gap pclk $gap presetn [expr {2 * $gap}]] {
  place_pin -pin_name $port -layer $north -location [list [expr {$centre_x + $offset}] $die_y1] -force_to_die_boundary
}

# Chains 0 to 14 run in strips west to east, so their ports are spread along
# the north edge in that order; chain 15 is on apb_clk and joins the APB pins.
set core_chains $scan(core_chains)
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / $core_chains}]
  if {abs($x - $centre_x) < 4 * $gap} {
    set x [expr {$x + 6 * $gap}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $north -location [list [expr {$x - $gap / 2}] $die_y1] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $north -location [list [expr {$x + $gap / 2}] $die_y1] -force_to_die_boundary
}

set apb_ports [concat [dict get $ports apb] scan_en "scan_in\[$scan(apb_chain)\]" "scan_out\[$scan(apb_chain)\]"]
set apb_x0 [expr {$centre_x - $floorplan(pin_apb_span) / 2}]
set apb_x1 [expr {$centre_x + $floorplan(pin_apb_span) / 2}]
set_io_pin_constraint -pin_names [dict get $ports west] -region left:*
set_io_pin_constraint -pin_names [dict get $ports east] -region "right:[expr {$keepout_y1 + 2 * $row_height}]-$die_y1"
set_io_pin_constraint -pin_names $apb_ports -region "top:$apb_x0-$apb_x1"
place_pins -hor_layers $sides -ver_layers $north

# summary
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Hold buffers for the SRAM inputs go beside the pins: one BUFx2 per driven
# macro input should take a small share of the channel between the halos.
set driven_inputs 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr driven_inputs
        break
      }
    }
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set channel_area [expr {($channel - 2 * $halo_x) * $macro_height * [llength $macros] / 2}]
set hold_share [expr {100 * $driven_inputs * $buffer_area / $channel_area}]

set report [open $layout_dir/reports/floorplan.txt w]
foreach {label value} [list \
    "cell area after scan (um2)" [format %.1f $cell_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
    "die area" [format "{%s}" [join [lmap v $die {format %.3f $v}]]] \
    "core area" [format "{%s}" [join [lmap v $core {format %.3f $v}]]] \
    "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "die aspect" [format %.4f [expr {$die_width / $die_height}]] \
    "utilization" [format "%.2f %%" [expr {100 * $utilization}]] \
    "band height (um)" [format %.2f $band_height] \
    "pair slot (um)" [format %.2f $slot] \
    "channel between macros (um)" [format %.2f $channel] \
    "driven macro inputs" $driven_inputs \
    "one BUFx2 per input (% of channel)" [format %.1f $hold_share]] {
  puts [format "%-30s %s" $label $value]
  puts $report [format "%-30s %s" $label $value]
}
close $report

save_stage 1_floorplan
