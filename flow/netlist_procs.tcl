# Netlist walks shared by the stitch steps, the tree stage and the reports

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from the other clock. domain maps each scan flop's name to its clock, and
# the last flop that is no such stage is moved to the end.
proc crossing_receiver {inst domain} {
  set own [dict get $domain [$inst getName]]
  foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only -only_cells -flat] {
    set start [sta::sta_to_db_inst $start]
    if {$start eq "NULL"} continue
    set name [$start getName]
    if {[dict exists $domain $name] && [dict get $domain $name] ne $own} {
      return 1
    }
  }
  return 0
}

proc end_off_receivers {chain order domain} {
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [crossing_receiver [lindex $order $position] $domain]} {
    incr position -1
  }
  if {$position == 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $order $position]
  return [concat [lreplace $order $position $position] [list $tail]]
}

# The scan output of a flop, with a net made for it if it has none
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# One chain in a chain list: its header line, then a flop a line
proc write_chain {file chain order clock} {
  puts $file "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $order]"
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
  }
  puts [format "scan: chain %2d on %-8s %6d flops" $chain $clock [llength $order]]
}
