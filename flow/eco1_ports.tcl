# Port change on a routed block: setup at the ports under the hand-off SDC

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_ports_settings.tcl]

set input $::env(ECO1_PORTS_IN)
set output_odb $::env(ECO1_PORTS_ODB)
set output_def $::env(ECO1_PORTS_DEF)
set reports $::env(ECO1_PORTS_REPORTS)
file mkdir $reports [file dirname $output_odb] [file dirname $output_def]
set summary $reports/eco1_ports_summary.txt
set changes $reports/eco1_ports_changes.txt
file delete -force $summary $changes

proc note {line} {
  puts "eco1_ports: $line"
  set out [open $::summary a]
  puts $out $line
  close $out
}

read_corners $eco1_ports(corners)
read_db $input
set ::clock_tree_built 1
set block [ord::get_db_block]

# extraction
# The constraints are read with the first SPEF loaded, so that the
# reference register is chosen on the extracted clock wires as in the
# hand-off views, and the SPEF is read once more for the port loads.
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
}

extract eco1_ports_start
read_constraints
read_spef $reports/eco1_ports_start.spef

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set data_ports {}
foreach port [lsort -dictionary [get_ports *]] {
  if {[get_property $port direction] in {input output} && [get_full_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}

# Hand-off timing of the ports
# The hand-off SDC turns each port delay against the reference register
# into a plain number at each corner, so no port path gets common-path
# credit. The project's constraints with the credit turned off give the
# same slack, which is what the views' port-slack comparison checks.
# One reference register serves all corners here, where the views choose
# one for each corner, so the two can differ by a fraction of a ps (see
# the settings).
proc port_path {port corner side} {
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [find_timing_paths -path_delay $side -scenes $corner $way $port]
}

# A port with no path, or with an unbounded one, reads INF as in the views.
proc port_slack {port corner side} {
  set path [port_path $port $corner $side]
  if {![llength $path]} {
    return INF
  }
  set slack [get_property $path slack]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e30 ? $slack : "INF"}]
}

proc port_slacks {} {
  set ::sta_crpr_enabled 0
  set slacks [dict create]
  foreach port $::data_ports {
    foreach corner $::eco1_ports(corners) {
      dict set slacks [get_full_name $port] $corner [list [port_slack $port $corner max] [port_slack $port $corner min]]
    }
  }
  return $slacks
}

proc short_ports {slacks} {
  set found {}
  dict for {port by_corner} $slacks {
    dict for {corner entry} $by_corner {
      lassign $entry setup hold
      if {$setup ne "INF" && $setup < $::eco1_ports(setup_margin)} {
        lappend found [list $port $corner setup $setup]
      }
      if {$hold ne "INF" && $hold < 0} {
        lappend found [list $port $corner hold $hold]
      }
    }
  }
  return $found
}

# Register timing under the project's constraints, with the credit.
proc register_timing {} {
  set ::sta_crpr_enabled 1
  set figures [dict create]
  foreach corner $::eco1_ports(corners) {
    dict set figures setup_$corner [worst_slack -max -scene $corner]
    dict set figures hold_$corner [worst_slack -min -scene $corner]
  }
  return $figures
}

proc guard_floor {figures} {
  set floors [dict create]
  dict for {name value} $figures {
    set guard [expr {[string match setup_* $name] ? $::eco1_ports(setup_guard) : $::eco1_ports(hold_guard)}]
    dict set floors $name [expr {min($value, $guard)}]
  }
  return $floors
}

proc under_floor {figures floors} {
  set found {}
  dict for {name value} $figures {
    if {$value < [dict get $floors $name]} {
      lappend found "$name [format %.1f $value] ps"
    }
  }
  return $found
}

# Cells of a path
# The cells between the launch and the capture, with their delays, worst
# first. Registers, SRAMs, clock gates and clock buffers keep their
# masters.
proc path_cells {path} {
  set cells {}
  set entered ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    if {[get_property $pin direction] eq "input"} {
      set entered [list [get_full_name $cell] [get_property $point arrival]]
      continue
    }
    lassign $entered name arrival
    if {$name ne [get_full_name $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    set lib_cell [get_property $cell liberty_cell]
    if {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_macro] ||
        [get_property $lib_cell is_clock_gate]} continue
    if {[kept $name]} continue
    lappend cells [list $inst [expr {[get_property $point arrival] - $arrival}]]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc kept {name} {
  foreach pattern $::eco1_ports(kept_cells) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc allowed {master_name} {
  foreach pattern $::flow(dont_use) {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

# Port buffers are under dont_touch. They may change Vt, which keeps the
# cell and its wiring, but never size, and their dont_touch, which also
# refuses a new master, is lifted around the swap.
proc port_buffer {inst} {
  return [string match port_* [$inst getName]]
}

proc swap_master {inst name} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch $kept
}

proc record {inst from location kind port corner} {
  set out [open $::changes a]
  puts $out [format "%-8s %-40s %-24s %-24s %s %s" $kind [$inst getName] $from [[$inst getMaster] getName] $port $corner]
  close $out
  lappend ::changed [list $inst $from $location $kind]
}

# Vt swaps
# LVT and RVT cells share the footprint and the pin shapes, so a swap moves
# nothing and leaves every wire as it is. Swaps go from the slowest cell of
# the worst path down, and each one that does not gain is taken back.
proc swap_vt {port corner} {
  set port_object [get_ports $port]
  set slack [port_slack $port_object $corner max]
  set path [port_path $port_object $corner max]
  foreach entry [path_cells $path] {
    if {$slack >= $::eco1_ports(setup_margin)} break
    set inst [lindex $entry 0]
    set from [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] && ![port_buffer $inst]} continue
    if {![regexp {^(.*)_ASAP7_75t_R$} $from -> base] || ![allowed ${base}_ASAP7_75t_L]} continue
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_L] eq "NULL"} continue
    swap_master $inst ${base}_ASAP7_75t_L
    set now [port_slack $port_object $corner max]
    if {$now <= $slack} {
      swap_master $inst $from
      continue
    }
    record $inst $from [$inst getLocation] vt $port $corner
    set slack $now
  }
  return $slack
}

# Sizing in place
# A larger cell keeps the edge that its orientation anchors, and only
# where the row has room on the other side: no other cell, row end or
# placement blockage in the way, with the fill taken out. Each cell takes
# the size that gains most, of its own Vt.
proc overlaps {box a} {
  return [expr {[$box xMin] < [lindex $a 2] && [$box xMax] > [lindex $a 0] &&
    [$box yMin] < [lindex $a 3] && [$box yMax] > [lindex $a 1]}]
}

proc row_of {y} {
  return [expr {($y - $::row_origin) / $::row_height}]
}

proc index_rows {} {
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set ::row_origin [tcl::mathfunc::min {*}[lmap row [$::block getRows] {[$row getBBox] yMin}]]
  set ::row_cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    for {set row [row_of [$box yMin]]} {$row <= [row_of [expr {[$box yMax] - 1}]]} {incr row} {
      dict lappend ::row_cells $row $inst
    }
  }
}

proc fits_in_place {inst} {
  set box [$inst getBBox]
  set row [row_of [$box yMin]]
  set neighbours [expr {[dict exists $::row_cells $row] ? [dict get $::row_cells $row] : {}}]
  foreach other $neighbours {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[overlaps $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
      return 0
    }
  }
  foreach blockage [$::block getBlockages] {
    set b [$blockage getBBox]
    if {[overlaps $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
      return 0
    }
  }
  foreach row [$::block getRows] {
    set b [$row getBBox]
    if {[$b yMin] == [$box yMin] && [$b xMin] <= [$box xMin] && [$b xMax] >= [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc upsize {port corner} {
  set port_object [get_ports $port]
  set slack [port_slack $port_object $corner max]
  set path [port_path $port_object $corner max]
  foreach entry [path_cells $path] {
    if {$slack >= $::eco1_ports(setup_margin)} break
    set inst [lindex $entry 0]
    if {[$inst isDoNotTouch]} continue
    set from [[$inst getMaster] getName]
    set location [$inst getLocation]
    set width [[$inst getMaster] getWidth]
    if {![regexp {_ASAP7_75t_[RL]$} $from suffix]} continue
    set best ""
    set best_slack $slack
    foreach lib_cell [sta::find_equiv_cells [lindex [get_lib_cells */$from] 0]] {
      set name [get_name $lib_cell]
      set master [[ord::get_db] findMaster $name]
      if {![string match *$suffix $name] || ![allowed $name] || $master eq "NULL" ||
          [$master getWidth] <= $width} continue
      $inst swapMaster $master
      if {[fits_in_place $inst]} {
        set now [port_slack $port_object $corner max]
        if {$now > $best_slack} {
          set best $master
          set best_slack $now
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $from]
      $inst setLocation {*}$location
    }
    if {$best eq ""} continue
    $inst swapMaster $best
    record $inst $from $location size $port $corner
    set slack $best_slack
  }
  return $slack
}

# A port's changes are kept only while register timing stays above its
# floor; otherwise they are taken back, last first.
proc mend {port corner step} {
  set first [llength $::changed]
  $step $port $corner
  set missed [under_floor [register_timing] $::floors]
  while {[llength $missed] && [llength $::changed] > $first} {
    lassign [lindex $::changed end] inst from location kind
    swap_master $inst $from
    $inst setLocation {*}$location
    set ::changed [lrange $::changed 0 end-1]
    set out [open $::changes a]
    puts $out "back     [$inst getName] to $from: [join $missed {, }]"
    close $out
    set missed [under_floor [register_timing] $::floors]
  }
  set ::sta_crpr_enabled 0
  return [port_slack [get_ports $port] $corner max]
}

proc write_slacks {file before after} {
  set out [open $file w]
  puts $out [format "%-20s %-6s %-6s %10s %10s %10s %10s" port dir corner "setup was" "setup now" "hold was" "hold now"]
  foreach port $::data_ports {
    set name [get_full_name $port]
    foreach corner $::eco1_ports(corners) {
      lassign [dict get $before $name $corner] setup_before hold_before
      lassign [dict get $after $name $corner] setup_after hold_after
      puts $out [format "%-20s %-6s %-6s %10s %10s %10s %10s" $name [get_property $port direction] $corner \
        {*}[lmap value [list $setup_before $setup_after $hold_before $hold_after] {
          expr {$value eq "INF" ? "INF" : [format %.2f $value]}
        }]]
    }
  }
  close $out
}

proc worst_by_corner {slacks} {
  set line {}
  foreach corner $::eco1_ports(corners) {
    foreach side {0 1} label {setup hold} {
      set values [lsearch -all -inline -not [lmap {port by_corner} $slacks {lindex [dict get $by_corner $corner] $side}] INF]
      lappend line [format "%s %s %.2f ps" $label $corner [tcl::mathfunc::min {*}$values]]
    }
  }
  return [join $line ", "]
}

# reference registers
set ::sta_crpr_enabled 1
set raw $reports/eco1_ports.raw.sdc
write_sdc -digits 4 $raw
set in [open $raw]
set text [read $in]
close $in
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
  regexp {\{([^\}]*)\}} $pin -> name
  foreach corner $eco1_ports(corners) {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 2 [get_pins $name]}
    regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late
    note "reference register $name at $corner: $clock early $early late $late ps"
  }
}

set start_timing [register_timing]
set floors [guard_floor $start_timing]
note "registers at the start, project constraints: [join [lmap {name value} $start_timing {format "%s %.2f ps" $name $value}] {, }]"
set start_slacks [port_slacks]
note "ports at the start, hand-off form: [worst_by_corner $start_slacks]"
set changed {}
set slacks $start_slacks

for {set round 1} {$round <= $eco1_ports(rounds)} {incr round} {
  set short [short_ports $slacks]
  set setup_short [lsearch -all -inline -index 2 $short setup]
  if {![llength $setup_short]} break
  note "round $round: [llength $setup_short] port setups under $eco1_ports(setup_margin) ps: [join [lmap entry $setup_short {format "%s %s %.2f" {*}[lreplace $entry 2 2]}] {, }]"

  set left {}
  foreach entry [lsort -real -index 3 $setup_short] {
    lassign $entry port corner
    if {[mend $port $corner swap_vt] < $eco1_ports(setup_margin)} {
      lappend left [list $port $corner]
    }
  }
  set swaps [llength [lsearch -all -index 3 $changed vt]]

  # Cells are sized only with the fill out and the global routes open, so
  # that the nets of the sized cells can be routed again.
  set sized {}
  if {[llength $left]} {
    remove_fillers
    index_rows
    global_route -start_incremental
    set before_sizing [llength $changed]
    foreach entry $left {
      lassign $entry port corner
      mend $port $corner upsize
    }
    set sized [lmap entry [lrange $changed $before_sizing end] {lindex $entry 0}]

    set stale {}
    foreach inst $sized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $stale $net] < 0} {
          lappend stale $net
        }
      }
    }
    foreach net $stale {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note "round $round: [llength $sized] cells sized, [llength $stale] nets routed again"
    set pin_columns [close_sram_pin_columns]
    global_route -end_incremental
    detailed_route -output_drc $reports/eco1_ports_route_$round.rpt -droute_end_iter $route(end_iterations) -verbose 1
    foreach obstruction $pin_columns {
      odb::dbObstruction_destroy $obstruction
    }
    filler_placement $finish(fillers)
    global_connect
    check_placement -verbose
    lassign [router_markers $reports/eco1_ports_route_$round.rpt] markers fixed
    note "round $round: $markers router markers on nets, $fixed between fixed shapes"
    extract eco1_ports_round_$round
  }
  note "round $round: $swaps Vt swaps and [llength [lsearch -all -index 3 $changed size]] sizes so far"
  set slacks [port_slacks]
  note "ports after round $round, hand-off form: [worst_by_corner $slacks]"
  if {![llength $changed]} break
}

write_db $output_odb
write_def $output_def
write_slacks $reports/eco1_ports_slacks.txt $start_slacks $slacks
set end_timing [register_timing]
note "registers at the end, project constraints: [join [lmap {name value} $end_timing {format "%s %.2f ps" $name $value}] {, }]"
note "changed cells: [llength $changed] ([llength [lsearch -all -index 3 $changed vt]] Vt, [llength [lsearch -all -index 3 $changed size]] size)"

set left [short_ports $slacks]
set missed [lsearch -all -inline -not [lmap entry $left {
  expr {[lindex $entry 3] < 0 ? [format "%s %s %s %.2f ps" {*}$entry] : ""}
}] {}]
if {[llength $missed]} {
  note "FAIL: ports under zero: [join $missed {, }]"
  error "eco1_ports: [llength $missed] port checks under zero"
}
set under_margin [llength [lsearch -all -index 2 $left setup]]
note "PASS: no port under zero, $under_margin port setups under the margin of $eco1_ports(setup_margin) ps"
