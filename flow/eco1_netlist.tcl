# ECO 1, netlist: the changed registers' cones from the ECO netlist are
# copied into the signed-off database of release 1.1.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

read_db $::env(ECO1_START)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $eco1_netlist(prefix)

# Netlist names to database names
# The database keeps the DEF's escapes, so a register of the netlist such as
# u_apb.prdata[0]$_SDFFE_PP0P_ is found as u_apb.prdata\[0\]$_SDFFE_PP0P_.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_name {name} {
  return $::prefix[regsub -all {[^A-Za-z0-9_]} $name _]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the database"
  }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The net after an input port's buffer; a bare port net is refused.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco1: no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match port_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[output_iterm $inst] getNet]
    }
  }
  error "eco1: port $name has no input buffer"
}

# The net on a register, clock gate or macro pin, made if the pin has none
proc pin_net {name pin} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    connect_pin $iterm [new_net [new_name $name/$pin]]
  }
  return [$iterm getNet]
}

proc resolve {reference} {
  regexp {^([a-z]+):(.*)$} $reference -> kind rest
  switch $kind {
    net {
      return [new_net [new_name $rest]]
    }
    port {
      return [port_net $rest]
    }
    pin {
      regexp {^(.*):([^:]+)$} $rest -> name pin
      return [pin_net $name $pin]
    }
  }
  error "eco1: unknown reference $reference"
}

# patch
source [file join [file dirname [info script]] eco1_procs.tcl]
set patch [open $::env(ECO1_DIR)/netlist/$eco1_netlist(patch)]
set lines [split [read $patch] \n]
close $patch

set added {}
set kinds [dict create]
set registers {}
set clocks {}
set reconnected {}
foreach line $lines {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    register {
      lassign $fields - name master
      set twin [scan_twin $master]
      if {$twin ne ""} {
        set master $twin
      } elseif {![string match ICG* $master]} {
        error "eco1: new register $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco1: $name could not be made"
      }
      tag_new $inst
      lappend added [list [$inst getName] $master]
      lappend registers [$inst getName]
      dict set kinds $name register
    }
    gate {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
      if {$inst eq "NULL"} {
        error "eco1: [new_name $name] is taken"
      }
      tag_new $inst
      lappend added [list [$inst getName] $master]
      dict set kinds $name gate
    }
  }
}

foreach line $lines {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    connect {
      lassign $fields - name pin reference
      set inst [find_inst [expr {[dict get $kinds $name] eq "gate" ? [new_name $name] : $name}]]
      set iterm [$inst findITerm $pin]
      set net [resolve $reference]
      if {[$iterm getNet] ne $net} {
        connect_pin $iterm $net
      }
    }
    clock {
      lassign $fields - name pin port
      lappend clocks [list [db_name $name] $pin $port]
    }
    scan_enable {
      lassign $fields - name pin
      lappend clocks [list [db_name $name] $pin scan_en]
    }
    reconnect {
      lassign $fields - name pin reference
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      connect_pin $iterm [resolve $reference]
      lappend reconnected $old
    }
  }
}

# Sweep
# Gates whose output no longer reaches a load go, and the walk goes on
# through their inputs. Registers, macros and port buffers stay.
set removed {}
set work $reconnected
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}]} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    mark_changed $net
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $scan(registers) $master] || [string match ICG* $master] || [$inst isBlock] ||
        [string match port_* [$inst getName]] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Every net of the patch has a driver
foreach net [$block getNets] {
  if {[string match $prefix* [$net getName]] && [driver_iterm $net] eq "NULL"} {
    error "eco1: net [$net getName] has no driver"
  }
}

set layout_dir $::env(LAYOUT_DIR)
set out [open $layout_dir/$eco1_netlist(removed_file) w]
puts $out "# Cells removed by the ECO 1 netlist stage: instance and master"
foreach entry $removed {
  puts $out [join $entry " "]
}
close $out
set out [open $layout_dir/$eco1_netlist(added_file) w]
puts $out "# Cells added by the ECO 1 netlist stage: instance and master"
foreach entry $added {
  puts $out [join $entry " "]
}
close $out
set out [open $layout_dir/eco1_pending.txt w]
puts $out "# Clock and scan enable pins of the new registers and clock gate, joined by the clock and scan stage"
foreach entry $clocks {
  puts $out [join $entry " "]
}
close $out

foreach entry $removed {
  puts "eco1: removed [join $entry { }]"
}
puts "eco1: added [llength $added] cells ([llength $registers] registers and clock gates), removed [llength $removed], [llength $reconnected] register inputs reconnected"
save_stage 1_netlist
