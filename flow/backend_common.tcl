# Shared by the stages after placement: timing corners, constraints before
# and after the tree, SRAM clock arrivals and timing summaries

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

proc corner_libraries {corner} {
  set tag [dict get $::corners(tags) $corner]
  return [lmap lib $::flow(slow_libs) {
    string map [list _SS_ $tag] $::platform/lib/NLDM/$lib
  }]
}

# Libraries go in before the database, one set for each corner.
proc read_corners {names} {
  define_corners {*}$names
  foreach corner $names {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints, wire values and layers. Behind a built tree the port budgets
# count from the tree's mean arrival, so the flag is set before the SDC.
proc read_constraints {{sdc ""}} {
  global flow cts platform
  if {$sdc eq ""} {
    set sdc $::env(LAYOUT_SDC)
  }
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cts(wire_layer)
  set_dont_use $flow(dont_use)
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::floorplan(macro_master)} {
      lappend found $inst
    }
  }
  return $found
}

# Clock pins by the Liberty view: the write clock launches nothing, so the
# timer does not count it as a register clock.
proc is_clock_pin {iterm} {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  return [expr {$port ne "" && [get_property $port is_clock]}]
}

proc sram_clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

# SRAM pin columns
# The SRAM pins are M4 stubs 24 nm long on one edge, 144 nm apart. At some
# offsets of the M5 tracks to the stubs the router drops vias onto them from
# above, and the vias of neighbouring pins short or break end-of-line
# spacing by the thousand (seen on every east-facing SRAM of a trial
# floorplan). An M5 obstruction over each pin column while the router runs
# leaves only the way in along M4, which routes clean at any offset.
proc close_sram_pin_columns {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [expr {round($::route(pin_column_margin) * [$block getDbUnitsPerMicron])}]
  set made {}
  foreach inst [sram_instances] {
    set box ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
          [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
      }
    }
    lassign $box x0 y0 x1 y1
    foreach layer $::route(pin_column_layers) {
      lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1]
    }
  }
  return $made
}

# Rising-edge arrival of a clock at a pin, midway between early and late.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# The registers that launch into an SRAM's inputs, by their clock pins.
proc sram_launch_pins {inst clock} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_clock_pin $iterm]} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend found $pin
    }
  }
  return $found
}

# Advance of each SRAM's clock over the mean arrival at its launch registers,
# by corner: {sram {corner {advance registers}}}.
proc sram_clock_advances {clock names} {
  set advances {}
  foreach inst [sram_instances] {
    set clock_pin [sta::db_to_sta_pin [lindex [sram_clock_iterms $inst] 0]]
    set launch [sram_launch_pins $inst $clock]
    foreach corner $names {
      set times [lmap pin $launch {clock_arrival $pin $clock $corner}]
      set times [lsearch -all -inline -not $times {}]
      set own [clock_arrival $clock_pin $clock $corner]
      if {![llength $times] || $own eq ""} {
        dict set advances [$inst getName] $corner [list "" [llength $times]]
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set advances [$inst getName] $corner [list [expr {$mean - $own}] [llength $times]]
    }
  }
  return $advances
}

proc report_sram_advances {advances file} {
  set out [open $file w]
  puts $out [format "%-52s %-6s %10s %10s" sram corner "advance (ps)" registers]
  set summary {}
  dict for {name by_corner} $advances {
    dict for {corner entry} $by_corner {
      lassign $entry advance count
      puts $out [format "%-52s %-6s %10s %10d" [string map {\\ {}} $name] $corner \
        [expr {$advance eq "" ? "none" : [format %.1f $advance]}] $count]
      if {$advance ne ""} {
        dict lappend summary $corner $advance
      }
    }
  }
  foreach corner [dict keys $summary] {
    set values [dict get $summary $corner]
    set line [format "sram clock advance at %s: min %.1f mean %.1f max %.1f ps over %d SRAMs" $corner \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
    puts $out $line
    puts $line
  }
  close $out
}

# Repair of slew and load with scan_en free
# The functional constraints hold scan_en at 0, and repair leaves a net
# under case analysis alone, so its buffer tree would keep slews that
# sign-off counts in both modes. The case is lifted for the repair and set
# again after.
proc repair_design_with_scan_enable {} {
  set enable [get_ports $::scan(enable)]
  unset_case_analysis $enable
  repair_design
  set_case_analysis 0 $enable
}

# Slew, load and fanout violations, scan_en's tree included.
proc limit_violations {} {
  set enable [get_ports $::scan(enable)]
  unset_case_analysis $enable
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set_case_analysis 0 $enable
  return [regexp -all -line {VIOLATED} $text]
}

# Port buffers
# Sign-off wants a buffer between each switching port and the logic: every
# load of an input port, and the driver of an output port. A port that
# lacks one gets a buffer beside its pin, kept from later repairs, which
# otherwise fold it into rebuilt logic; clock ports have their trees.
proc bare_ports {} {
  set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set is_buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$is_buffer} {
        set bare 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$is_buffer} {
        set bare 1
      }
    }
    if {$bare} {
      lappend found $bterm
    }
  }
  return $found
}

proc buffer_bare_ports {} {
  set count 0
  foreach bterm [bare_ports] {
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name [string map {[ _ ] _} [$bterm getName]]
    set cell [dict get $::cts(port_buffers) [string tolower [$bterm getIoType]]]
    if {[$bterm getIoType] eq "OUTPUT" && [port_net_has_loads $bterm]} {
      set buffer [buffer_shared_output $bterm $cell port_$name $location]
    } else {
      set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location $location \
        -buffer_name port_$name -net_name port_$name]
    }
    set_dont_touch $buffer
    incr count
  }
  return $count
}

proc port_net_has_loads {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Port buffers stay where they were legalized, beside their pins. Setup
# repair moves cells along late paths, and a port buffer pulled inside
# leaves the port a wire that breaks its slew limit.
proc hold_port_buffers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Output port on a net with other loads
# A scan chain can end on a flop whose output also feeds logic. Buffering
# that net after its driver would hang the logic behind the port's buffer
# at the die edge (in release 1.0 up to 230 um away and back, -650 ps after
# the tree). The buffer at the port drives the port alone, and its input
# joins the net like any other load, which repair buffers if it must. The
# port keeps its own net, whose name the netlist gives the port; the driver
# and the logic move to a new one.
proc buffer_shared_output {bterm cell name location} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $inner
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set units [$block getDbUnitsPerMicron]
  $inst setLocation {*}[lmap value $location {expr {round($value * $units)}}]
  $inst setPlacementStatus PLACED
  return [sta::db_to_sta_inst $inst]
}

# Markers of a router report, {on_nets fixed}: a marker whose sources name
# no net lies between fixed shapes, such as two macros, and no reroute
# mends it.
proc router_markers {file} {
  set on_nets 0
  set fixed 0
  set in [open $file]
  set text [read $in]
  close $in
  foreach {all sources} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
    if {[string match "*net:*" $sources]} {
      incr on_nets
    } else {
      incr fixed
    }
  }
  return [list $on_nets $fixed]
}

# Setup at the setup corner and hold at the hold corners, printed and kept
# in a file; returns {setup_wns .. setup_tns .. hold_wns_CORNER ..}.
proc timing_summary {file title} {
  set figures {}
  set corner $::corners(setup)
  dict set figures setup_wns [worst_slack -max -scene $corner]
  dict set figures setup_tns [total_negative_slack -max -scene $corner]
  foreach corner $::corners(hold) {
    dict set figures hold_wns_$corner [worst_slack -min -scene $corner]
    dict set figures hold_tns_$corner [total_negative_slack -min -scene $corner]
  }
  set out [open $file a]
  foreach {name value} $figures {
    set line [format "%s: %-14s %10.1f ps" $title $name $value]
    puts $line
    puts $out $line
  }
  close $out
  return $figures
}

proc report_paths {file corner count} {
  report_checks -path_delay max -scenes $corner -group_path_count $count -endpoint_path_count 1 \
    -format end -digits 1 > $file.setup_end.txt
  report_checks -path_delay max -scenes $corner -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file.setup.txt
  foreach hold $::corners(hold) {
    report_checks -path_delay min -scenes $hold -group_path_count $count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file.hold_$hold.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.limits.txt
}

proc cell_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc cell_clock_arrival {cell clock corner} {
  set pin [cell_clock_pin $cell]
  return [expr {$pin eq "" ? "" : [clock_arrival $pin [get_name $clock] $corner]}]
}

# Hold ends under a margin by class: what drives them (port, register,
# SRAM) and what they are (scan input, data input, SRAM input, output
# port), with the worst slack and the mean of capture less launch arrival.
proc hold_classes {file title margin} {
  set out [open $file a]
  foreach corner $::corners(hold) {
    set classes [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      set from [expr {[get_property $start is_port] ? "port" : "register"}]
      set launch ""
      if {$from eq "register"} {
        set cell [get_property $start instance]
        if {[get_property $cell is_macro]} {
          set from sram
        }
        set launch [cell_clock_arrival $cell [get_property $path startpoint_clock] $corner]
      }
      set capture ""
      if {[get_property $end is_port]} {
        set to "output port"
      } else {
        set cell [get_property $end instance]
        set pin [get_property $end lib_pin_name]
        set to [expr {[get_property $cell is_macro] ? "SRAM input" : ($pin eq "SI" ? "scan input" : "data input")}]
        set capture [cell_clock_arrival $cell [get_property $path endpoint_clock] $corner]
      }
      set key "$from -> $to"
      dict incr classes $key
      if {![dict exists $classes "$key worst"] || $slack < [dict get $classes "$key worst"]} {
        dict set classes "$key worst" $slack
      }
      if {$launch ne "" && $capture ne ""} {
        dict lappend classes "$key skew" [expr {$capture - $launch}]
        set nets [lmap cell [list [get_property $start instance] [get_property $end instance]] {
          get_full_name [get_nets -of_objects [cell_clock_pin $cell]]
        }]
        if {[lindex $nets 0] eq [lindex $nets 1]} {
          dict incr classes "$key leaf"
        }
      }
    }
    foreach key [lsort [dict keys $classes]] {
      if {[regexp { (worst|skew|leaf)$} $key]} continue
      set skew ""
      if {[dict exists $classes "$key skew"]} {
        set times [dict get $classes "$key skew"]
        set leaf [expr {[dict exists $classes "$key leaf"] ? [dict get $classes "$key leaf"] : 0}]
        set skew [format ", capture less launch mean %.1f ps, %d on one clock net" \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $leaf]
      }
      set line [format "%s: hold under %.0f ps at %s, %-28s %6d ends, worst %6.1f ps%s" $title $margin $corner \
        $key [dict get $classes $key] [dict get $classes "$key worst"] $skew]
      puts $line
      puts $out $line
    }
  }
  close $out
}

# Hold repair with delay cells
# The flow bars the weak xp67 cells, which leaves BUFx2 (about 26 ps at SS)
# as the smallest step, so a port input that needs 45 ps took three. The
# kit's RVT delay cells are freed for hold repair alone.
proc repair_hold {margin args} {
  unset_dont_use $::flow(hold_cells)
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $::flow(hold_cells)
}

# Vt recovery
# LVT cells go back to RVT where setup at the setup corner allows. The two
# flavours have the same LEF but for the implant layer, so a swap needs no
# new placement or routing. Cells go back in rounds from the most slack
# down, and a swapped cell that ends on a path under the margin is put
# back to LVT. Clock tree cells and cells under dont_touch stay. A cell's
# slack is the worst of its outputs (a full adder has two).
proc cell_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt {margin thresholds} {
  set block [ord::get_db_block]
  set corner $::corners(setup)
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] || [$inst isDoNotTouch]} continue
    if {[regexp {^(clkbuf|sram_clock|port_)} [$inst getName]] || [string match ICG* $base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    if {$twin eq "NULL" || ![llength $pins]} continue
    lappend candidates [list $inst [$inst getMaster] $twin $pins]
  }
  set swapped {}
  foreach threshold $thresholds {
    set round 0
    foreach entry $candidates {
      lassign $entry inst low high pins
      if {[$inst getMaster] ne $low} continue
      set slack [cell_slack $pins]
      if {$slack eq "" || $slack < $threshold} continue
      $inst swapMaster $high
      lappend swapped $entry
      incr round
    }

    # Any swapped cell left on a path under the margin goes back.
    set back 0
    while {[worst_slack -max -scene $corner] < $margin} {
      set kept {}
      set missed 0
      foreach entry $swapped {
        lassign $entry inst low high pins
        if {[cell_slack $pins] < $margin} {
          $inst swapMaster $low
          incr missed
        } else {
          lappend kept $entry
        }
      }
      set swapped $kept
      incr back $missed
      if {!$missed} break
    }
    puts [format "Vt recovery above %s ps: %d cells to RVT, %d back, setup %.1f ps" \
      $threshold $round $back [worst_slack -max -scene $corner]]
  }
  return [llength $swapped]
}
