# ECO 1, finish: the routed, filled and port-mended database becomes the ECO's 8_eco,
# the checkpoint that sign-off and the GDS merge read.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

open_stage 7_ports
check_placement -verbose

set fillers 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $finish(fillers)} {
    incr fillers
  } else {
    incr cells
  }
}
puts "eco1: $cells cells and $fillers fill cells"
save_stage 8_eco
