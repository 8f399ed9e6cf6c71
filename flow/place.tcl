# Placement: global placement, scan stitching, repair and legalisation, then
# the placed timing at the slow corner, congestion and static drop estimates

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
read_timing

# global placement
global_placement -timing_driven -density $place(density)
save_stage 4_1_global

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 4_2_stitched

# repair
# scan_en is held at 0 in functional mode, and repair leaves a net under case
# analysis unbuffered. The case is lifted for repair so that scan_en gets its
# buffer tree, then set again for timing.
estimate_parasitics -placement
set enable [get_ports $scan(enable)]
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable
save_stage 4_3_repaired

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place

# timing at the slow corner
estimate_parasitics -placement
set reports $layout_dir/reports
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count $place(report_paths) -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count $place(report_paths) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area

# congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# static drop
# The platform gives M8 and M9 no resistance, which stops the analysis. Each
# SRAM is charged its full 5 mW. The clock gates still drive their flops
# directly, so the drop beside them reads high until the tree is built.
foreach {layer resistance} $pdn(upper_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro_master)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $pdn(macro_power)
  }
}
log_begin $reports/place_ir.txt
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $pdn(supply_volts) : 0}]
  analyze_power_grid -net $net -source_type FULL
}
log_end
