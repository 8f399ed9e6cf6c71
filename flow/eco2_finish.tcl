# ECO 2, finish: the routed spares with the core filled again become the
# change's 8_eco, which sign-off and the GDS merge read

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]

read_db $::env(ECO2_FINISH_IN)
filler_placement $finish(fillers)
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
