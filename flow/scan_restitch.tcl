# Scan chains in clock tree order, sourced by cts.tcl once the tree is built.
# Chains stitched by location before the tree join flops on different
# branches, and each such hop has the derate of both unshared clock paths
# against its one clock-to-output. Here the flops of each clock are put in
# the order of a walk down their tree, so that most hops share a leaf and
# the rest share a branch as low as it can be. At each branch point the
# later subtree goes first, so that a hop across branches runs from later
# to earlier clock arrival. The walk is cut into chains of equal length.

set block [ord::get_db_block]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flops, which carry the spare property, keep their tied inputs and
# stay out of the chains.
proc is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && [odb::dbBoolProperty_find $inst spare] eq "NULL"}]
}

# loads of a clock net: scan flops, and the buffers, inverters and clock
# gates that drive the clock on
proc clock_loads {net} {
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend cells $out
      }
    }
  }
  return [list $flops $cells]
}

# Mean hold-corner arrival of the scan flops below a net, by net name
proc subtree_arrivals {net clock corner} {
  lassign [clock_loads $net] flops cells
  set sum 0.0
  set count 0
  foreach inst $flops {
    set time [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] $clock $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  foreach out $cells {
    lassign [subtree_arrivals [$out getNet] $clock $corner] below number
    set sum [expr {$sum + $below * $number}]
    incr count $number
  }
  set mean [expr {$count ? $sum / $count : 0.0}]
  dict set ::subtree_mean [$net getName] $mean
  return [list $mean $count]
}

# Flops of a net nearest first from the last one placed, then the
# subtrees below it, latest first
proc walk_tree {net} {
  lassign [clock_loads $net] flops cells
  set order {}
  set children [lsort -real -decreasing -index 1 [lmap out $cells {
    list [$out getNet] [dict get $::subtree_mean [[$out getNet] getName]]
  }]]
  foreach child $children {
    lappend order {*}[walk_tree [lindex $child 0]]
  }
  set left $flops
  while {[llength $left]} {
    if {[llength $order]} {
      lassign [flop_centre [lindex $order end]] x y
    } else {
      lassign [flop_centre [lindex $left 0]] x y
    }
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $left {
      lassign [flop_centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $order
}

# The chain ends as stitched: the net that feeds the first SI from
# scan_in, the load on the last flop's output that leads to scan_out, and
# the buffer inputs on the way from there to scan_out
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
        break
      }
      set out [output_iterm [$iterm getInst]]
      if {$out ne "NULL"} {
        set next [$out getNet]
      }
    }
    if {$head eq "" && $next eq ""} {
      error "scan: no flop after scan_in\[$chain\]"
    }
    if {$head eq ""} {
      set net $next
    }
  }

  # Back from scan_out through buffers that serve the port alone. A buffer
  # that also feeds logic belongs to the function: the walk stops at its
  # output net, so that only the port's own branch moves.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  set branch {}
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {[is_scan_flop [$driver getInst]] || $sinks > 1 ||
        ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set input [input_iterm [$driver getInst]]
    set tail $input
    lappend branch $input
    set net [$input getNet]
  }
  return [list $head $tail $branch]
}

# chains in tree order
set chain_clocks [dict create $scan(core_clock) $scan(core_chains) $scan(apb_clock) 1]
set ends [dict create]
for {set chain 0} {$chain <= $scan(apb_chain)} {incr chain} {
  dict set ends $chain [chain_ends $chain]
}

set restitched [dict create]
set next_chain 0
dict for {clock count} $chain_clocks {
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root [[$block findBTerm $port] getNet]
  set subtree_mean [dict create]
  subtree_arrivals $root $clock [lindex $corners(hold) end]
  set walk [walk_tree $root]
  set total [llength $walk]
  set segments {}
  for {set part 0} {$part < $count} {incr part} {
    set segment [lrange $walk [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set xs [lmap inst $segment {lindex [flop_centre $inst] 0}]
    lappend segments [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $segment]
  }

  # Chains take their ports west to east, as the ports stand on the edge.
  foreach segment [lsort -real -index 0 $segments] {
    dict set restitched $next_chain [lindex $segment 1]
    incr next_chain
  }
}

# no chain ends on a synchronizer's first stage
set domain [dict create]
dict for {chain order} $restitched {
  set clock [expr {$chain < $scan(core_chains) ? $scan(core_clock) : $scan(apb_clock)}]
  foreach inst $order {
    dict set domain [$inst getName] $clock
  }
}
dict for {chain order} $restitched {
  dict set restitched $chain [end_off_receivers $chain $order $domain]
}

# The logic source of each pin outside the scan path: its driver, traced
# back through buffers and inverters, with the inversions counted. The
# chain ends are left out, since they are the scan path's own pins.
proc logic_source {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set start $net
  set inversions 0
  set source ""
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      set source [join [lmap bterm [$net getBTerms] {$bterm getName}]]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set source "[$cell getName]/[[$driver getMTerm] getName]"
      break
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[input_iterm $cell] getNet]
  }
  set result "$source [expr {$inversions % 2}]"
  dict set ::sources $start $result
  return $result
}

proc functional_drivers {skip} {
  set ::sources [dict create]
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set source ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $skip $pin]} continue
      if {$source eq ""} {
        set source [logic_source $net]
      }
      dict set found $pin $source
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        dict set found [$bterm getName] [logic_source $net]
      }
    }
  }
  return $found
}

# Every buffer input on the port's own branch belongs to the scan path: the
# tail moves, and the buffers behind it follow with it.
set chain_ends [dict create]
dict for {chain pair} $ends {
  foreach pin [lindex $pair 2] {
    dict set chain_ends "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 1
  }
}
set function_before [functional_drivers $chain_ends]

# restitch
# Port buffers and their nets are kept from repairs as dont_touch, which also
# refuses a new connection: it is lifted around each one.
proc untouched {pin script} {
  set objects {}
  if {![catch {$pin getInst} inst]} {
    lappend objects $inst
  }
  foreach object [list [$pin getNet] [uplevel 1 [list set net]]] {
    if {$object ne "NULL" && $object ne ""} {
      lappend objects $object
    }
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects keep $kept {
    $object setDoNotTouch $keep
  }
}

foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}
set file [open $layout_dir/$scan(tree_chains_file) w]
puts $file "# Scan chains of $::env(LAYOUT_TOP) in clock tree order, from scan_in to scan_out, one flop a line."
puts $file "# Every stage is an SDFH flop whose QN drives the next SI, so each stage inverts."
dict for {chain order} $restitched {
  lassign [dict get $ends $chain] net tail
  foreach inst $order {
    untouched [$inst findITerm SI] {
      [$inst findITerm SI] connect $net
    }
    set net [output_net $inst]
  }
  untouched $tail {
    $tail disconnect
    $tail connect $net
  }
  write_chain $file $chain $order [dict get $domain [[lindex $order 0] getName]]
}
close $file

# QN nets that no longer drive anything
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![is_scan_flop [$driver getInst]]} continue
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    $driver disconnect
    odb::dbNet_destroy $net
  }
}

# The function must come through unchanged: a pin off the scan path that
# now has another driver means the stitch cut into the logic.
set moved 0
set after [functional_drivers $chain_ends]
dict for {pin source} $after {
  if {![dict exists $function_before $pin] || [dict get $function_before $pin] ne $source} {
    if {$moved < 10} {
      puts "scan: $pin was driven by [expr {[dict exists $function_before $pin] ? [dict get $function_before $pin] : {nothing}}], now by $source"
    }
    incr moved
  }
}
dict for {pin source} $function_before {
  if {![dict exists $after $pin]} {
    puts "scan: $pin was driven by $source, now by nothing"
    incr moved
  }
}
if {$moved} {
  error "scan: restitching changed the driver of $moved pins off the scan path"
}
