# Finish: fill cells in every free site of the rows, their supply pins on
# the grid, and a last placement check. The GDS is merged from the DEF.

source [file join [file dirname [info script]] backend_common.tcl]

open_stage 6_route

filler_placement $finish(fillers)
global_connect
check_placement -verbose

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $finish(fillers)} {
    incr fillers
  }
}
puts "finish: $fillers fill cells"

save_stage 7_finish
