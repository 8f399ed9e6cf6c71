# ECO 3, edit: the writer stall flag, its status bit and the threshold's new
# reset value, made by rewiring ECO 2's spares. No cell is added, removed,
# moved or resized.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

read_corners $corners(layout)
read_db $::env(ECO3_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set before [cell_snapshot]
set changed_nets [dict create]
# Each used spare with its master and the function that it serves
set used [dict create]
set role ""

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc note {line} {
  puts "eco3: $line"
  set out [open $::layout_dir/reports/eco3_edit.txt a]
  puts $out $line
  close $out
}
file delete -force $layout_dir/reports/eco3_edit.txt

# The one register whose name (without escapes) is the pattern followed by
# synthesis's cell suffix
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp "^${pattern}\\\$" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco3: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc touch {net} {
  dict set ::changed_nets [$net getName] 1
}

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
  }
  connect_pin $iterm $net
  touch $net
}

# Spares: cells of ECO 2 with the spare prefix and its property, whose
# output still drives nothing
proc is_spare {inst} {
  return [expr {[string match spare_* [$inst getName]] && \
    [odb::dbBoolProperty_find $inst spare] ne "NULL"}]
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && \
        [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc flop_clock {inst} {
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "eco3: [$inst getName] is clocked by {$clocks}"
  }
  return [lindex $clocks 0]
}

# Nearest unused spare of a master family (a pattern) in a group, for a
# flop on the given clock
proc spare {group family near {clock ""}} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![is_spare $inst] || [dict exists $::used [$inst getName]]} continue
    if {![string match "spare_${group}_*" [$inst getName]]} continue
    if {![string match $family [[$inst getMaster] getName]]} continue
    if {![unused $inst]} continue
    if {$clock ne "" && [flop_clock $inst] ne $clock} continue
    set far [distance $near [location $inst]]
    if {$far < $best_distance} {
      set best $inst
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "eco3: no unused $family spare in group $group"
  }
  dict set ::used [$best getName] [list [[$best getMaster] getName] $::role]
  $best setDoNotTouch 0
  note "uses [$best getName] ([[$best getMaster] getName]) [format %.1f [microns $best_distance]] um from its target"
  return $best
}

proc output_of {inst} {
  set pin [output_iterm $inst]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::eco3_edit(prefix)[$inst getName]"]
    connect_pin $pin $net
  }
  touch $net
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco3: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Nets of a reset tree with their polarity: 1 where the net is high in
# reset. The tree starts at the synchronizer's QN, which is high in reset,
# and runs through buffers and inverters.
proc reset_nets {sync} {
  set nets [dict create]
  set queue [list [list [[pin $sync QN] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net high
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $high
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set out [[output_iterm [$iterm getInst]] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out [expr {$high ^ $flip}]]
      }
    }
  }
  return $nets
}

# Worst setup slack at a net's loads, ps, on placement estimates
proc load_setup_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The net of a reset tree, high in reset, whose driver is nearest among
# those whose loads all keep eco3_edit(reset_setup_slack): a new pin and the
# net's reroute slow every path through it.
proc reset_net_near {nets near} {
  estimate_parasitics -placement
  set best ""
  set best_distance 1e18
  dict for {name high} $nets {
    if {!$high} continue
    set net [$::block findNet $name]
    set driver [driver_iterm $net]
    set here [expr {$driver eq "NULL" ? $near : [location [$driver getInst]]}]
    set far [distance $near $here]
    if {$far < $best_distance} {
      set slack [load_setup_slack $net]
      if {$slack < $::eco3_edit(reset_setup_slack)} {
        note [format "passes over reset net %s, %.1f um away: %.1f ps of setup slack at its loads" \
          $name [microns $far] $slack]
        continue
      }
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "eco3: no reset net keeps $::eco3_edit(reset_setup_slack) ps of setup slack"
  }
  note [format "reset net %s, %.1f um away: %.1f ps of setup slack at its loads" \
    [$best getName] [microns $best_distance] [load_setup_slack $best]]
  return $best
}

set apb_reset [reset_nets [register $eco3_edit(apb_reset_sync)]]
set core_reset [reset_nets [register $eco3_edit(core_reset_sync)]]

# Threshold reset value
# Each register's D was its data with the reset forced to 0 in front, so
# an OR2 with the reset after it forces 1 in reset and passes the data
# otherwise.
foreach {pattern group} $eco3_edit(threshold_registers) {
  set flop [register $pattern]
  set role "reset value of [plain_name $flop]"
  set here [location $flop]
  set resets [expr {[flop_clock $flop] eq [flop_clock [register $eco3_edit(apb_reset_sync)]] ? $apb_reset : $core_reset}]
  set reset [reset_net_near $resets $here]
  set gate [spare $group OR2x* $here]
  set data [[pin $flop D] getNet]
  rewire [pin $gate A] $data
  rewire [pin $gate B] $reset
  rewire [pin $flop D] [output_of $gate]
  note "[plain_name $flop] resets to 1 through [$gate getName] on [$reset getName]"
}

# Stall flag
# D = NOR2(OA21(out_valid's QN, tap, own QN), core reset), which is
# not(reset) and (flag or (out_valid and not sk_tready)). The tap reaches
# the OA21 through ECO 2's delay chain, cut where hold is met.
set role "writer stall flag"
set out_valid [register $eco3_edit(out_valid)]
# The tap is the net behind the port's input buffer.
set port_loads [[[$block findBTerm $eco3_edit(tap_port)] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "eco3: $eco3_edit(tap_port) drives [llength $port_loads] pins, not its buffer alone"
}
set tap [[output_iterm [[lindex $port_loads 0] getInst]] getNet]
set drain_here [location $out_valid]
set flag [spare drain SDFH* $drain_here [flop_clock $out_valid]]
set or_and [spare drain OA21* [location $flag]]
set nor [spare drain NOR2* [location $flag]]
set flag_reset [reset_net_near $core_reset [location $flag]]

set delays {}
set net $tap
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_spare $inst] && [string match HB* [[$inst getMaster] getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} break
  lappend delays $next
  set net [[output_iterm $next] getNet]
  if {$net eq "NULL"} break
}
note "delay chain on the tap [$tap getName]: [llength $delays] cells"

rewire [pin $or_and A1] [[pin $out_valid QN] getNet]
rewire [pin $or_and B] [output_of $flag]
rewire [pin $nor A] [output_of $or_and]
rewire [pin $nor B] $flag_reset
rewire [pin $flag D] [output_of $nor]

# Hold at FF on placement estimates for each cut of the chain
proc hold_slack {pin} {
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -path_delay min -scenes ff -to [sta::db_to_sta_pin $pin]] 0]
  if {$path eq ""} {
    error "eco3: no hold path to [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [expr {[get_property $path slack]}]
}

set needed [expr {$eco3_edit(hold_margin) + $eco3_edit(hold_guard)}]
set chosen -1
set stages 0
while {1} {
  set source [expr {$stages == 0 ? $tap : [output_of [lindex $delays $stages-1]]}]
  rewire [pin $or_and A2] $source
  set slack [hold_slack [pin $flag D]]
  note [format "stall flag through %d delay cells: hold %.1f ps at FF (placement estimate)" $stages $slack]
  if {$slack >= $needed} {
    set chosen $stages
    break
  }
  # Past the end of ECO 2's chain, the group's own delay cells extend it.
  if {$stages == [llength $delays]} {
    if {[catch {spare drain HB* [location $or_and]} extra]} {
      error "eco3: the stall flag misses hold by [expr {$needed - $slack}] ps with every delay cell of the drain group"
    }
    rewire [pin $extra A] $source
    lappend delays $extra
  }
  incr stages
}
foreach inst [lrange $delays 0 $chosen-1] {
  dict set used [$inst getName] [list [[$inst getMaster] getName] "hold delay of the writer stall flag"]
}
note "stall flag: [$flag getName], reset on [$flag_reset getName], $chosen delay cells"

# A mirror of a neighbour bit's D gate: the same function on a spare, with
# the neighbour's own output replaced by the new flop's and its data by the
# new data. A net counts as the neighbour's own output where it is that
# QN, or that QN behind buffers or an inverter pair.
proc source_of {net} {
  set high 1
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return [list $net $high]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^INV} $master]} {
      set high [expr {!$high}]
    } else {
      return [list $net $high]
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

proc mirror {neighbour flop data_source new_data group} {
  set gate [driver_iterm [[pin $neighbour D] getNet]]
  set master [[[$gate getInst] getMaster] getName]
  regsub {_ASAP7_75t_[RL]$} $master {} family
  regsub {x[0-9p]+$} $family {} family
  set spare [spare $group "${family}x*" [location $flop]]
  set own [[pin $neighbour QN] getNet]
  foreach iterm [[$gate getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [source_of [$iterm getNet]] origin high
    if {$origin eq $own} {
      if {!$high} {
        error "eco3: [$neighbour getName]'s own output reaches its D gate inverted"
      }
      set net [output_of $flop]
    } elseif {$origin eq $data_source} {
      if {!$high} {
        error "eco3: the data of [$neighbour getName] reaches its D gate inverted"
      }
      set net $new_data
    } else {
      set net [$iterm getNet]
    }
    rewire [pin $spare [[$iterm getMTerm] getName]] $net
  }
  rewire [pin $flop D] [output_of $spare]
  note "[$flop getName] mirrors [plain_name $neighbour] through [$spare getName] ($family)"
}

# Status bit 66, core side and APB side
set role "status hold bit 66"
set hold_neighbour [register $eco3_edit(status_hold_neighbour)]
set hold_flop [spare crossing SDFH* [location $hold_neighbour] [flop_clock $hold_neighbour]]
# The flag's QN crosses the core to the crossing, about 180 um, through the
# drain group's BUFx4 and a spare buffer of the grid group nearest the
# middle, since one driver alone gives over 200 ps of slew at SS.
set role "writer stall flag to the crossing"
set flag_buffer [spare drain BUFx4* [location $flag]]
rewire [pin $flag_buffer A] [output_of $flag]
lassign [location $flag_buffer] x1 y1
lassign [location $hold_neighbour] x2 y2
set middle [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
set repeater [spare grid_* BUF* $middle]
rewire [pin $repeater A] [output_of $flag_buffer]
set role "status hold bit 66"
mirror $hold_neighbour $hold_flop [[pin [register $eco3_edit(status_hold_data)] QN] getNet] [output_of $repeater] crossing
set role "APB status bit 66"
set apb_neighbour [register $eco3_edit(status_apb_neighbour)]
set apb_flop [spare crossing SDFH* [location $apb_neighbour] [flop_clock $apb_neighbour]]
mirror $apb_neighbour $apb_flop [[pin $hold_neighbour QN] getNet] [output_of $hold_flop] apb

# STATUS bits 3 and 4
# Bit 2's read term is the gate that reads u_cdc.refreshed's QN in the OR
# in front of prdata[2]. The pin paired with it in that term carries the
# inverted STATUS select, and NOR2(select, QN) gives a selected bit.
proc read_value_pin {flop} {
  set gate [[driver_iterm [[pin $flop D] getNet]] getInst]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [driver_iterm [$iterm getNet]]
    if {$driver ne "NULL" && [regexp {^OR[0-9]} [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  error "eco3: no read value OR in front of [plain_name $flop]"
}

set refreshed [register $eco3_edit(refreshed)]
set refreshed_out [[pin $refreshed QN] getNet]
set bit2_or [[driver_iterm [[read_value_pin [register {u_apb.prdata\[2\]}]] getNet]] getInst]
set select ""
foreach iterm [$bit2_or getITerms] {
  if {![$iterm isInputSignal]} continue
  set term [[driver_iterm [$iterm getNet]] getInst]
  foreach input [$term getITerms] {
    if {[$input isInputSignal] && [$input getNet] eq $refreshed_out} {
      set name [[$input getMTerm] getName]
      set partner [string map {1 2 2 1} $name]
      set select [[pin $term $partner] getNet]
      set term_master [[$term getMaster] getName]
    }
  }
}
if {$select eq "" || ![regexp {^OAI22} $term_master]} {
  error "eco3: bit 2's read term of u_cdc.refreshed was not found as an OAI22"
}
note "STATUS select (inverted): [$select getName]"

foreach {pattern source} $eco3_edit(read_bits) {
  set flop [register $pattern]
  set role "STATUS read of [plain_name $flop]"
  set bit_out [expr {$source eq "stall" ? [output_of $apb_flop] : $refreshed_out}]
  set value_pin [read_value_pin $flop]
  set nor [spare apb NOR2* [location $flop]]
  set gate [spare apb OR2x* [location $flop]]
  rewire [pin $nor A] $select
  rewire [pin $nor B] $bit_out
  rewire [pin $gate A] [$value_pin getNet]
  rewire [pin $gate B] [output_of $nor]
  rewire $value_pin [output_of $gate]
  note "[plain_name $flop] reads [$bit_out getName] through [$nor getName] and [$gate getName]"
}

# Scan
# Each used spare flop joins the nearest chain of its clock after the flop
# nearest to it, and takes that neighbour's scan enable net.
set chains [dict create]
set header [dict create]
set chain ""
foreach line [split [string trim [read [set in [open $::env(ECO3_CHAINS_IN)]]]] \n] {
  if {[string match #* $line]} continue
  if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
    dict set header $chain $clock
    dict set chains $chain {}
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $line]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $line]
  }
  if {$inst eq "NULL"} {
    error "eco3: chain $chain names $line, which is not in the database"
  }
  dict lappend chains $chain $inst
}
close $in

foreach inst [list $flag $hold_flop $apb_flop] {
  set clock [flop_clock $inst]
  set here [location $inst]
  set best ""
  set best_distance 1e18
  set leaf [[pin $inst CLK] getNet]
  dict for {chain order} $chains {
    set position 0
    foreach member [lrange $order 0 end-1] next [lrange $order 1 end] {
      if {[[pin $member CLK] getNet] eq $leaf && [[pin $next CLK] getNet] eq $leaf} {
        set far [distance $here [location $member]]
        if {$far < $best_distance} {
          set best [list $chain $position]
          set best_distance $far
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "eco3: no scan hop between two flops on [$inst getName]'s leaf [$leaf getName]"
  }
  lassign $best chain position
  set order [dict get $chains $chain]
  set next [lindex $order $position+1]
  rewire [pin $inst SI] [[pin $next SI] getNet]
  rewire [pin $next SI] [output_of $inst]
  rewire [pin $inst SE] [[pin $next SE] getNet]
  dict set chains $chain [linsert $order $position+1 $inst]
  note "[$inst getName] joins chain $chain after [plain_name [lindex $order $position]]"
}

set out [open $layout_dir/$eco3_edit(chains_file) w]
puts $out "# Scan chains of $::env(LAYOUT_TOP) in clock tree order, from scan_in to scan_out, one flop a line, with the spare flops that ECO 3 uses."
puts $out "# Every stage is an SDFH flop whose QN drives the next SI, so each stage inverts."
dict for {chain order} $chains {
  write_chain $out $chain $order [dict get $header $chain]
}
close $out

# Nothing but wiring may change.
set added 0
set altered 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient status
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
    incr altered
  }
}
if {$added || $altered || [llength [$block getInsts]] != [dict size $before]} {
  error "eco3: cells changed: $added added, $altered moved or resized"
}

# The used spares keep dont_touch, so no later step resizes them.
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
set net_list [open $layout_dir/eco3_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  # A net left with one pin is listed while it still has wire, which the
  # routing then takes off.
  if {$net ne "NULL" && ([llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || [$net getWire] ne "NULL")} {
    puts $net_list $name
  }
}
close $net_list
set used_list [open $layout_dir/eco3_used.txt w]
puts $used_list "# Spares that ECO 3 uses: instance, master and function"
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] master function
  puts $used_list "$name $master $function"
}
close $used_list
note "[dict size $used] spares used, [dict size $changed_nets] nets touched"

write_db $layout_dir/1_edit.odb
write_def $layout_dir/1_edit.def
