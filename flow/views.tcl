# Hand-off views of the final block. VIEWS_PART netlist writes the Verilog
# netlist and the LEF abstract; VIEWS_PART corner writes the SPEF and the
# Liberty timing model of VIEWS_CORNER. Each corner runs in a session of its
# own with only that corner's libraries loaded, and from constraints without
# set_driving_cell, so that no view takes another corner's clock-to-output
# or the port driver's delay.

source [file join [file dirname [info script]] backend_common.tcl]

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set final $::env(VIEWS_STAGE)

switch $::env(VIEWS_PART) {
  netlist {
    open_stage $final
    set physical [concat $finish(fillers) $pdn(tap_master)]
    write_verilog -remove_cells $physical $views_dir/$top.v
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  }
  corner {
    set corner $::env(VIEWS_CORNER)
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    open_stage $final
    set ::clock_tree_built 1
    read_constraints $::env(VIEWS_SDC)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views_dir/$top.$corner.spef
    read_spef $views_dir/$top.$corner.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/$top.$corner.lib
    report_checks -path_delay min_max -group_path_count 5 -format end > $views_dir/$top.$corner.timing.txt

    # worst clock slew at the register and SRAM clock pins
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    set out [open $views_dir/$top.$corner.timing.txt a]
    puts $out [format "worst clock pin slew at %s: %.1f ps at %s" $corner $worst $where]
    close $out
  }
  default {
    error "views: VIEWS_PART is netlist or corner, not $::env(VIEWS_PART)"
  }
}
