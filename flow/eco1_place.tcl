# ECO 1, placement: the new cells go to free sites near what they connect
# to, and every start cell stays where release 1.1 put it.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

open_stage 1_netlist
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $eco1_netlist(prefix)

remove_fillers
set before [cell_snapshot]
set fresh {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend fresh $inst
  }
}
puts "eco1: [llength $fresh] new cells to place"

# Rough places
# Each new cell starts at the mean of the placed cells on its signal nets.
# Cells that only see other new cells wait for a later pass. Clock, scan
# enable and supply nets do not pull.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
      lappend points [$cell getLocation]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set core [$block getCoreArea]
set left $fresh
for {set pass 0} {$pass < 20 && [llength $left]} {incr pass} {
  set waiting {}
  set placed {}
  foreach inst $left {
    set points [neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    lappend placed [list $inst $x $y]
  }
  foreach entry $placed {
    lassign $entry inst x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  set left $waiting
}
if {[llength $left]} {
  error "eco1: [llength $left] new cells connect to nothing placed, such as [[lindex $left 0] getName]"
}

# Groups
# The cells of a new module start together at the mean of the start cells
# that the module connects to: the hold counter so lands by the ingress,
# whose handshake it counts, and only its 32 count bits cross to the status
# crossing.
foreach group $eco1_place(groups) {
  set members {}
  foreach inst $fresh {
    if {[regexp "^(${prefix})?${group}\[._\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  set points {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        if {![is_new [$other getInst]]} {
          lappend points [[$other getInst] getLocation]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $members] || ![llength $points]} {
    error "eco1: group $group has no new cells or no start cells around it"
  }
  set x [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  foreach inst $members {
    $inst setLocation $x $y
  }
  puts [format "eco1: group %s, %d cells, starts at %.1f %.1f um" $group [llength $members] [microns $x] [microns $y]]
}

# The new clock gate and its flops start together at their mean place, so
# that the gated net stays short.
foreach inst $fresh {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set group [list $inst]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend group [$iterm getInst]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex [$cell getLocation] 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex [$cell getLocation] 1}]] / [llength $group]}]
    foreach cell $group {
      $cell setLocation $x $y
    }
  }
}

# Legalization
# New cells keep free sites beside them, so that the rows they land in stay
# about as full as around them and the nets of release 1.1 that pass by
# need no detour. A window that finds no room is widened.
set_placement_padding -instances $fresh -left $eco1_place(padding) -right $eco1_place(padding)
set window $eco1_place(window)
while {[catch {legalize_new_cells $before $window} message]} {
  set window [expr {$window + $eco1_place(window_step)}]
  if {$window > $eco1_place(window_max)} {
    error "eco1: no legal place within $eco1_place(window_max) um ($message)"
  }
  puts "eco1: legalization widened to $window um"
}
set_placement_padding -instances $fresh -left 0 -right 0
lassign [compare_cells $before] added resized moved
if {$moved || $resized} {
  error "eco1: $moved start cells moved and $resized resized in placement"
}

set distance 0.0
foreach inst $fresh {
  set points [neighbours $inst]
  lassign [$inst getLocation] x y
  foreach point $points {
    set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
}
puts [format "eco1: placed %d new cells, no start cell moved, %.0f um of pin-to-cell distance" \
  [llength $fresh] [expr {$distance / $units}]]
save_stage 2_place
