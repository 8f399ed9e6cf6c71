# ECO 1, clock and scan: the new registers and the new clock gate join the
# built trees and the scan chains of release 1.1.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_corners $corners(layout)
open_stage 2_place
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $layout_dir/reports
set report [open $reports/eco1_clock.txt w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set pending {}
set in [open $layout_dir/eco1_pending.txt]
foreach line [split [read $in] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend pending [split $line " "]
  }
}
close $in

# Leaf nets of a clock's tree
# The walk goes down from the port through buffers and inverters; a leaf
# net is one that clocks registers. Nets behind clock gates belong to
# their gate and are left out.
proc leaf_nets {port} {
  set root [[$::block findBTerm $port] getNet]
  set leaves {}
  set work [list $root]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend work [$out getNet]
        }
      } elseif {[regexp $::scan(registers) $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver_centre {net} {
  return [centre [[driver_iterm $net] getInst]]
}

# Each sink goes to the leaf net whose driver is nearest, among leaves
# that have room left: no more sinks than the tree's own clusters, and only
# a few new ones on any leaf, so that the leaf's slew and arrival barely
# move for the registers already on it.
set joined [dict create]
proc join_leaf {inst pin leaves} {
  set here [centre $inst]
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    set added [expr {[dict exists $::joined [$net getName]] ? [dict get $::joined [$net getName]] : 0}]
    if {[llength [$net getITerms]] - 1 >= $::eco1_clock(leaf_sinks) || $added >= $::eco1_clock(new_per_leaf)} continue
    set far [distance $here [leaf_driver_centre $net]]
    if {$far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf net with room for [$inst getName]"
  }
  connect_pin [$inst findITerm $pin] $best
  dict incr ::joined [$best getName]
  return [list $best [expr {double($best_distance) / $::units}]]
}

# clock
set leaves [dict create]
foreach port {clk pclk} {
  dict set leaves $port [leaf_nets $port]
  puts "eco1: [llength [dict get $leaves $port]] leaf nets on $port"
}
set new_flops {}
foreach entry $pending {
  lassign $entry name pin port
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  if {$port eq "scan_en"} continue
  lassign [join_leaf $inst $pin [dict get $leaves $port]] net far
  puts $report [format "%-48s %-4s on %-24s %6.1f um from its driver" [string map {\\ {}} $name] $pin [$net getName] $far]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

# The gate and the count flops behind it
set gate ""
foreach entry $pending {
  set inst [$block findInst [lindex $entry 0]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
if {$gate eq ""} {
  error "eco1: the new clock gate is not among the pending pins"
}
set gated [[$gate findITerm GCLK] getNet]
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    lappend new_flops [$iterm getInst]
  }
}

# Gate size
# The gate drives the count flops alone and is taken to the cell of the
# settings.
$gate swapMaster [[ord::get_db] findMaster $eco1_clock(gate_cell)]

# scan enable
# SE pins join the nearest buffer of the scan_en tree that already drives
# SE pins, as the release's clock gates do.
set enable_nets {}
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_nets $net
      break
    }
  }
}
puts "eco1: [llength $enable_nets] scan enable nets"
proc join_enable {inst pin} {
  set here [centre $inst]
  set best ""
  set best_distance 1e18
  foreach net $::enable_nets {
    set far [distance $here [leaf_driver_centre $net]]
    if {$far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  connect_pin [$inst findITerm $pin] $best
  puts $::report [format "%-48s %-4s on %-24s %6.1f um from its driver" [string map {\\ {}} [$inst getName]] $pin \
    [$best getName] [expr {double($best_distance) / $::units}]]
}
foreach inst $new_flops {
  join_enable $inst SE
}
join_enable $gate SE

# Scan chains
# Each new flop goes into the chain of its own clock, right after the
# chain flop nearest to it, never at a chain's end: a chain keeps one
# clock, needs no lockup, and still ends where it ended.
set chains [dict create]
set header [dict create]
set in [open [file dirname $::env(ECO1_START)]/$scan(tree_chains_file)]
set chain ""
foreach line [split [read $in] \n] {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
    dict set header $chain $clock
    dict set chains $chain {}
  } elseif {$line ne "" && ![string match #* $line]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $line]]
    if {$inst eq "NULL"} {
      error "eco1: chain $chain names $line, which the database lacks"
    }
    dict lappend chains $chain $inst
  }
}
close $in

proc flop_clock {inst} {
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "eco1: [$inst getName] is clocked by {$clocks}"
  }
  return [lindex $clocks 0]
}

set inserted 0
foreach inst $new_flops {
  set clock [flop_clock $inst]
  set here [centre $inst]
  set best ""
  set best_distance 1e18
  dict for {chain order} $chains {
    if {[dict get $header $chain] ne $clock} continue
    set position 0
    foreach member [lrange $order 0 end-1] {
      set far [distance $here [centre $member]]
      if {$far < $best_distance} {
        set best [list $chain $position]
        set best_distance $far
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "eco1: no chain on $clock for [$inst getName]"
  }
  lassign $best chain position
  set order [dict get $chains $chain]
  set previous [lindex $order $position]
  set next [lindex $order $position+1]
  # The net at the next SI may sit behind hold buffers of the scan path,
  # which stay on the link in front of the new flop.
  set link [[$next findITerm SI] getNet]
  connect_pin [$inst findITerm SI] $link
  connect_pin [$next findITerm SI] [output_net $inst]
  dict set chains $chain [linsert $order $position+1 $inst]
  incr inserted
}
puts "eco1: $inserted new flops stitched"

set out [open $layout_dir/$eco1_clock(chains_file) w]
puts $out "# Scan chains of $::env(LAYOUT_TOP) in clock tree order, from scan_in to scan_out, one flop a line, with the flops of ECO 1."
puts $out "# Every stage is an SDFH flop whose QN drives the next SI, so each stage inverts."
dict for {chain order} $chains {
  write_chain $out $chain $order [dict get $header $chain]
}
close $out

# Legalization of the resized gate, start cells held
set before [cell_snapshot]
legalize_new_cells $before $eco1_place(window_max)

# Clock slew at the new sinks on placement estimates
# A buffer goes behind the gate only if the slew at the count flops passes
# the target at SS.
proc worst_clock_slew {flops} {
  set worst 0.0
  foreach inst $flops {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] slew_max])}]
  }
  return $worst
}
estimate_parasitics -placement
set count_flops [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
set worst [worst_clock_slew $count_flops]
if {$worst > $eco1_clock(slew_target)} {
  lassign [centre $gate] x y
  insert_buffer -net [$gated getName] -buffer_cell $eco1_clock(buffer) -buffer_name eco1_count_clock_buffer \
    -net_name eco1_count_clock -location [list [microns $x] [microns $y]]
  legalize_new_cells $before $eco1_place(window_max)
  estimate_parasitics -placement
  puts $report [format "count flops: %.1f ps at SS behind the gate alone, so a %s follows it" $worst $eco1_clock(buffer)]
  set worst [worst_clock_slew $count_flops]
}
set gate_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
puts $report [format "clock gate %s: %s, %d count flops, worst clock slew at the new flops %.1f ps (SS, placement estimate), at the gate %.1f ps" \
  [$gate getName] [[$gate getMaster] getName] [llength $count_flops] [worst_clock_slew $new_flops] [get_property $gate_pin slew_max]]
puts $report "scan: $inserted new flops stitched"
lassign [compare_cells $before] added resized moved
puts $report "clock and scan: $added cells added, $resized start cells resized, $moved start cells moved"
close $report
if {$moved || $resized} {
  error "eco1: $moved start cells moved and $resized resized in the clock stage"
}
save_stage 3_clock
