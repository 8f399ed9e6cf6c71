# Setup slack at SS, on the views' extraction, at the loads of every reset
# net that ECO 3 joined a new pin to. The edit picked those nets on the
# placement estimate, so the routed result is read back here.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

set corner ss
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
open_stage 8_eco
set ::clock_tree_built 1
set spef $::env(RESET_SLACK_SPEF)
read_spef $spef
read_constraints
read_spef $spef

set names $::env(RESET_SLACK_NETS)
if {[llength $names] == 0} {
  error "reset slack: no reset net given"
}

set block [ord::get_db_block]
set out [open $::env(RESET_SLACK_REPORT) w]
set failed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reset slack: no net $name in the database"
  }
  set worst ""
  set where ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "reset slack: no timed load on $name ($loads loads)"
  }
  set verdict ok
  if {$worst < $eco3_edit(reset_setup_slack)} {
    set verdict FAIL
    set failed 1
  }
  puts $out [format "%-4s %-24s %3d loads, worst %8.1f ps at %s" $verdict $name $loads $worst $where]
}
puts $out [format "bar: %s ps at every load, corner %s, parasitics %s" $eco3_edit(reset_setup_slack) $corner $spef]
close $out

if {$failed} {
  error "reset slack: a reset net is under $eco3_edit(reset_setup_slack) ps"
}
