# Timing of a finished database at one mode and corner with a grade's
# constraints, as sign-off times it: one corner a session, its own Liberty,
# the given parasitics, propagated clocks and the SDC's derates.
#
# GRADE_DB is the database, GRADE_SPEF its parasitics, GRADE_SDC the mode's
# constraints, GRADE_CORNER ss, tt or ff, and GRADE_OUT the report prefix.
# Writes PREFIX.summary.txt, PREFIX.setup.tsv and PREFIX.hold.tsv (every
# failing endpoint with its worst path's stages) and PREFIX.ports.tsv.

source [file join [file dirname [info script]] .. flow backend_common.tcl]

foreach name {GRADE_DB GRADE_SPEF GRADE_SDC GRADE_CORNER GRADE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade timing: $name is not set"
  }
}
foreach name {GRADE_DB GRADE_SPEF GRADE_SDC} {
  if {![file exists $::env($name)]} {
    error "grade timing: no file $::env($name) ($name)"
  }
}
set corner $::env(GRADE_CORNER)
set prefix $::env(GRADE_OUT)
file mkdir [file dirname $prefix]

# design and parasitics
read_corners [list $corner]
read_db $::env(GRADE_DB)
if {[lindex [exec grep -m1 DIVIDER $::env(GRADE_SPEF)] 1] ne "/"} {
  error "grade timing: $::env(GRADE_SPEF) has a hierarchy divider other than /"
}
read_spef -corner $corner $::env(GRADE_SPEF)

# constraints
# The port budgets count from the tree's mean arrival only with the flag
# set before the SDC is read.
set ::clock_tree_built 1
read_constraints $::env(GRADE_SDC)

proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

proc is_macro {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[is_macro [$pin instance]]} {
    return sram
  }
  return register
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    set port [get_property $pin liberty_port]
    if {[get_property $pin direction] eq "input" && $port ne "" && [get_property $port is_clock]} {
      return $pin
    }
  }
  return ""
}

# Worst path of an endpoint, stage by stage: launch clock arrival, cells on
# the data path, their delay against the wires', capture clock arrival and
# whether an SRAM or a port is on it. The path's first point is the
# register's output, so the launch is read at its clock pin (late for setup,
# early for hold) and the clock-to-output delay counts as the first cell. A
# port's launch is its arrival, the budget included.
proc stages {path delay} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set launch [ps [get_property [lindex $points 0] arrival]]
  if {![$first is_top_level_port]} {
    set pin [clock_pin [$first instance]]
    if {$pin eq ""} {
      error "grade timing: no clock pin on the start of [get_full_name $first]"
    }
    set edge [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set launch [ps [get_property $pin $edge]]
  }
  set previous $launch
  set depth 0
  set cell 0.0
  set wire 0.0
  set sram no
  set ports {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [ps [get_property $point arrival]]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_top_level_port]} {
      lappend ports [get_full_name $pin]
      set wire [expr {$wire + $step}]
      continue
    }
    if {[is_macro [$pin instance]]} {
      set sram yes
    }
    if {[get_property $pin direction] eq "output"} {
      incr depth
      set cell [expr {$cell + $step}]
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    set capture -
  } else {
    set edge [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
    set capture [format %.1f [ps [get_property $clock_pin $edge]]]
  }
  return [list [format %.1f $launch] $capture $depth [format %.1f $cell] [format %.1f $wire] $sram \
    [expr {[llength $ports] ? [join $ports ,] : "-"}]]
}

proc failing_paths {delay} {
  return [find_timing_paths -path_delay $delay -corner $::corner -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
}

proc worst_path {delay} {
  return [lindex [find_timing_paths -path_delay $delay -corner $::corner -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
}

# failing endpoints
set columns "slack_ps\tendpoint\tend_kind\tstartpoint\tstart_kind\tgroup\tlaunch_ps\tcapture_ps\tdepth\tcell_ps\twire_ps\tsram\tports"
set totals {}
foreach {check delay} {setup max hold min} {
  set paths [failing_paths $delay]
  set out [open $prefix.$check.tsv w]
  puts $out "# failing $check endpoints, worst path each, corner $corner, $::env(GRADE_SDC) on $::env(GRADE_DB) with $::env(GRADE_SPEF)"
  puts $out $columns
  set tns 0.0
  foreach path $paths {
    set slack [ps [get_property $path slack]]
    set tns [expr {$tns + $slack}]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    puts $out [join [concat [list [format %.1f $slack] [get_full_name $end] [kind $end] \
      [get_full_name $start] [kind $start] $group] [stages $path $delay]] "\t"]
  }
  close $out
  set worst [worst_path $delay]
  set worst_slack [expr {$worst eq "" ? "none" : [format %.1f [ps [get_property $worst slack]]]}]
  set worst_names [expr {$worst eq "" ? "-" : "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"}]
  dict set totals $check [list $worst_slack [format %.1f $tns] [llength $paths] $worst_names]
}

# port slacks
# Each descriptor and sketch-stream port's worst setup and hold path, from
# an input or to an output.
set out [open $prefix.ports.tsv w]
puts $out "# port slacks, corner $corner, $::env(GRADE_SDC)"
puts $out "port\tdirection\tsetup_ps\tsetup_other_end\thold_ps\thold_other_end"
foreach port [get_ports {desc_* sk_*}] {
  set direction [get_property $port direction]
  set row [list [get_full_name $port] $direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set found [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
      set other endpoint
    } else {
      set found [find_timing_paths -to $port -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
      set other startpoint
    }
    if {[llength $found] == 0} {
      lappend row untimed -
    } else {
      set path [lindex $found 0]
      lappend row [format %.1f [ps [get_property $path slack]]] [get_full_name [get_property $path $other]]
    }
  }
  puts $out [join $row "\t"]
}
close $out

# sk_tready's cone
# The registers and SRAM pins that the input reaches, by module, and the
# cells between, so the load on the port's late arrival can be judged.
set cone_ends [get_fanout -from [get_ports sk_tready] -flat -endpoints_only]
set cone_cells [get_fanout -from [get_ports sk_tready] -flat -only_cells]
set out [open $prefix.sk_tready.txt w]
puts $out "# sk_tready fanout cone, corner $corner, $::env(GRADE_SDC)"
puts $out "cells in cone: [llength $cone_cells]"
puts $out "endpoints: [llength $cone_ends]"
foreach pin [lsort [lmap pin $cone_ends {get_full_name $pin}]] {
  set found [find_timing_paths -from [get_ports sk_tready] -to [get_pins $pin] -path_delay max -corner $corner]
  set slack [expr {[llength $found] ? [format %.1f [ps [get_property [lindex $found 0] slack]]] : "untimed"}]
  puts $out "endpoint\t$pin\t$slack"
}
# The top instance stands for the port itself.
set scopes {}
set rows {}
foreach cell $cone_cells {
  set name [get_full_name $cell]
  if {$name eq ""} continue
  set scope [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  dict incr scopes $scope
  lappend rows "cell\t$name\t[get_property $cell ref_name]"
}
dict for {scope count} $scopes {
  puts $out "scope\t$scope\t$count"
}
puts $out [join [lsort $rows] "\n"]
close $out

# summary
set out [open $prefix.summary.txt w]
puts $out "# corner $corner, constraints $::env(GRADE_SDC)"
puts $out "# database $::env(GRADE_DB)"
puts $out "# parasitics $::env(GRADE_SPEF)"
dict for {check entry} $totals {
  lassign $entry worst tns count names
  puts $out [format "%s worst_ps %s tns_ps %s failing %d worst_path %s" $check $worst $tns $count $names]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [format "clock %s period_ps %.1f" $name [ps [get_property $clock period]]]
}
close $out
puts "grade timing: wrote $prefix.summary.txt"
