# The block's LEF and one corner's Liberty read back as a chip would read
# them: the kit's technology LEF, the abstract and the timing model, a
# wrapper that instantiates the block, and a few reports. The session uses
# nothing of the project's flow scripts.

set top $::env(READBACK_TOP)
set out_dir $::env(READBACK_DIR)
file mkdir $out_dir

read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "readback: the LEF has no macro $top"
}
set lib_cell [get_lib_cells */$top]
if {[llength $lib_cell] != 1} {
  error "readback: the Liberty has no cell $top"
}

# pins of the abstract against the timing model
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr supplies "[$mterm getName] [[$box getTechLayer] getName]"
      }
    }
  } else {
    dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set model [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_name $pin}]]
set only_lef {}
foreach name [dict keys $signals] {
  if {$name ni $model} {
    lappend only_lef $name
  }
}
set only_lib {}
foreach name $model {
  if {![dict exists $signals $name]} {
    lappend only_lib $name
  }
}
puts "readback: [dict size $signals] signal pins in the LEF, [llength $model] in the Liberty"
if {[llength $only_lef] || [llength $only_lib]} {
  error "readback: pins only in the LEF: [lrange $only_lef 0 9]; only in the Liberty: [lrange $only_lib 0 9]"
}
dict for {key count} $supplies {
  puts "readback: supply pin $key: $count shapes"
}

# keep-out and obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
dict for {layer boxes} $obstructions {
  puts "readback: obstruction on $layer: [join $boxes {, }]"
}
puts [format "readback: %s is %.3f x %.3f um" $top [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

# output slew limits of the model against the hand-off SDC
# The timer keeps a pin's max_transition to itself, so the Liberty text is read.
set in [open $::env(READBACK_SDC)]
set sdc_limits [dict create]
foreach {match value names} [regexp -all -inline -line {^set_max_transition ([0-9.]+) \[get_ports \{([^\}]*)\}\]$} [read $in]] {
  foreach name $names {
    dict set sdc_limits $name $value
  }
}
close $in
set in [open $::env(READBACK_LIB)]
set lib_limits [dict create]
set pin ""
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set output 0
  } elseif {[regexp {^\s*(bus|timing)\s*\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {direction : output;} $line]} {
    set output 1
  } elseif {$pin ne "" && $output && [regexp {max_transition : ([0-9.]+);} $line -> value]} {
    dict set lib_limits $pin $value
  }
}
close $in
set outputs [lsort [dict keys [dict filter $signals value output]]]
set mismatches {}
foreach name $outputs {
  set sdc [expr {[dict exists $sdc_limits $name] ? [dict get $sdc_limits $name] : "none"}]
  set lib [expr {[dict exists $lib_limits $name] ? [dict get $lib_limits $name] : "none"}]
  if {$sdc eq "none" || $lib eq "none" || abs($sdc - $lib) > 0.001} {
    lappend mismatches "$name (SDC $sdc, Liberty $lib)"
  }
}
if {![llength $outputs] || [llength $mismatches]} {
  error "readback: output max_transition differs from the SDC at [llength $mismatches] of [llength $outputs] outputs: [lrange $mismatches 0 9]"
}
set values [lsort -real -unique [dict values $lib_limits]]
puts "readback: [llength $outputs] outputs hold the SDC's max_transition in the Liberty ([join [lmap value $values {format %g $value}] {, }] ps)"

# wrapper netlist, buses rebuilt from the bit names
set buses {}
dict for {name direction} $signals {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper $out_dir/${top}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $stream "  [dict get $directions $base] $range$base;"
}
puts $stream "  $top u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${top}_wrapper

# timing through the model
# Chain 15 of the scan runs on pclk, the other chains on clk.
create_clock -name core_clk -period 952 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks apb_clk]
set apb_ports [get_ports {apb_* scan_in[15] scan_out[15]}]
set core_ports {}
foreach port [get_ports {desc_* sk_* scan_in* scan_out*}] {
  if {[get_full_name $port] ni {scan_in[15] scan_out[15]}} {
    lappend core_ports $port
  }
}
set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" $core_ports]
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" $core_ports]
set_input_delay 0 -clock apb_clk [get_ports -filter "direction == input" $apb_ports]
set_output_delay 0 -clock apb_clk [get_ports -filter "direction == output" $apb_ports]
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
puts "readback: setup [worst_slack -max] ps, hold [worst_slack -min] ps through the model with zero port delays"
puts "readback: done"
