# Spare cells of the 1.10 GHz grade, to ECO 2's plan, placed before the tree

source [file join [file dirname [info script]] .. eco2_settings.tcl]
source [file join [file dirname [info script]] .. eco1_procs.tcl]

# The shared procedures tag each new cell with this property, which marks
# the spares as ECO 2 does.
set eco1_tag $eco2_spares(property)

# ECO 2 seeded the drain group on its sk_tready tap and hung two HB1xp67 on
# the tap for ECO 3's stall flag. The flag is in the grade's RTL, so the
# grade leaves the chain out and seeds the group on the drain's sk_tvalid
# register. Its name comes through synthesis unchanged, whereas the cells
# behind the port are renumbered with every change of the cone. In release
# 1.2 it stood 1.6 um from the tap.
set drain_anchor $eco2_tap(valid_register)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $eco2_spares(prefix)
set spare_report [open $layout_dir/reports/spares.txt w]

proc spare_note {line} {
  puts "spares: $line"
  puts $::spare_report $line
}

proc to_dbu {value} {
  return [expr {round($value * $::units)}]
}

set before [cell_snapshot]

# Closed areas
# Groups start clear of the keep-out, the SRAM halos and the channel in
# front of each SRAM's pin edge, and are checked against them after
# legalization. A blockage would also cover the SRAM tie cells that stand
# in the channels, which the placement check refuses.
set die [$block getDieArea]
lassign $floorplan(keepout) keep_width keep_height
set closed [list [list keep-out [expr {[$die xMax] - [to_dbu $keep_width]}] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + [to_dbu $keep_height]}]]]
lassign $floorplan(macro_halo) halo_x halo_y
foreach sram [sram_instances] {
  set box [$sram getBBox]
  lappend closed [list [$sram getName] [expr {[$box xMin] - [to_dbu $halo_x]}] [expr {[$box yMin] - [to_dbu $halo_y]}] \
    [expr {[$box xMax] + [to_dbu $halo_x]}] [expr {[$box yMax] + [to_dbu $halo_y]}]]
  set sum 0
  set count 0
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  if {$sum / $count < ([$box xMin] + [$box xMax]) / 2} {
    set channel [list [expr {[$box xMin] - [to_dbu $eco2_place(pin_channel)]}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + [to_dbu $eco2_place(pin_channel)]}] [$box yMax]]
  }
  lappend closed [list "pin channel of [$sram getName]" {*}$channel]
}
spare_note "[llength [sram_instances]] SRAM pin channels of $eco2_place(pin_channel) um, the keep-out and the SRAM halos are closed to spares"

proc overlaps {area x0 y0 x1 y1} {
  lassign $area - ax0 ay0 ax1 ay1
  return [expr {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1}]
}

# Nearest point to x y, on rings of 1 um, whose clearance square lies in
# the core and meets no closed area
proc clear_point {x y clearance} {
  set step [to_dbu 1.0]
  set margin [to_dbu $clearance]
  for {set ring 0} {$ring < 100} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set px [expr {$x + $i * $step}]
        set py [expr {$y + $j * $step}]
        set x0 [expr {$px - $margin}]
        set y0 [expr {$py - $margin}]
        set x1 [expr {$px + $margin}]
        set y1 [expr {$py + $margin}]
        if {$x0 < [$::core xMin] || $x1 > [$::core xMax] || $y0 < [$::core yMin] || $y1 > [$::core yMax]} continue
        set clear 1
        foreach area $::closed {
          if {[overlaps $area $x0 $y0 $x1 $y1]} {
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
  error "spares: no clear point within 100 um of [microns $x] [microns $y]"
}

# Mean location of the cells whose names match a pattern
proc anchor_of {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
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
    error "spares: no cell matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $xs]]
}

proc expand {set} {
  set masters {}
  foreach {master count} $set {
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

# Anchored groups
# Each entry is {name x y clocks masters}, clocks a port for each flop.
set groups {}
foreach {name patterns flops} $eco2_spares(groups) {
  if {$patterns eq "tap"} {
    set patterns $drain_anchor
  }
  lassign [anchor_of $patterns] x y count
  set point [clear_point $x $y $eco2_place(clearance)]
  spare_note [format "group %s: anchor the mean of %d cells of %s at %.2f %.2f um, placed from %.2f %.2f um" $name $count \
    $patterns [microns $x] [microns $y] [microns [lindex $point 0]] [microns [lindex $point 1]]]
  set clocks [concat {*}[lmap {port number} $flops {lrepeat $number $port}]]
  lappend groups [list $name {*}$point $clocks [expand $eco2_spares(gate_set)]]
}

# Drain anchor against the cells on the sk_tready port, the port buffer
# among them, which drove ECO 2's tap
set port [$block findBTerm $eco2_tap(port)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "spares: no port $eco2_tap(port)"
}
lassign [anchor_of $drain_anchor] x y
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] px py
    spare_note [format "drain anchor %.1f um from %s (%s) on %s" [microns [expr {abs($x - $px) + abs($y - $py)}]] \
      [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] $eco2_tap(port)]
  }
}

# Grid groups
lassign $eco2_spares(grid) columns rows
set width [expr {([$core xMax] - [$core xMin]) / $columns}]
set height [expr {([$core yMax] - [$core yMin]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height)}]
    set point [clear_point $x $y $eco2_place(clearance)]
    set name grid_${column}_$row
    spare_note [format "group %s: grid point %.2f %.2f um, placed from %.2f %.2f um" $name [microns $x] [microns $y] \
      [microns [lindex $point 0]] [microns [lindex $point 1]]]
    lappend groups [list $name {*}$point [list $eco2_spares(grid_clock)] [expand $eco2_spares(grid_set)]]
  }
}

# Cells
# Each group gets its gates, its flops and enough low ties that none
# drives more than the tie limit. Every input is tied but the flops'
# clocks, and the cells start in rows around the group's point.
proc make_spare {name master} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master$::eco2_spares(suffix)] $name]
  if {$cell eq "NULL"} {
    error "spares: $name could not be made"
  }
  return $cell
}

set flop_master $eco2_spares(flop)$eco2_spares(suffix)
set pitch [to_dbu 1.5]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops {}
set ties {}
set members [dict create]
set seeds [dict create]
foreach group $groups {
  lassign $group name x y clocks gates
  set cells {}
  set index 0
  foreach master $gates {
    lappend cells [make_spare $prefix${name}_[string tolower $master]_$index $master]
    incr index
  }
  foreach port $clocks {
    set flop [make_spare $prefix${name}_flop_${port}_$index $eco2_spares(flop)]
    lappend cells $flop
    lappend flops [list $flop $port]
    incr index
  }
  set tied {}
  foreach cell $cells {
    set flop [expr {[[$cell getMaster] getName] eq $flop_master}]
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$flop && [$mterm getName] eq "CLK"} continue
      lappend tied $iterm
    }
  }
  set group_ties {}
  for {set tie 0} {$tie * $eco2_spares(tie_loads) < [llength $tied]} {incr tie} {
    set cell [make_spare $prefix${name}_tielo_$tie $eco2_spares(tie_low)]
    lappend cells $cell
    lappend group_ties $cell
  }
  lappend ties [list $group_ties $tied]
  dict set members $name $cells

  set lines [expr {([llength $cells] + $eco2_place(row_cells) - 1) / $eco2_place(row_cells)}]
  set position 0
  foreach cell $cells {
    set column [expr {$position % $eco2_place(row_cells) - $eco2_place(row_cells) / 2}]
    set line [expr {$position / $eco2_place(row_cells) - $lines / 2}]
    $cell setLocation [expr {$x + $column * $pitch}] [expr {$y + $line * 2 * $row_height}]
    $cell setPlacementStatus PLACED
    dict set seeds [$cell getName] [$cell getLocation]
    incr position
  }
}
set spares [concat {*}[dict values $members]]
spare_note "[llength $spares] spare cells in [llength $groups] groups, [llength $flops] of them flops"

# Legalization
# Every other cell is locked while the spares find free sites within the
# window, which widens until they fit.
set_placement_padding -instances $spares -left $eco2_place(padding) -right $eco2_place(padding)
for {set window $eco2_place(window)} {[catch {legalize_new_cells $before $window} message]} {incr window $eco2_place(window_step)} {
  if {$window >= $eco2_place(window_max)} {
    error "spares: no legal place within $eco2_place(window_max) um ($message)"
  }
  puts "spares: legalization widened to [expr {$window + $eco2_place(window_step)}] um"
}
set_placement_padding -instances $spares -left 0 -right 0
spare_note "legalized within a window of $window um, every other cell locked"
lassign [compare_cells $before] added resized moved
if {$moved || $resized} {
  error "spares: $moved placed cells moved and $resized resized"
}
foreach cell $spares {
  set box [$cell getBBox]
  foreach area $closed {
    if {[overlaps $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      error "spares: [$cell getName] stands in [lindex $area 0]"
    }
  }
}

# Ties
# Pins go to the group's low ties in order along x, a tie's share each.
proc pin_x {iterm} {
  return [lindex [[$iterm getInst] getLocation] 0]
}

proc cell_x {inst} {
  return [lindex [$inst getLocation] 0]
}

set tie_nets {}
foreach entry $ties {
  lassign $entry group_ties tied
  set tied [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $tied]
  set group_ties [lsort -command {apply {{a b} {expr {[cell_x $a] - [cell_x $b]}}}} $group_ties]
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

# Clocks
# Each spare flop joins the root net of its clock port, behind a port
# buffer if there is one and ahead of every clock gate, so that the tree
# builder takes it as a sink like any register of that clock.
proc root_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no clock port $port"
  }
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp $::scan(registers) [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    error "spares: the root net [$net getName] of $port clocks no register"
  }
  return [list $net $registers]
}

set roots [dict create]
foreach port [lsort -unique [lmap entry $flops {lindex $entry 1}]] {
  lassign [root_net $port] net registers
  dict set roots $port $net
  spare_note "$port: root net [$net getName] with $registers register clock pins before the spares"
}
foreach entry $flops {
  lassign $entry flop port
  [$flop findITerm CLK] connect [dict get $roots $port]
}

# Every spare but the flops is kept from repair. A dont_touch flop would
# stop the tree builder, and the tree stage disconnects the scan input of
# every scan flop before it restitches, which a dont_touch net refuses, so
# the flops and the tie nets stay free.
foreach cell $spares {
  if {[[$cell getMaster] getName] ne $flop_master} {
    $cell setDoNotTouch 1
  }
}

# Report and list
spare_note ""
spare_note [format "%-10s %6s %6s %6s %6s %10s %10s" group cells gates flops ties "mean move" "max move"]
set total_move 0.0
set largest 0.0
foreach group $groups {
  set name [lindex $group 0]
  set counts [dict create gates 0 flops 0 ties 0]
  set sum 0.0
  set far 0.0
  foreach cell [dict get $members $name] {
    set master [[$cell getMaster] getName]
    dict incr counts [expr {$master eq $flop_master ? "flops" : [string match $eco2_spares(tie_low)* $master] ? "ties" : "gates"}]
    lassign [dict get $seeds [$cell getName]] sx sy
    lassign [$cell getLocation] cx cy
    set move [microns [expr {abs($cx - $sx) + abs($cy - $sy)}]]
    set sum [expr {$sum + $move}]
    set far [expr {max($far, $move)}]
  }
  set cells [llength [dict get $members $name]]
  set total_move [expr {$total_move + $sum}]
  set largest [expr {max($largest, $far)}]
  spare_note [format "%-10s %6d %6d %6d %6d %7.1f um %7.1f um" $name $cells [dict get $counts gates] \
    [dict get $counts flops] [dict get $counts ties] [expr {$sum / $cells}] $far]
}
spare_note [format "%-10s %6d %34.1f um %7.1f um" all [llength $spares] [expr {$total_move / [llength $spares]}] $largest]
spare_note ""
spare_note "by master:"
set masters [dict create]
foreach cell $spares {
  dict incr masters [[$cell getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  spare_note [format "  %-22s %4d" $master [dict get $masters $master]]
}
spare_note ""
spare_note "[llength $tie_nets] tie nets of at most $eco2_spares(tie_loads) pins"
spare_note "placement: $added cells added, $resized placed cells resized, $moved moved"
close $spare_report

set out [open $layout_dir/eco2_spares.txt w]
puts $out "# Spare cells of the 1.10 GHz grade to ECO 2's plan, written by flow/1100mhz/spares.tcl: instance and master"
foreach cell $spares {
  puts $out "[$cell getName] [[$cell getMaster] getName]"
}
close $out
