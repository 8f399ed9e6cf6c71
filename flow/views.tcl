# Hand-off views of the final block, one part a session (VIEWS_PART).
# Timing parts load only the libraries of VIEWS_CORNER: with several corners
# loaded, a fast view takes the slow corner's clock-to-output and hides hold
# misses at the top.

source [file join [file dirname [info script]] backend_common.tcl]

set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
file mkdir $views_dir $work_dir
set final $::env(VIEWS_STAGE)

# Setup and hold slack at every port, INF where nothing is timed, and the
# port's slew.
proc write_port_slacks {file} {
  set out [open $file w]
  foreach port [lsort -dictionary [get_ports *]] {
    puts $out [format "%s %s %s %s %s" [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min] [get_property $port slew_max]]
  }
  close $out
}

# Timing of the routed block: one corner's libraries, its parasitics, and
# constraints read with the tree built. A load set by the SDC is timed right
# only once the SPEF has been read after it, so the SPEF is read twice.
proc open_timing {corner sdc} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  open_stage $::final
  set ::clock_tree_built 1
  set spef $::views_dir/$::top.$corner.spef
  read_spef $spef
  read_constraints $sdc
  read_spef $spef
}

switch $::env(VIEWS_PART) {
  netlist {
    open_stage $final
    set physical [concat $finish(fillers) $pdn(tap_master)]
    write_verilog -remove_cells $physical $views_dir/$top.v
    write_abstract_lef -bloat_occupied_layers $work_dir/$top.lef
  }

  parasitics {
    # ASAP7 has one set of extraction rules, so one extraction serves
    # every corner and each corner's file holds the same parasitics.
    open_stage $final
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $views(corners) {
      write_spef $views_dir/$top.$corner.spef
    }
  }

  constraints {
    # The project's constraints count port delays from a register's clock
    # arrival (-reference_pin). write_sdc keeps that pin, so its early and
    # late arrival at this corner go beside the file, and the numbers are
    # put in afterwards.
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)
    open_timing $corner constraints/$top.$mode.sdc
    set raw $work_dir/$top.$mode.$corner.raw.sdc
    write_sdc -digits 4 $raw

    set in [open $raw]
    set text [read $in]
    close $in
    set pins {}
    foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
      lappend pins $pin
    }
    set out [open $work_dir/$top.$mode.$corner.arrivals.txt w]
    foreach pin [lsort -unique $pins] {
      with_output_to_variable arrival {report_arrival -digits 6 [get_pins $pin]}
      foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
          puts $out "$pin\t$name\t$early\t$late"
        }
      }
    }
    close $out
    write_port_slacks $work_dir/$top.$mode.$corner.reference.txt

    # Common-path credit off: the timer credits the clock path that the
    # reference pin shares with each launching register, which no plain
    # number can carry.
    set ::sta_crpr_enabled 0
    write_port_slacks $work_dir/$top.$mode.$corner.reference.nocredit.txt
  }

  check {
    open_timing $::env(VIEWS_CORNER) $::env(VIEWS_SDC)
    write_port_slacks $::env(VIEWS_SLACKS).txt
    set ::sta_crpr_enabled 0
    write_port_slacks $::env(VIEWS_SLACKS).nocredit.txt
  }

  liberty {
    # The constraints here have no set_driving_cell, or the model would count
    # the port driver into every arc.
    set corner $::env(VIEWS_CORNER)
    open_timing $corner $::env(VIEWS_SDC)
    set lib_file $views_dir/$top.$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

    # output slew limits
    # The model writer puts the table limit of the cell behind each output
    # there (320 ps), not the constraints' set_max_transition. Each output
    # pin therefore gets the limit of its port in the SDC, so that the chip's
    # timer holds the net beyond our pin to it.
    set in [open $::env(VIEWS_SDC)]
    set sdc_text [read $in]
    close $in
    set limits [dict create]
    foreach {match value names} [regexp -all -inline -line {^set_max_transition ([0-9.]+) \[get_ports \{([^\}]*)\}\]$} $sdc_text] {
      foreach name $names {
        dict set limits $name $value
      }
    }
    set in [open $lib_file]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set pin ""
    set output 0
    set limited 0
    foreach line $lines {
      if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
        set pin [expr {$kind eq "pin" ? $name : ""}]
        set output 0
      } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set pin ""
        set output 0
      }
      if {$pin ne "" && [regexp {^(\s*)direction : output;} $line -> indent]} {
        if {![dict exists $limits $pin]} {
          error "views: output $pin has no set_max_transition in $::env(VIEWS_SDC)"
        }
        lappend kept $line "${indent}max_transition : [dict get $limits $pin];"
        set output 1
        incr limited
        continue
      }
      if {$output && [regexp {^\s*max_transition :} $line]} {
        continue
      }
      lappend kept $line
    }
    if {!$limited} {
      error "views: no output pin found in $lib_file"
    }
    set out [open $lib_file w]
    puts -nonewline $out [join $kept "\n"]
    close $out
    puts "views: max_transition of the SDC on $limited output pins of $lib_file"

    set summary $views_dir/$top.$corner.timing.txt
    report_checks -path_delay min_max -group_path_count 5 -format end > $summary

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
    set out [open $summary a]
    puts $out [format "worst clock pin slew at %s: %.1f ps at %s" $corner $worst $where]
    close $out
  }

  default {
    error "views: no part $::env(VIEWS_PART)"
  }
}
