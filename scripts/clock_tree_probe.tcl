# Clock tree of a checkpoint at TT on the placement estimate: the clock
# group's power with vectorless activity, and the worst slew at a clock pin,
# to compare tree settings before routing
source flow/backend_common.tcl
read_corners tt
read_db $::env(LAYOUT_DIR)/$::env(PROBE_STAGE).odb
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_power -corner tt

set worst 0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set at [get_full_name $pin]
  }
  incr count
}
puts [format "clock slew: worst %.1f ps at %s over %d pins" $worst $at $count]
