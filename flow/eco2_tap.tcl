# ECO 2, tap: the cone of sk_tready on a routed database, and the net that
# the drain group's delay chain and a later flag will read. On release
# 1.2's database it chooses the tap; on the change's final one it reports
# the same figures after the spares. ECO2_TAP_NAME names the reports.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]

read_corners $eco2_tap(corners)
read_db $::env(ECO2_TAP_IN)
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $layout_dir/reports
set name $::env(ECO2_TAP_NAME)
set report [open $reports/$name.txt w]

proc note {line} {
  puts "eco2: $line"
  puts $::report $line
}

# parasitics of the routed start
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/$name.spef
read_constraints
read_spef $layout_dir/$name.spef

# Port buffer and the nets behind it
set port $eco2_tap(port)
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "eco2: no port $port"
}
set buffer ""
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "eco2: port $port has no input buffer"
}
set after [[output_iterm $buffer] getNet]
note "port $port: input buffer [$buffer getName] ([[$buffer getMaster] getName]), then net [$after getName]"

# Each candidate is {net polarity depth}; polarity 1 carries the port's value.
set candidates [list [list $after 1 0]]
set work $candidates
while {[llength $work]} {
  lassign [lindex $work 0] net polarity depth
  set work [lrange $work 1 end]
  if {$depth >= $eco2_tap(depth)} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master] || [odb::dbBoolProperty_find $inst $eco2_spares(property)] ne "NULL"} continue
    set next [[output_iterm $inst] getNet]
    if {$next eq "NULL"} continue
    set entry [list $next [expr {[string match INV* $master] ? !$polarity : $polarity}] [expr {$depth + 1}]]
    lappend candidates $entry
    lappend work $entry
  }
}

proc driver_slack {net corner delay} {
  set pin [sta::db_to_sta_pin [driver_iterm $net]]
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
  if {![llength $paths]} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

note "loads of [$after getName]:"
foreach iterm [$after getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    note [format "  %-28s %-22s %-3s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [microns $x] [microns $y]]
  }
}

# Worst setup path through the port at SS
set paths [find_timing_paths -from [get_ports $port] -path_delay max -scenes ss -group_path_count $eco2_tap(paths) \
  -endpoint_path_count 1 -sort_by_slack]
note "setup at SS from $port, worst $eco2_tap(paths) endpoints:"
foreach path $paths {
  note [format "  %8.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
if {![llength $paths]} {
  error "eco2: no setup path from $port"
}

# Shortest path and hold at FF from the port to its registers
set paths [find_timing_paths -from [get_ports $port] -path_delay min -scenes ff -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
set arrivals [lmap path $paths {get_property $path arrival}]
note [format "hold at FF from %s: %d endpoints, worst slack %.1f ps, data arrival %.1f to %.1f ps" $port \
  [llength $paths] [get_property [lindex $paths 0] slack] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach path [lrange $paths 0 [expr {$eco2_tap(paths) - 1}]] {
  note [format "  %8.1f ps slack, arrival %6.1f ps  %s" [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path endpoint]]]
}

# Tap choice
# Each candidate is timed with a trial load: the chain's first cell,
# placed on its driver and joined to it. The tap is the candidate with
# the most setup slack at SS under that load, so that the chain and the
# later flag cost the block's worst path least. Either polarity serves,
# since the flag needs an inverter or not. The trial pin has no wire in
# the extraction, so the route adds a little more.
set trial_master [[ord::get_db] findMaster [lindex $eco2_spares(chain) 0]$eco2_spares(suffix)]
proc trial_slack {net} {
  set trial [odb::dbInst_create $::block $::trial_master eco2_tap_trial]
  $trial setLocation {*}[[[driver_iterm $net] getInst] getLocation]
  $trial setPlacementStatus PLACED
  [input_iterm $trial] connect $net
  set slack [driver_slack $net ss max]
  [input_iterm $trial] disconnect
  odb::dbInst_destroy $trial
  return $slack
}

note "candidate nets (polarity 1 carries $port, 0 its inverse), setup at SS alone and with the trial load:"
set tap ""
set best ""
foreach entry $candidates {
  lassign $entry net polarity depth
  set setup [driver_slack $net ss max]
  set hold [driver_slack $net ff min]
  set loaded [expr {$setup eq "INF" ? "INF" : [trial_slack $net]}]
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  note [format "  %-28s polarity %d depth %d loads %2d setup %7.1f ps, with the trial load %7.1f ps, hold at FF %7.1f ps" \
    [$net getName] $polarity $depth $loads $setup $loaded $hold]
  if {$loaded ne "INF" && ($best eq "" || $loaded > [lindex $best 1] + 0.05)} {
    set tap $entry
    set best [list $setup $loaded]
  }
}
lassign $tap tap_net tap_polarity
note [format "tap: %s (polarity %d), setup slack %.1f ps at SS, %.1f ps with the trial load" [$tap_net getName] $tap_polarity {*}$best]

# What the later flag reads beside the tap
lassign [[[driver_iterm $tap_net] getInst] getLocation] tap_x tap_y
foreach {label pattern} [list "sk_tvalid register" $eco2_tap(valid_register) "core reset register" $eco2_tap(reset_register)] {
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set out [output_iterm $inst]
    note [format "%s %s at %.2f %.2f um, %.1f um from the tap driver, output net %s with %d loads" $label \
      [$inst getName] [microns $x] [microns $y] [microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]] \
      [[$out getNet] getName] [llength [[$out getNet] getITerms]]]
  }
}

# Nearest load of the core reset tree to the tap, for each polarity
# The synchronizer's outputs reach the logic through buffers and
# inverters; polarity 1 is the active-low synchronizer output.
set work {}
foreach inst [$block getInsts] {
  if {[string match $eco2_tap(reset_register) [string map {\\ {}} [$inst getName]]]} {
    lappend work [list [[output_iterm $inst] getNet] 1]
  }
}
if {![llength $work]} {
  error "eco2: no core reset register $eco2_tap(reset_register)"
}
set nearest [dict create]
set seen [dict create]
while {[llength $work]} {
  lassign [lindex $work 0] current polarity
  set work [lrange $work 1 end]
  if {[dict exists $seen [$current getName]]} continue
  dict set seen [$current getName] 1
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set far [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {![dict exists $nearest $polarity] || $far < [lindex [dict get $nearest $polarity] 0]} {
      dict set nearest $polarity [list $far [$current getName] [$inst getName]]
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [[output_iterm $inst] getNet] ne "NULL"} {
      lappend work [list [[output_iterm $inst] getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]]
    }
  }
}
dict for {polarity entry} $nearest {
  lassign $entry far reset_name reset_load
  note [format "core reset, %s: nearest load to the tap is %s on net %s, %.1f um away" \
    [expr {$polarity ? "active low" : "active high"}] $reset_load $reset_name [microns $far]]
}
note "core reset tree: [dict size $seen] nets of buffers and inverters"
close $report

set out [open $layout_dir/$name.txt w]
puts $out [list [$tap_net getName] $tap_polarity {*}$best]
close $out
