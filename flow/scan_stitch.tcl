# Scan stitching by location, sourced by place.tcl after global placement.
# Scan flops are sorted by the clock at their CLK pin. The core_clk flops are
# cut west to east into strips of equal count, one chain per strip, and each
# chain runs south along the west half of its strip and back north along the
# east half, so it starts and ends near its ports on the north edge. The
# apb_clk flops form the last chain the same way.

source [file join [file dirname [info script]] netlist_procs.tcl]

set block [ord::get_db_block]

# scan flops by clock
set domain [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || $clocks ni [list $scan(core_clock) $scan(apb_clock)]} {
    error "scan: [$inst getName] is clocked by {$clocks}, not by exactly one of $scan(core_clock) and $scan(apb_clock)"
  }
  dict set domain [$inst getName] $clocks
  dict lappend members $clocks $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Rows of flops bin by bin in y, alternating in x, north to south or back.
proc snake {insts direction} {
  set bins [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend bins [expr {int(floor($y / $::scan(snake_bin)))}] [list $x $inst]
  }
  set order {}
  set east 0
  set keys [lsort -integer [dict keys $bins]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bins $key]]
    if {$east} {
      set row [lreverse $row]
    }
    set east [expr {!$east}]
    lappend order {*}[lmap item $row {lindex $item 1}]
  }
  return $order
}

proc strip_order {insts} {
  set sorted [lmap item [lsort -real -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [snake [lrange $sorted 0 $half-1] south] [snake [lrange $sorted $half end] north]]
}

set chains [dict create]
set core [lmap item [lsort -real -index 0 [lmap inst [dict get $members $scan(core_clock)] {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
set count [llength $core]
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
  set first [expr {$chain * $count / $scan(core_chains)}]
  set last [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
  dict set chains $chain [strip_order [lrange $core $first $last]]
}
dict set chains $scan(apb_chain) [strip_order [dict get $members $scan(apb_clock)]]

# no chain ends on a synchronizer's first stage
dict for {chain order} $chains {
  dict set chains $chain [end_off_receivers $chain $order $domain]
}

# The RTL ties the scan outputs low. The tie, and the port buffer that
# synthesis put after it, are removed once nothing else uses them.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] drives a scan output and is no tie or buffer"
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# stitch
set file [open $layout_dir/$scan(chains_file) w]
puts $file "# Scan chains of $::env(LAYOUT_TOP) from scan_in to scan_out, one flop a line, names as in the netlist."
puts $file "# Every stage is an SDFH flop whose QN drives the next SI, so each stage inverts."
dict for {chain order} $chains {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set tied [$port_out getNet]
  $port_out connect $net
  if {$tied ne "NULL"} {
    remove_dead_drivers $tied
  }
  write_chain $file $chain $order [dict get $domain [[lindex $order 0] getName]]
}
close $file
