# Shared by the ECO 1 stages after the netlist: which cells are new, holding
# the start cells, legalizing the new ones and counting the change

source [file join [file dirname [info script]] netlist_procs.tcl]

# Every cell that the change adds carries this property in the database, so
# that later stages tell it from the cells of release 1.1.
set eco1_tag eco1_new

proc is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst $::eco1_tag] ne "NULL"}]
}

proc tag_new {inst} {
  if {![is_new $inst]} {
    odb::dbBoolProperty_create $inst $::eco1_tag 1
  }
}

# A connection to or from a dont_touch cell or net is refused, so the flag
# is lifted around it, as the release's restitch does.
proc connect_pin {iterm net} {
  set objects [list $net [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects keep $kept {
    $object setDoNotTouch $keep
  }
  if {[$iterm getNet] ne $net} {
    error "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] did not join [$net getName]"
  }
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc tag_cells_since {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      tag_new $inst
    }
  }
}

# Nets that lost a pin to the change carry a property of their own, since
# nothing new is on them to tell the route stage.
set eco1_changed_tag eco1_changed

proc mark_changed {net} {
  if {[odb::dbBoolProperty_find $net $::eco1_changed_tag] eq "NULL"} {
    odb::dbBoolProperty_create $net $::eco1_changed_tag 1
  }
}

proc is_marked {net} {
  return [expr {[odb::dbBoolProperty_find $net $::eco1_changed_tag] ne "NULL"}]
}

# Nets with a pin on a new cell
proc touched_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[is_new [$iterm getInst]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Start cells and the nets between them are kept from repair as dont_touch,
# which the repair commands honour; returns {cells nets touched} to release.
proc hold_start_cells {} {
  set block [ord::get_db_block]
  set touched [touched_nets]
  set free [dict create]
  foreach net $touched {
    dict set free [$net getName] 1
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![dict exists $free [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return [list $cells $nets $touched]
}

proc release_start_cells {held} {
  lassign $held cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Sizing new cells up in repair makes room by shifting neighbours, start
# cells among them, a site or two. Those go back to their places first.
proc restore_start_cells {before} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_new $inst] || ![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  if {$restored} {
    puts "eco1: $restored start cells put back where they stood"
  }
  return $restored
}

# New cells are legalized with every start cell LOCKED, as the release's
# change rounds do, and the start cells take their own status again after.
proc legalize_new_cells {before window} {
  tag_cells_since $before
  restore_start_cells $before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {![is_new $inst] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  set status [catch {detailed_placement -max_displacement [list $window $window]} message]
  foreach entry $locked {
    lassign $entry inst placement
    $inst setPlacementStatus $placement
  }
  if {$status} {
    error "eco1: legalization of the new cells failed: $message"
  }
  check_placement -verbose
}

# {added resized moved} against a snapshot, start cells only for the last two
# Repair of the changed nets with every start cell held, then legalization
# of the new cells alone
proc repair_changed {held before} {
  global eco1_repair eco1_place
  repair_design_with_scan_enable
  repair_timing -setup -setup_margin $eco1_repair(setup_margin) {*}$eco1_repair(options)
  repair_hold $eco1_repair(hold_margin) -hold_missed_only {*}$eco1_repair(options)
  release_start_cells $held
  legalize_new_cells $before $eco1_place(window_max)
}

proc compare_cells {before} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    if {[is_new $inst]} continue
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      puts "eco1: start cell $name resized from $master to [[$inst getMaster] getName]"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      if {$moved <= 10} {
        puts "eco1: start cell $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
      }
    }
  }
  return [list $added $resized $moved]
}
