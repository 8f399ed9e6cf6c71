# ECO 4, edit: the crossing strobes only a round whose hold was loaded on
# the core's own last acknowledge after its reset, made by rewiring ECO 2's
# spares on ECO 3's database. No cell is added, removed, moved or resized.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]
source [file join [file dirname [info script]] eco4_settings.tcl]

read_corners $corners(layout)
read_db $::env(ECO4_START)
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
  puts "eco4: $line"
  set out [open $::layout_dir/reports/eco4_edit.txt a]
  puts $out $line
  close $out
}
file delete -force $layout_dir/reports/eco4_edit.txt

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
    error "eco4: [llength $found] registers match $pattern"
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

# Spares: the cells of ECO 2's list, whose output still drives nothing.
# The list stands in for ECO 2's spare property, which the routed DEF of
# ECO 3 no longer carries.
set spare_names [dict create]
foreach line [split [string trim [read [set in [open $::env(ECO4_SPARES)]]]] \n] {
  if {[string match #* $line]} continue
  dict set spare_names [lindex $line 0] 1
}
close $in

proc is_spare {inst} {
  return [dict exists $::spare_names [$inst getName]]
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
    error "eco4: [$inst getName] is clocked by {$clocks}"
  }
  return [lindex $clocks 0]
}

# Nearest unused spare of a master family (a pattern) in any of the groups,
# for a flop on the given clock
proc spare {groups family near {clock ""}} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![is_spare $inst] || [dict exists $::used [$inst getName]]} continue
    set in_groups 0
    foreach group $groups {
      if {[string match "spare_${group}_*" [$inst getName]]} {
        set in_groups 1
      }
    }
    if {!$in_groups} continue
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
    error "eco4: no unused $family spare in groups $groups"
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
    set net [odb::dbNet_create $::block "$::eco4_edit(prefix)[$inst getName]"]
    connect_pin $pin $net
  }
  touch $net
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco4: [$inst getName] has no pin $name"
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

# The net of a reset tree, high in reset (or low, with polarity 0), whose
# driver is nearest among
# those whose loads all keep eco4_edit(reset_setup_slack): a new pin and the
# net's reroute slow every path through it.
proc reset_net_near {nets near {polarity 1}} {
  estimate_parasitics -placement
  set best ""
  set best_distance 1e18
  dict for {name high} $nets {
    if {$high != $polarity} continue
    set net [$::block findNet $name]
    set driver [driver_iterm $net]
    set here [expr {$driver eq "NULL" ? $near : [location [$driver getInst]]}]
    set far [distance $near $here]
    if {$far < $best_distance} {
      set slack [load_setup_slack $net]
      if {$slack < $::eco4_edit(reset_setup_slack)} {
        note [format "passes over reset net %s, %.1f um away: %.1f ps of setup slack at its loads" \
          $name [microns $far] $slack]
        continue
      }
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "eco4: no reset net keeps $::eco4_edit(reset_setup_slack) ps of setup slack"
  }
  note [format "reset net %s, %.1f um away: %.1f ps of setup slack at its loads" \
    [$best getName] [microns $best_distance] [load_setup_slack $best]]
  return $best
}

# The net that a net carries, through buffers and inverters, with its
# polarity (1 where it is that net, 0 where inverted)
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



set core_reset [reset_nets [register $eco4_edit(core_reset_sync)]]
set apb_reset [reset_nets [register $eco4_edit(apb_reset_sync)]]
set groups $eco4_edit(groups)
set strobe [register $eco4_edit(strobe)]
set acknowledge [register $eco4_edit(acknowledge)]
set request [register $eco4_edit(request)]
set hold_neighbour [register $eco4_edit(hold_neighbour)]

# Round tag, APB side
# A flop beside the hold register that loads the request on the hold's own
# enable. The hold's bits load through an OAI22 with the bit's own QN paired
# with the load select and its data's QN paired with the inverted select.
# The tag's mux is an AOI22 of the spares near it, since the OAI22 spares
# near the crossing serve ECO 3: AOI22(select, request QN, inverted select,
# own QN) loads the request and otherwise keeps the tag.
set role "round tag of the configuration hold"
set tag [spare $groups SDFH* [location $hold_neighbour] [flop_clock $hold_neighbour]]
set hold_gate [[driver_iterm [[pin $hold_neighbour D] getNet]] getInst]
if {![regexp {^OAI22} [[$hold_gate getMaster] getName]]} {
  error "eco4: [plain_name $hold_neighbour]'s D gate is [[$hold_gate getMaster] getName], not an OAI22"
}
set own [[pin $hold_neighbour QN] getNet]
set data [[pin [register $eco4_edit(hold_data)] QN] getNet]
set select ""
set select_inverted ""
foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
  lassign [source_of [[pin $hold_gate $first] getNet]] origin high
  if {$origin eq $own && $high} {
    set select [[pin $hold_gate $second] getNet]
  } elseif {$origin eq $data && $high} {
    set select_inverted [[pin $hold_gate $second] getNet]
  }
}
if {$select eq "" || $select_inverted eq ""} {
  error "eco4: the load selects of [plain_name $hold_neighbour] were not found"
}
set tag_mux [spare $groups AOI22* [location $tag]]
rewire [pin $tag_mux A1] $select
rewire [pin $tag_mux A2] [[pin $request QN] getNet]
rewire [pin $tag_mux B1] $select_inverted
rewire [pin $tag_mux B2] [output_of $tag]
note "round tag: [$tag getName] through [$tag_mux getName], select [$select getName], inverted [$select_inverted getName]"

# The tag clears in the APB reset: an AND2 with a net of the APB reset's
# tree that is low in reset.
set tag_reset [reset_net_near $apb_reset [location $tag] 0]
set tag_clear [spare $groups AND2* [location $tag]]
rewire [pin $tag_clear A] [output_of $tag_mux]
rewire [pin $tag_clear B] $tag_reset
rewire [pin $tag D] [output_of $tag_clear]
note "round tag clears on [$tag_reset getName] through [$tag_clear getName]"

# Primed flag, core side
# D = OR2(strobe's old D, NOR2(own QN, reset)), which is not(reset) and
# (new request or primed). The strobe's old D is not(reset) and new request.
set role "primed flag of the crossing"
set old_strobe [[pin $strobe D] getNet]
set primed [spare $groups SDFH* [location $strobe] [flop_clock $strobe]]
set primed_reset [reset_net_near $core_reset [location $primed]]
set keep_gate [spare $groups NOR2* [location $primed]]
set primed_gate [spare $groups OR2x* [location $primed]]
rewire [pin $keep_gate A] [output_of $primed]
rewire [pin $keep_gate B] $primed_reset
rewire [pin $primed_gate A] $old_strobe
rewire [pin $primed_gate B] [output_of $keep_gate]
rewire [pin $primed D] [output_of $primed_gate]
note "primed flag: [$primed getName], reset on [$primed_reset getName]"

# Fresh round
# The flops hold QN, so XOR2 of the tag's and the acknowledge's QN is high
# on a mismatch, and the new D is the old D and NOR2(primed QN, mismatch).
set role "fresh round of the crossing"
set compare [spare $groups XOR2* [location $strobe]]
set fresh [spare $groups NOR2* [location $strobe]]
set gate [spare $groups AND2* [location $strobe]]
rewire [pin $compare A] [output_of $tag]
rewire [pin $compare B] [[pin $acknowledge QN] getNet]
rewire [pin $fresh A] [output_of $primed]
rewire [pin $fresh B] [output_of $compare]
rewire [pin $gate A] $old_strobe
rewire [pin $gate B] [output_of $fresh]
rewire [pin $strobe D] [output_of $gate]
note "[plain_name $strobe] takes a fresh round through [$compare getName], [$fresh getName] and [$gate getName]"

# Scan
# Each used spare flop joins the nearest chain of its clock after the flop
# nearest to it on its own leaf, and takes that neighbour's scan enable net.
set chains [dict create]
set header [dict create]
set chain ""
foreach line [split [string trim [read [set in [open $::env(ECO4_CHAINS_IN)]]]] \n] {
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
    error "eco4: chain $chain names $line, which is not in the database"
  }
  dict lappend chains $chain $inst
}
close $in

foreach inst [list $tag $primed] {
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
    error "eco4: no scan hop between two flops on [$inst getName]'s leaf [$leaf getName]"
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

set out [open $layout_dir/$eco4_edit(chains_file) w]
puts $out "# Scan chains of $::env(LAYOUT_TOP) in clock tree order, from scan_in to scan_out, one flop a line, with the spare flops that ECO 3 and ECO 4 use."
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
  error "eco4: cells changed: $added added, $altered moved or resized"
}

# The used spares keep dont_touch, so no later step resizes them.
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
set net_list [open $layout_dir/eco4_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  # A net left with one pin is listed while it still has wire, which the
  # routing then takes off.
  if {$net ne "NULL" && ([llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || [$net getWire] ne "NULL")} {
    puts $net_list $name
  }
}
close $net_list
set used_list [open $layout_dir/eco4_used.txt w]
puts $used_list "# Spares that ECO 4 uses: instance, master and function"
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] master function
  puts $used_list "$name $master $function"
}
close $used_list
note "[dict size $used] spares used, [dict size $changed_nets] nets touched"

write_db $layout_dir/1_edit.odb
write_def $layout_dir/1_edit.def
