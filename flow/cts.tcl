# Clock tree: one tree for each clock from its port. The SRAM clock pins are
# taken off before and hung back on the register tree after, clocked a fixed
# time ahead of their launch registers. The constraints are then read again
# against the built tree, and setup is repaired at SS and hold at SS and FF.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]

read_corners $corners(layout)
open_stage 4_place
read_constraints
set block [ord::get_db_block]
set reports $layout_dir/reports
file delete $reports/cts_summary.txt

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro branch of their own with
# an arrival of its choosing; they are hung on the register tree below.
set sram_clock_pins [dict create]
foreach inst [sram_instances] {
  set iterms [sram_clock_iterms $inst]
  if {![llength $iterms]} {
    error "cts: [$inst getName] has no clock pin on a net"
  }
  dict set sram_clock_pins [$inst getName] $iterms
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "cts: [dict size $sram_clock_pins] SRAMs taken off the clock nets"

# port buffers, legalized before the tree is built
set buffered [buffer_bare_ports]
puts "cts: $buffered ports buffered"
detailed_placement
hold_port_buffers

# trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  -apply_ndr $cts(ndr) {*}$::env(CTS_ARGS)
report_cts -out_file $reports/cts_tree.txt

# Clocks without a tree
# A clock of a few registers can be left as a bare net from its port, which
# counts as no tree at all: such a net gets one buffer after the port.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set sinks [llength [$net getITerms]]
    set buffers [llength [lsearch -all [lmap iterm [$net getITerms] {is_buffer [$iterm getInst]}] 1]]
    if {$sinks > 0 && $buffers == 0} {
      puts "cts: [get_name $clock] drives $sinks pins straight from $port; buffered"
      insert_buffer -net [$net getName] -buffer_cell $cts(root_buffer) -buffer_name ${port}_root -net_name ${port}_root
    }
  }
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from a
# buffer of the ungated core tree that also clocks the registers launching
# into the SRAM, so that the two share their path from the root as far as
# it goes and move together when the tree is routed. Of those, the feed
# whose arrival lands the pins closest to the wanted advance is taken.
# Rounds of measurement then move a buffer to another such feed, or failing
# that to the next size, where it misses by more than the tolerance. Setup
# repair can shift the tree, so the rounds are run again before hold repair.
proc ungated_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      dict set found [$out getNet] 1
      lappend queue [$out getNet]
    }
  }
  return $found
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# {output iterm, x, y, arrival} of the ungated buffers on the clock paths
# of at least a share of the SRAM's launch registers
proc sram_feeds {inst} {
  global scan corners cts
  set ungated [ungated_nets $::clock_port]
  set counts [dict create]
  set launch [sram_launch_pins $inst $scan(core_clock)]
  foreach pin $launch {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[dict exists $ungated $net] && [is_buffer $cell] && ![dict exists $::sram_feeding $cell]} {
        dict incr counts $driver
      }
      set input [input_iterm $cell]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  set feeds {}
  dict for {iterm count} $counts {
    if {$count < $cts(sram_share) * [llength $launch]} continue
    set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $scan(core_clock) $corners(setup)]
    if {$arrival ne ""} {
      lappend feeds [list $iterm {*}[iterm_centre $iterm] $arrival]
    }
  }
  return $feeds
}

# The feed that lands the pins closest to the target, with a buffer delay
# of base plus slope times the distance from the feed; returns the feed and
# its predicted miss.
proc best_feed {feeds x y target base slope} {
  set best ""
  set best_miss 1e9
  foreach feed $feeds {
    lassign $feed iterm fx fy arrival
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    set miss [expr {$arrival + $base + $slope * $distance - $target}]
    if {abs($miss) < abs($best_miss)} {
      set best $feed
      set best_miss $miss
    }
  }
  return [list $best $best_miss]
}

proc sram_target {inst} {
  global scan corners cts
  set launch [sram_launch_pins $inst $scan(core_clock)]
  set times [lsearch -all -inline -not [lmap pin $launch {clock_arrival $pin $scan(core_clock) $corners(setup)}] {}]
  if {![llength $times]} {
    error "cts: no register of $scan(core_clock) launches into [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $cts(sram_advance)}]
}

# The feed that a buffer hangs on, measured now
proc feed_of {buffer} {
  set driver [driver_iterm [[input_iterm $buffer] getNet]]
  set arrival [clock_arrival [sta::db_to_sta_pin $driver] $::scan(core_clock) $::corners(setup)]
  return [list $driver {*}[iterm_centre $driver] $arrival]
}

# Each round measures every SRAM and fits the delay from feed to pins to
# the distance between them, over all SRAMs. A buffer that misses moves to
# the feed that the fit, with the SRAM's own residue, puts closest to the
# target, if that gains the tolerance, three times at most. Otherwise sizes
# are tried one step at a time towards the target, and once a size comes
# round again the best one measured stays.
proc tune_sram_clocks {label} {
  global scan corners cts
  set ladder $cts(sram_buffers)
  estimate_parasitics -placement
  set feeds [dict create]
  dict for {name buffer} $::sram_feeding_by_name {
    dict set feeds $name [sram_feeds [[ord::get_db_block] findInst $name]]
  }
  set tried [dict create]
  set moves [dict create]
  set done [dict create]
  for {set round 1} {$round <= $cts(sram_rounds)} {incr round} {
    set samples [dict create]
    dict for {name buffer} $::sram_feeding_by_name {
      set inst [[ord::get_db_block] findInst $name]
      set iterm [lindex [sram_clock_iterms $inst] 0]
      set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $scan(core_clock) $corners(setup)]
      set feed [feed_of $buffer]
      lassign [iterm_centre $iterm] x y
      set distance [expr {hypot([lindex $feed 1] - $x, [lindex $feed 2] - $y)}]
      dict set samples $name [list [expr {$arrival - [sram_target $inst]}] [expr {$arrival - [lindex $feed 3]}] $distance $x $y $feed]
    }

    # delay = base + slope * distance, by least squares
    set n [dict size $samples]
    set sr 0.0; set sd 0.0; set srr 0.0; set srd 0.0
    foreach entry [dict values $samples] {
      lassign $entry miss delay distance
      set sr [expr {$sr + $distance}]
      set sd [expr {$sd + $delay}]
      set srr [expr {$srr + $distance * $distance}]
      set srd [expr {$srd + $distance * $delay}]
    }
    set spread [expr {$n * $srr - $sr * $sr}]
    set slope [expr {$spread > 1e-6 ? ($n * $srd - $sr * $sd) / $spread : 0.0}]
    set base [expr {($sd - $slope * $sr) / $n}]

    set changed 0
    set worst 0.0
    dict for {name entry} $samples {
      lassign $entry miss delay distance x y feed
      set worst [expr {max($worst, abs($miss))}]
      if {abs($miss) <= $cts(sram_tolerance) || [dict exists $done $name]} continue
      incr changed
      set buffer [dict get $::sram_feeding_by_name $name]
      set residue [expr {$delay - $base - $slope * $distance}]
      set target [expr {[lindex $feed 3] + $delay - $miss}]
      lassign [best_feed [dict get $feeds $name] $x $y $target [expr {$base + $residue}] $slope] other predicted
      if {$other ne "" && [lindex $other 0] ne [lindex $feed 0] &&
          abs($predicted) < abs($miss) - $cts(sram_tolerance) &&
          (![dict exists $moves $name] || [dict get $moves $name] < 3)} {
        set input [input_iterm $buffer]
        $input disconnect
        $input connect [[lindex $other 0] getNet]
        dict incr moves $name
        dict unset tried $name
        continue
      }
      set size [lsearch $ladder [[$buffer getMaster] getName]]
      dict set tried $name $size $miss
      set next [expr {$miss > 0 ? $size + 1 : $size - 1}]
      if {$next < 0 || $next >= [llength $ladder] || [dict exists $tried $name $next]} {
        set next [lindex [lsort -real -index 1 [lmap {index value} [dict get $tried $name] {list $index [expr {abs($value)}]}]] 0 0]
        dict set done $name 1
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
    }
    puts [format "cts: SRAM clocks %s, round %d: worst miss %.1f ps, delay %.1f + %.2f ps/um, %d buffers changed" \
      $label $round $worst $base $slope $changed]
    if {!$changed} break
    estimate_parasitics -placement
  }
}

set clock_port [get_name [lindex [get_property [get_clocks $scan(core_clock)] sources] 0]]
set sram_feeding [dict create]
set sram_feeding_by_name [dict create]
estimate_parasitics -placement
dict for {name iterms} $sram_clock_pins {
  set inst [$block findInst $name]
  set feeds [sram_feeds $inst]
  if {![llength $feeds]} {
    error "cts: no buffer of the ungated tree clocks the registers that launch into $name"
  }

  # The buffer stands outside the pin edge, clear of the halo.
  lassign [iterm_centre [lindex $iterms 0]] x y
  set box [$inst getBBox]
  set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set step [expr {[lindex $floorplan(macro_halo) 0] + 1.0}]
  set bx [expr {$x < $middle ? $x - $step : $x + $step}]

  set feed [lindex [best_feed $feeds $x $y [sram_target $inst] $cts(sram_buffer_delay) 0.0] 0]
  foreach iterm $iterms {
    $iterm connect [[lindex $feed 0] getNet]
  }
  set buffer [insert_buffer -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
    -buffer_cell [lindex $cts(sram_buffers) $cts(sram_first_size)] -location [list $bx $y] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer [sta::sta_to_db_inst $buffer]
  dict set sram_feeding $buffer 1
  dict set sram_feeding_by_name $name $buffer
}

# The SRAM buffers are legalized at once, so that later legalization does
# not move them off the places that their timing was tuned on.
detailed_placement
estimate_parasitics -placement
set delays {}
dict for {name buffer} $sram_feeding_by_name {
  set pin [sta::db_to_sta_pin [lindex [sram_clock_iterms [$block findInst $name]] 0]]
  set feed [feed_of $buffer]
  lappend delays [expr {[clock_arrival $pin $scan(core_clock) $corners(setup)] - [lindex $feed 3]}]
}
puts [format "cts: SRAM clock buffers add %.1f to %.1f ps from their feeds" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
tune_sram_clocks tree

# scan chains in tree order
source [file join [file dirname [info script]] scan_restitch.tcl]
set buffered [buffer_bare_ports]
puts "cts: $buffered ports buffered after restitching"
detailed_placement
hold_port_buffers
estimate_parasitics -placement

save_stage 5_1_cts

# constraints against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
foreach corner $corners(layout) {
  report_clock_skew -scenes $corner >> $reports/cts_latency.txt
  report_clock_skew -hold -scenes $corner >> $reports/cts_latency.txt
}
timing_summary $reports/cts_summary.txt tree
file delete $reports/cts_hold_classes.txt
hold_classes $reports/cts_hold_classes.txt tree $cts(hold_margin)

# repair
repair_design_with_scan_enable
repair_timing -setup -setup_margin $cts(setup_margin)
timing_summary $reports/cts_summary.txt setup
tune_sram_clocks setup
foreach buffer [dict values $sram_feeding_by_name] {
  set_dont_touch [sta::db_to_sta_inst $buffer]
  set_dont_touch [sta::db_to_sta_net [[output_iterm $buffer] getNet]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Ends that meet the margin get no padding here, since hold is repaired
# again on the routed wires.
repair_hold $cts(hold_margin) -hold_missed_only
detailed_placement
check_placement -verbose

# timing after repair
estimate_parasitics -placement
timing_summary $reports/cts_summary.txt repaired
report_paths $reports/cts $corners(setup) $cts(report_paths)
report_sram_advances [sram_clock_advances $scan(core_clock) $corners(layout)] $reports/cts_sram_clock.txt

# Register arrivals behind the clock gates against the ungated ones
set ungated [ungated_nets $clock_port]
set arrivals [dict create]
foreach pin [all_registers -clock $scan(core_clock) -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set branch [expr {[dict exists $ungated [$iterm getNet]] ? "ungated" : "gated"}]
  foreach corner $corners(layout) {
    set time [clock_arrival $pin $scan(core_clock) $corner]
    if {$time ne ""} {
      dict lappend arrivals "$corner $branch" $time
    }
  }
}
set out [open $reports/cts_latency.txt a]
dict for {key times} $arrivals {
  set line [format "%s registers at %s: %d, arrival min %.1f mean %.1f max %.1f ps" [lindex $key 1] [lindex $key 0] \
    [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  puts $out $line
  puts "cts: $line"
}
close $out

# Hold buffers by driver and by end
# Each new cell is traced back through other new cells to the cell or port
# that drove the net before repair, and each input pin or output port is
# counted with the new cells ahead of it.
proc origin {iterm before} {
  while {$iterm ne "NULL" && ![dict exists $before [[$iterm getInst] getName]]} {
    set iterm [driver_iterm [[input_iterm [$iterm getInst]] getNet]]
  }
  return $iterm
}

proc cells_ahead {net before} {
  set length 0
  set driver [driver_iterm $net]
  while {$driver ne "NULL" && ![dict exists $before [[$driver getInst] getName]]} {
    incr length
    set driver [driver_iterm [[input_iterm [$driver getInst]] getNet]]
  }
  return $length
}

set kinds [dict create]
set masters [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  dict incr masters [[$inst getMaster] getName]
  set driver [origin [driver_iterm [[input_iterm $inst] getNet]] $before]
  if {$driver eq "NULL" || [string match port_* [[$driver getInst] getName]]} {
    set kind port
  } elseif {[[[$driver getInst] getMaster] isBlock]} {
    set kind sram
  } elseif {[[[$driver getInst] getMaster] isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict incr kinds $kind
}

set ends [dict create]
set chains [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set length [cells_ahead [$iterm getNet] $before]
    if {[$master isBlock]} {
      dict incr chains $length
      set end "SRAM input"
    } elseif {[$master isSequential]} {
      set end [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan input" : "register input"}]
    } else {
      set end "logic input"
    }
    if {$length} {
      dict incr ends "$end cells" $length
      dict incr ends "$end pins"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set length [cells_ahead [$bterm getNet] $before]
  if {$length} {
    dict incr ends "output port cells" $length
    dict incr ends "output port pins"
  }
}

set out [open $reports/cts_hold_buffers.txt w]
puts $out "hold cells added: $added"
dict for {kind count} $kinds {
  puts $out [format "  driven from %-9s %6d" $kind $count]
}
puts $out "by the end they serve (a cell that serves several ends counts for each):"
foreach end {"scan input" "register input" "SRAM input" "logic input" "output port"} {
  if {![dict exists $ends "$end cells"]} continue
  puts $out [format "  %-15s %6d cells ahead of %6d pins" $end [dict get $ends "$end cells"] [dict get $ends "$end pins"]]
}
puts $out "by master:"
dict for {master count} $masters {
  puts $out [format "  %-22s %6d" $master $count]
}
puts $out "SRAM inputs by hold cells ahead of them:"
foreach length [lsort -integer [dict keys $chains]] {
  puts $out [format "  %2d cells %6d inputs" $length [dict get $chains $length]]
}
close $out
puts "cts: $added hold cells ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }])"

save_stage 5_cts
