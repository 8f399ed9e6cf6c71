# gatesyn script for Jhelum-FSB, run from the repository root. make passes
# every input through the environment (tools/tools.mk).

proc setting {name} { return $::env($name) }

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set_thread_count [setting SYNTH_THREADS]

# libraries: the first sets the units (ps, fF), so the SRAM's ns/pF view comes last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
read_lef [setting SYNTH_LEFS]
flow_source [setting SYNTH_RC]

# RVT by default: a cell's LVT twin counts as this share larger, so LVT is
# taken only where a path needs its speed.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE]]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers keep their names and polarity, and constant or equal ones are
# not merged, so the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength [setting SYNTH_RESETS]]} {
  set_reset_inputs [setting SYNTH_RESETS]
}

# Units stay as modules until mapping, so every cell carries its unit's path.
set_keep_hierarchy -all -across

read_rtl -top $top {*}[setting SYNTH_FILES]
# An SDC may source files from these folders besides its own.
read_sdc {*}[concat {*}[lmap folder [setting SYNTH_SDC_DIR] {list -read_dir $folder}]] [setting SYNTH_SDC]

# The inner stages guide the equivalence checker and leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force [setting SYNTH_STAGES]
  synthesize -stages [setting SYNTH_STAGES]
} else {
  synthesize
}

write_netlist -flat -paths $out/$top.synth.v
report_results > $out/$top.results.txt
report_estimate > $out/$top.estimate.txt
report_cell_usage -flat > $out/$top.cells.txt
write_register_record -flat $out/$top.registers.tsv

# cells, registers and Vt by top-level instance
set counts [dict create]
set units [list]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
  if {$unit ni $units} { lappend units $unit }
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> kind]} {
    set kind other
  }
  foreach key [list [list $unit cells] [list $unit $kind] [list total $kind]] {
    dict incr counts $key
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr counts [list $unit registers]
  }
}

proc count {counts unit key} {
  set key [list $unit $key]
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set report [open $out/$top.units.txt w]
puts $report [format "%-28s %8s %9s %8s %8s %6s" unit cells registers RVT LVT macros]
foreach unit [lsort $units] {
  set row [list $unit]
  foreach key {cells registers R L macro} {
    lappend row [count $counts $unit $key]
  }
  puts $report [format "%-28s %8d %9d %8d %8d %6d" {*}$row]
}
close $report

# Vt split of logic instances (macros apart)
set logic 0
foreach kind {R L SL SRAM other} {
  incr logic [count $counts total $kind]
}
set report [open $out/$top.vt.txt w]
foreach {kind label} {R RVT L LVT SL SLVT SRAM SRAM other other} {
  set number [count $counts total $kind]
  puts $report [format "%-6s %8d %6.1f%%" $label $number [expr {$logic ? 100.0 * $number / $logic : 0}]]
}
puts $report [format "%-6s %8d" logic $logic]
puts $report [format "%-6s %8d" macros [count $counts total macro]]
close $report
