# Engineering change of the 1.10 GHz grade
source [file join [file dirname [info script]] grade.tcl]

# Setup paths from the input ports that keep less than grade_eco(port_margin)
# at SS on the layout's extraction take the LVT twins of their RVT cells,
# path by path, unless that costs the path's endpoint its hold margin at FF.
# Sign-off counts port delays from the mean clock arrival on its own
# extraction, which read 9.8 ps later than the layout's on the grade, and
# the sk_tready path to u_drain.out_data[210] then missed setup by 6.3 ps
# where the layout saw +8.7 ps (run r41). The twins share the footprint
# and pins, so no wire changes.
proc port_paths {} {
  set port_corner $::corners(setup)
  set port_swaps 0
  set port_paths 0
  set port_kept 0
  foreach path [find_timing_paths -path_delay max -scenes $port_corner -from [all_inputs] \
      -slack_max $::grade_eco(port_margin) -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set swapped {}
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
      if {[regexp {^(HB|ICG)} $base] || [regexp {^(clkbuf|sram_clock)} [$inst getName]]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL"} continue
      set high [$inst getMaster]
      $inst swapMaster $twin
      lappend swapped [list $inst $high]
    }
    incr port_paths
    set hold [lindex [find_timing_paths -path_delay min -scenes ff -to $endpoint] 0]
    if {$hold ne "" && [get_property $hold slack] < $::grade_eco(hold_margin)} {
      foreach entry $swapped {
        lassign $entry inst high
        $inst swapMaster $high
      }
      incr port_kept
      continue
    }
    incr port_swaps [llength $swapped]
  }
  puts [format "port paths: %d paths under %s ps, %d cells to LVT, %d paths left for hold; setup %.1f ps" \
    $port_paths $::grade_eco(port_margin) $port_swaps $port_kept [worst_slack -max -scene $port_corner]]
}

# The step runs before every save of the change, so it comes after the Vt
# recovery, which would take those cells back to RVT down to its margin.
proc port_paths_before_save {command operation} {
  if {[lindex $command 1] eq "8_eco"} {
    port_paths
  }
}

grade_settings {
  set grade_eco(port_margin) 20
  set grade_eco(hold_margin) 8
  trace add execution save_stage enter port_paths_before_save
}

source flow/eco.tcl
