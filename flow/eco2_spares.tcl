# ECO 2, spares: groups of spare gates, flops and clock gates in the free
# sites of release 1.2's database, inputs tied low, flops on the clock trees

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

# The shared procedures tag a new cell with this property: here it marks
# the spares.
set eco1_tag $eco2_spares(property)

read_corners $corners(layout)
read_db $::env(ECO2_START)
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $eco2_spares(prefix)
set reports $layout_dir/reports
set report [open $reports/eco2_spares.txt w]

proc note {line} {
  puts "eco2: $line"
  puts $::report $line
}

proc um {value} {
  return [expr {round($value * $::units)}]
}

remove_fillers
set before [cell_snapshot]

# Anchors
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc anchor_of {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {![llength $xs]} {
    error "eco2: no cell matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $xs]]
}

set in [open $layout_dir/$eco2_tap(name).txt]
lassign [read $in] tap_name tap_polarity tap_slack tap_loaded
close $in
set tap [$block findNet $tap_name]
if {$tap eq "NULL"} {
  error "eco2: no tap net $tap_name"
}
lassign [[[driver_iterm $tap] getInst] getLocation] tap_x tap_y

# Places no spare may take
# The SE keep-out and every SRAM with its halo, and the channel in front
# of each SRAM's pin edge. The pin edge is found from the SRAM's own signal
# pins, whichever side they stand on. A placement blockage over the
# channels would also cover the hold and tie cells that stand there, which
# the placement check refuses, so groups start clear of these places and
# are checked after legalization.
set forbidden {}
set die [$block getDieArea]
lassign $floorplan(keepout) keep_width keep_height
lappend forbidden [list keep-out [expr {[$die xMax] - [um $keep_width]}] [$die yMin] [$die xMax] [expr {[$die yMin] + [um $keep_height]}]]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lassign $floorplan(macro_halo) halo_x halo_y
  lappend forbidden [list [$inst getName] [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
    [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$sum / $count < $middle} {
    set channel [list [expr {[$box xMin] - [um $eco2_place(pin_channel)]}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + [um $eco2_place(pin_channel)]}] [$box yMax]]
  }
  lappend forbidden [list "pin channel of [$inst getName]" {*}$channel]
}
note "[llength [sram_instances]] SRAM pin channels of $eco2_place(pin_channel) um, the keep-out and the SRAM halos are closed to spares"

proc overlaps {box x0 y0 x1 y1} {
  lassign $box - bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# Nearest point to (x, y) whose clearance square meets nothing forbidden,
# searched on rings of 1 um
proc free_point {x y clearance} {
  set step [um 1.0]
  set margin [um $clearance]
  for {set ring 0} {$ring < 100} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set px [expr {$x + $i * $step}]
        set py [expr {$y + $j * $step}]
        if {$px - $margin < [$::core xMin] || $px + $margin > [$::core xMax] ||
            $py - $margin < [$::core yMin] || $py + $margin > [$::core yMax]} continue
        set clear 1
        foreach box $::forbidden {
          if {[overlaps $box [expr {$px - $margin}] [expr {$py - $margin}] [expr {$px + $margin}] [expr {$py + $margin}]]} {
            set clear 0
            break
          }
        }
        set far [expr {abs($i) + abs($j)}]
        if {$clear && ($best eq "" || $far < [lindex $best 0])} {
          set best [list $far $px $py]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "eco2: no free point within 100 um of [microns $x] [microns $y]"
}

# Group contents
proc expand {set} {
  set masters {}
  foreach {master count} $set {
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

# {name anchor_x anchor_y flops cells chain}, flops as a list of clock ports
set groups {}
foreach {name patterns flops} $eco2_spares(groups) {
  if {$patterns eq "tap"} {
    set anchor [list $tap_x $tap_y 1]
    note [format "group %s: anchor the tap %s at %.2f %.2f um" $name $tap_name [microns $tap_x] [microns $tap_y]]
  } else {
    set anchor [anchor_of $patterns]
    note [format "group %s: anchor the mean of %d cells of %s at %.2f %.2f um" $name [lindex $anchor 2] $patterns \
      [microns [lindex $anchor 0]] [microns [lindex $anchor 1]]]
  }
  set clocks {}
  foreach {port count} $flops {
    lappend clocks {*}[lrepeat $count $port]
  }
  set chain [expr {$patterns eq "tap" ? $eco2_spares(chain) : {}}]
  set point [free_point {*}[lrange $anchor 0 1] $eco2_place(clearance)]
  lappend groups [list $name {*}$point $clocks [expand $eco2_spares(gate_set)] $chain]
}

# Grid groups
# The core is cut into columns and rows, and each group starts at the
# middle of its cell, moved to the nearest point clear of SRAMs, channels
# and the keep-out.
lassign $eco2_spares(grid) columns rows
set width [expr {([$core xMax] - [$core xMin]) / $columns}]
set height [expr {([$core yMax] - [$core yMin]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height)}]
    set point [free_point $x $y $eco2_place(clearance)]
    set name grid_${column}_$row
    note [format "group %s: grid point %.2f %.2f um, placed from %.2f %.2f um" $name [microns $x] [microns $y] \
      [microns [lindex $point 0]] [microns [lindex $point 1]]]
    lappend groups [list $name {*}$point [list $eco2_spares(grid_clock)] [expand $eco2_spares(grid_set)] {}]
  }
}

# Cells
# Each group gets its gates, flops, delay chain and enough low ties that
# none drives more than the tie limit. The cells start in rows around the
# group's point and are legalized together.
proc make_cell {name master} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master$::eco2_spares(suffix)] $name]
  if {$cell eq "NULL"} {
    error "eco2: $name could not be made"
  }
  return $cell
}

proc tied_inputs {cell} {
  set found {}
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend found $iterm
    }
  }
  return $found
}

set pitch [um 1.5]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops {}
set ties {}
set chain_cells {}
set members [dict create]
foreach group $groups {
  lassign $group name x y clocks gates chain
  set cells {}
  set index 0
  foreach master $gates {
    lappend cells [make_cell $prefix${name}_[string tolower $master]_$index $master]
    incr index
  }
  foreach port $clocks {
    set flop [make_cell $prefix${name}_flop_${port}_$index $eco2_spares(flop)]
    lappend cells $flop
    lappend flops [list $flop $port]
    incr index
  }
  set tied {}
  foreach cell $cells {
    if {[[$cell getMaster] getName] eq "$eco2_spares(flop)$eco2_spares(suffix)"} {
      lappend tied {*}[lmap iterm [tied_inputs $cell] {expr {[[$iterm getMTerm] getName] eq "CLK" ? [continue] : $iterm}}]
    } else {
      lappend tied {*}[tied_inputs $cell]
    }
  }
  foreach master $chain {
    set cell [make_cell $prefix${name}_chain_$index $master]
    lappend cells $cell
    lappend chain_cells $cell
    incr index
  }
  set group_ties {}
  for {set tie 0} {$tie * $eco2_spares(tie_loads) < [llength $tied]} {incr tie} {
    set cell [make_cell $prefix${name}_tielo_$tie $eco2_spares(tie_low)]
    lappend cells $cell
    lappend group_ties $cell
  }
  lappend ties [list $name $group_ties $tied]
  dict set members $name $cells

  # The chain starts on the tap driver, whose net should gain no wire
  # beyond the first cell's pin.
  set position 0
  foreach cell $cells {
    if {$cell in $chain_cells} {
      $cell setLocation $tap_x $tap_y
      $cell setPlacementStatus PLACED
      continue
    }
    set column [expr {$position % $eco2_place(row_cells)}]
    set line [expr {$position / $eco2_place(row_cells)}]
    $cell setLocation [expr {$x + ($column - $eco2_place(row_cells) / 2) * $pitch}] \
      [expr {$y + ($line - [llength $cells] / $eco2_place(row_cells) / 2) * 2 * $row_height}]
    $cell setPlacementStatus PLACED
    incr position
  }
}
set spares [concat {*}[dict values $members]]
note "[llength $spares] spare cells in [llength $groups] groups, [llength $flops] of them flops"

# Legalization, start cells locked
set_placement_padding -instances $spares -left $eco2_place(padding) -right $eco2_place(padding)
for {set window $eco2_place(window)} {[catch {legalize_new_cells $before $window} message]} {incr window $eco2_place(window_step)} {
  if {$window >= $eco2_place(window_max)} {
    error "eco2: no legal place within $eco2_place(window_max) um ($message)"
  }
  puts "eco2: legalization widened to [expr {$window + $eco2_place(window_step)}] um"
}
set_placement_padding -instances $spares -left 0 -right 0
lassign [compare_cells $before] added resized moved
if {$moved || $resized} {
  error "eco2: $moved start cells moved and $resized resized in placement"
}
foreach cell $spares {
  set box [$cell getBBox]
  foreach area $forbidden {
    if {[overlaps $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      error "eco2: spare [$cell getName] stands in [lindex $area 0]"
    }
  }
}

# Ties
# Pins go to the group's low ties in order along x, a tie's share of
# neighbouring pins each.
proc pin_x {iterm} {
  return [lindex [[$iterm getInst] getLocation] 0]
}

set tie_nets {}
foreach entry $ties {
  lassign $entry name group_ties tied
  set tied [lsort -integer -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $tied]
  set group_ties [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $group_ties]
  set first 0
  foreach tie $group_ties {
    set net [odb::dbNet_create $block [$tie getName]_out]
    [output_iterm $tie] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $eco2_spares(tie_loads) - 1}]] {
      $iterm connect $net
    }
    incr first $eco2_spares(tie_loads)
    lappend tie_nets $net
  }
}

# Delay chain on the tap
set link $tap
foreach cell $chain_cells {
  connect_pin [input_iterm $cell] $link
  set link [odb::dbNet_create $block [$cell getName]_out]
  [output_iterm $cell] connect $link
}
# The last output stays open.
[output_iterm [lindex $chain_cells end]] disconnect
odb::dbNet_destroy $link
set chain_nets [lmap cell [lrange $chain_cells 0 end-1] {[output_iterm $cell] getNet}]

# Clock leaves
# A leaf is a net that clocks registers and is driven through buffers and
# inverters alone from a clock port, so nets behind clock gates are left
# out. Each spare flop joins the leaf with the nearest register clock pin,
# and no leaf takes more than a few spare flops.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[input_iterm $inst] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_new $inst] &&
        [regexp $scan(registers) [[$inst getMaster] getName]]} {
      lappend sinks [$inst getLocation]
    }
  }
  if {![llength $sinks]} continue
  set root [clock_root $net]
  if {$root ne ""} {
    dict lappend leaves $root [list $net $sinks]
  }
}
foreach port [lsort -unique [lmap entry $flops {lindex $entry 1}]] {
  if {![dict exists $leaves $port]} {
    error "eco2: no leaf net of $port"
  }
  note "[llength [dict get $leaves $port]] leaf nets of $port"
}

# A spare flop adds pin and wire to its leaf, which comes a little later
# to every register on it. Leaves whose registers launch a path under the
# setup margin at SS, or capture one under the hold margin, are passed
# over. Timing is that of the start, on the tap stage's extraction.
read_constraints
read_spef $layout_dir/$eco2_tap(name).spef

proc leaf_fit {net} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp $::scan(registers) [[$inst getMaster] getName]]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK" && [$pin getNet] ne "NULL"} {
        set slack [get_property [sta::db_to_sta_pin $pin] slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  return [list $setup $hold]
}

set joined [dict create]
set fits [dict create]
set leaf_nets {}
foreach entry $flops {
  lassign $entry flop port
  lassign [$flop getLocation] x y
  set ranked {}
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net sinks
    set near ""
    foreach sink $sinks {
      set far [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$near eq "" || $far < $near} {
        set near $far
      }
    }
    lappend ranked [list $near $net]
  }
  set chosen ""
  foreach leaf [lsort -integer -index 0 $ranked] {
    lassign $leaf far net
    set name [$net getName]
    if {[dict exists $joined $name] && [dict get $joined $name] >= $eco2_clock(per_leaf)} continue
    if {![dict exists $fits $name]} {
      dict set fits $name [leaf_fit $net]
    }
    lassign [dict get $fits $name] setup hold
    if {$setup >= $eco2_clock(setup_margin) && $hold >= $eco2_clock(hold_margin)} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "eco2: no leaf of $port takes [$flop getName]"
  }
  lassign $chosen far net
  connect_pin [$flop findITerm CLK] $net
  dict incr joined [$net getName]
  if {[$net getName] ni $leaf_nets} {
    lappend leaf_nets [$net getName]
  }
  lassign [dict get $fits [$net getName]] setup hold
  note [format "  %-36s CLK on %-24s (%s), %.1f um from its nearest register, leaf launch setup %.1f ps, capture hold %.1f ps" \
    [$flop getName] [$net getName] $port [microns $far] $setup $hold]
}

# Hold from later changes
foreach cell $spares {
  $cell setDoNotTouch 1
}
foreach net [concat $tie_nets $chain_nets] {
  $net setDoNotTouch 1
}

# Report and lists
foreach group $groups {
  lassign $group name x y
  set cells [dict get $members $name]
  set far 0.0
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
  }
  note [format "group %-10s %3d cells within %.1f um of %.2f %.2f um" $name [llength $cells] [microns $far] \
    [microns $x] [microns $y]]
}
set out [open $layout_dir/eco2_spares.txt w]
puts $out "# Spare cells of ECO 2: instance and master"
foreach cell $spares {
  puts $out "[$cell getName] [[$cell getMaster] getName]"
}
close $out
# Nets that the spares touch, a name a line: ties, the delay chain, the tap
# and the clock leaves
set out [open $layout_dir/$eco2_spares(nets_file) w]
foreach net [concat [lmap net [concat $tie_nets $chain_nets] {$net getName}] [list $tap_name] $leaf_nets] {
  puts $out $net
}
close $out
note "[llength $tie_nets] tie nets, [llength $chain_nets] chain nets, the tap and [llength $leaf_nets] clock leaves to route"
note "placement: $added cells added, $resized start cells resized, $moved moved"
close $report
save_stage 2_spares
