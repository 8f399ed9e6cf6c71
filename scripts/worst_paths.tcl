# Worst paths of one mode and corner of a sign-off run, from the run's own
# database, Liberty, parasitics and constraints, a line each: slack, start,
# end, the kinds of both, and whether the path passes through an SRAM.
# PATHS_RUN is the run's folder, PATHS_ROOT the project it judged,
# PATHS_MODE and PATHS_CORNER pick the timing job, PATHS_DELAY is max or
# min, PATHS_COUNT the number of paths and PATHS_OUT the report.

set job [file join $::env(PATHS_RUN) timing $::env(PATHS_MODE) $::env(PATHS_CORNER) sta.tcl]
if {![file exists $job]} {
  error "worst paths: no timing job $job"
}
set in [open $job]
set settings {}
foreach line [split [read $in] "\n"] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|helper) } $line]} {
    append settings $line "\n"
  }
}
close $in
namespace eval ::so {}
eval $settings
foreach name {libs odb spef sdc helper} {
  if {![info exists ::so::$name]} {
    error "worst paths: $job sets no $name"
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
cd $::env(PATHS_ROOT)
foreach sdc $::so::sdc {
  read_sdc $sdc
}

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[is_macro [$pin instance]]} {
    return sram
  }
  set name [get_property $pin lib_pin_name]
  if {$name eq "SI"} {
    return "register SI"
  }
  if {[get_property $pin direction] eq "input"} {
    return "register $name"
  }
  return register
}

set out [open $::env(PATHS_OUT) w]
puts $out [format "# %s paths of mode %s at %s from %s" $::env(PATHS_DELAY) $::env(PATHS_MODE) $::env(PATHS_CORNER) $::env(PATHS_RUN)]
puts $out "slack_ps\tstart\tstart_kind\tend\tend_kind\tthrough_sram\tgroup"
set paths [find_timing_paths -path_delay $::env(PATHS_DELAY) -group_path_count $::env(PATHS_COUNT) \
  -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$::env(PATHS_COUNT) - 1}]] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set through no
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [is_macro [$pin instance]]} {
      set through yes
    }
  }
  set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
  set clock [get_property $path endpoint_clock]
  set group [expr {$clock eq "" ? "-" : [get_name $clock]}]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%s" $slack \
    [get_full_name $start] [kind $start] [get_full_name $end] [kind $end] $through $group]
}
close $out
