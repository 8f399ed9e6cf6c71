# Scan swap: every plain flop becomes its scan twin, with SE on scan_en.
# The twin has two pins more than the flop, which odb does not swap in place,
# so each flop is rebuilt under its own name with CLK, D and QN on their nets.
# Flops with an asynchronous clear have no scan twin on ASAP7 and stay out
# of the chains; any other register master stops the run.

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $scan(enable)]
if {$enable eq "NULL"} {
  error "scan: no net $scan(enable)"
}

set swapped [dict create]
set kept [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $scan(registers) $master]} continue
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    dict incr swapped "$master -> $twin"
  } elseif {[regexp $scan(kept_flops) $master]} {
    dict incr kept $master
  } elseif {![string match SDF* $master]} {
    lappend unknown "[$inst getName] ($master)"
  }
}

dict for {pair count} $swapped {
  puts [format "scan swap %-45s %6d" $pair $count]
}
dict for {master count} $kept {
  puts [format "kept out of the chains %-30s %6d" $master $count]
}
if {[llength $unknown]} {
  puts "scan swap: registers without a scan twin:\n  [join [lrange $unknown 0 19] "\n  "]"
  error "scan: [llength $unknown] registers have no scan twin"
}

save_stage 2_scan
