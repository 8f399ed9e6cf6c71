# Verilog netlist of a layout checkpoint, without the cells that carry no
# logic (taps, fill, decaps): masters whose pins are all power or ground.

read_db $::env(NETLIST_ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr used $master
  }
}
dict for {master count} $used {
  puts "netlist: $count instances of $master left out"
}

write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
