# Shared by the layout stages: settings, checkpoints, timing set-up and scan twins

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set platform $::env(PLATFORM)
set top $::env(LAYOUT_TOP)
file mkdir $layout_dir/reports

proc open_stage {name} {
  read_db $::layout_dir/$name.odb
}

# The .odb carries a stage to the next one; other tools cannot read it and
# take the DEF.
proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc read_libraries {} {
  foreach lib $::flow(slow_libs) {
    read_liberty $::platform/lib/NLDM/$lib
  }
}

proc read_timing {} {
  global flow platform
  read_libraries
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  set_dont_use $flow(dont_use)
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Scan twin of a plain flop master, or "" if it has none. The twin keeps the
# drive strength and the Vt suffix.
proc scan_twin {master} {
  foreach {plain twin} $::scan(twins) {
    if {[regexp "^${plain}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" $master -> tail]} {
      return $twin$tail
    }
  }
  return ""
}
