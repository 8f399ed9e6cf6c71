# ECO 2, finish: the routed spares with the core filled again become the
# change's 8_eco, which sign-off and the GDS merge read

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]

read_db $::env(ECO2_FINISH_IN)

# The routed checkpoint comes from the DEF, which holds neither the spare
# property nor dont_touch, so both are set again from the spare list, on
# the spares and on the nets of their ties and delay chain.
set block [ord::get_db_block]
set in [open $layout_dir/eco2_spares.txt]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "eco2: spare [lindex $line 0] is not in the routed database"
  }
  odb::dbBoolProperty_create $inst $eco2_spares(property) 1
  $inst setDoNotTouch 1
  if {[regexp {^(TIELO|HB)} [[$inst getMaster] getName]]} {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
close $in
# The DEF holds no global connection rules, so the supplies of the new fill
# cells are joined by the grid's own rules again.
filler_placement $finish(fillers)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set fillers 0
set spares 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $finish(fillers)} {
    incr fillers
  } elseif {[odb::dbBoolProperty_find $inst $eco2_spares(property)] ne "NULL"} {
    incr spares
  } else {
    incr cells
  }
}
puts "eco2: $cells start cells, $spares spares and $fillers fill cells"
save_stage 8_eco
