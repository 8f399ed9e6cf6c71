# Routing of listed nets on a routed database, every other wire held

source [file join [file dirname [info script]] backend_common.tcl]

set input $::env(ECO_ROUTE_DEF)
set output $::env(ECO_ROUTE_OUT)
set reports $::env(ECO_ROUTE_REPORTS)
set step $::env(ECO_ROUTE_STEP)
set summary $reports/eco_route_summary.txt
set spliced $reports/eco_route_spliced.def
set scripts [file join [file dirname [info script]] .. scripts]
set started [clock milliseconds]

proc note {line} {
  puts "eco_route: $line"
  set out [open $::summary a]
  puts $out $line
  close $out
}

proc fail {line} {
  note "FAIL: $line"
  error "eco_route: $line"
}

proc seconds {since} {
  return [format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]]
}

# The project's Python scripts, each of which fails on its own findings
proc run_script {name args} {
  if {[catch {exec $::env(PYTHON) $::scripts/$name {*}$args >@ stdout 2>@ stderr}]} {
    fail "$name failed, see its lines above"
  }
}

# Router markers as {on_nets fixed}. A report with text but no marker that
# router_markers can read is taken as a report not understood.
proc markers {file} {
  if {![file exists $file]} {
    fail "no router report $file"
  }
  set counts [router_markers $file]
  if {[file size $file] > 0 && [tcl::mathop::+ {*}$counts] == 0} {
    fail "router report $file holds text but no marker that could be read"
  }
  return $counts
}

set lefs [list $platform/lef/$flow(tech_lef)]
foreach lef $flow(cell_lefs) {
  lappend lefs $platform/lef/$lef
}
foreach lef $lefs {
  read_lef $lef
}
set lef_options [concat {*}[lmap lef $lefs {list --lef $lef}]]

# Whole-block check of the spliced DEF
# It runs in a session of its own, where every net is a regular net again.
# The output is put in place only when it passes, with its .odb if asked for.
if {$step eq "check"} {
  run_script eco_route_opens.py --def $spliced {*}$lef_options --report $reports/eco_route_opens.txt
  note "spliced DEF: no opens"
  read_def $spliced
  drt::check_drc -output_file $reports/eco_route_check_drc.rpt
  lassign [markers $reports/eco_route_check_drc.rpt] on_nets fixed
  note "spliced DEF: router markers $on_nets on nets and $fixed between fixed shapes"
  if {$on_nets > 0} {
    fail "$on_nets router markers on nets in the spliced DEF, see $reports/eco_route_check_drc.rpt"
  }
  file rename -force $spliced $output
  # A database read from LEF and DEF has no layer resistance, which the
  # release's databases carry from the platform's values and which later
  # extraction (the views) takes from the database, so they are set again,
  # in the libraries' units as in the flow.
  if {[info exists ::env(ECO_ROUTE_ODB)] && $::env(ECO_ROUTE_ODB) ne ""} {
    read_libraries
    source $platform/setRC.tcl
    write_db $::env(ECO_ROUTE_ODB)
  }
  note "check: [seconds $started] s"
  exit
}
if {$step ne "route"} {
  error "eco_route: no step $step"
}
file mkdir $reports
file delete $summary $spliced $output $reports/eco_route_drc.rpt $reports/eco_route_opens_patched.txt \
  $reports/eco_route_opens.txt $reports/eco_route_check_drc.rpt $reports/eco_route_compare.txt

# Opens in the patch
# A held net keeps its wire as it is, so one that is open in the patched
# database would stay so. Only listed nets may be open here.
run_script eco_route_opens.py --def $input {*}$lef_options --expected $::env(ECO_ROUTE_NETS) \
  --report $reports/eco_route_opens_patched.txt
note "patched DEF: no opens but on listed nets"

# scratch session from the patched DEF
read_corners $corners(layout)
read_def $input
read_constraints
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# listed nets
set listed [dict create]
set in [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $in] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    fail "listed net $name is not in $input"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "listed net $name is a supply or special net"
  }
  dict set listed [$net getName] $net
}
close $in
if {![dict size $listed]} {
  fail "no nets listed in $::env(ECO_ROUTE_NETS)"
}

# Held nets become special
# The router takes the shapes of special nets as fixed and never moves
# them. Each wire is copied shape by shape, vias and patches included, and
# the regular wire is dropped.
set converting [clock milliseconds]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $listed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
note "nets listed: [dict size $listed]"
note "nets held: $held, with $shapes shapes, made special in [seconds $converting] s"

# global routing
set routing [clock milliseconds]
set pin_columns [close_sram_pin_columns]
foreach {layer adjustment} $route(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/eco_route_congestion.rpt -verbose

# detailed routing
set top_layer [lindex [split $flow(signal_layers) -] end]
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route(end_iterations) \
  -top_routing_layer $top_layer -verbose 1
foreach obstruction $pin_columns {
  odb::dbObstruction_destroy $obstruction
}

note "routing: [seconds $routing] s"

# checks on the routed nets
# The router may mend antennas with cells, which a metal-only change must
# not get, so the cell count is checked too. Opens are looked for in the
# spliced DEF by the check step.
lassign [markers $reports/eco_route_drc.rpt] markers fixed
note "router violations: $markers on nets, $fixed between fixed shapes"
if {[llength [$block getInsts]] != $cells} {
  fail "the router changed the cell count from $cells to [llength [$block getInsts]]"
}
set allowed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  lappend allowed [$layer getName]
  if {[$layer getName] eq $top_layer} break
}
set unrouted {}
set high {}
dict for {name net} $listed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      lappend unrouted $name
    }
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer $layers {
      if {$layer ni $allowed && $name ni $high} {
        lappend high $name
      }
    }
  }
}
note "listed nets unrouted: [llength $unrouted], above $top_layer: [llength $high]"

# Held nets in the router's markers block a listed net or a pin, so they
# are written out for the caller, which may route them with the change. A
# marker between listed nets alone names the held nets whose wire lies
# within 0.5 um of it on its layer, since they leave the router no room.
set blockers [dict create]
set crowded {}
set in [open $reports/eco_route_drc.rpt]
set report [read $in]
close $in
set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $report] {
  set held_here 0
  foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
    if {![dict exists $listed $name]} {
      dict set blockers $name 1
      set held_here 1
    }
  }
  if {!$held_here} {
    lappend crowded [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDbUnitsPerMicron])}}]]
  }
}
if {[llength $crowded]} {
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        foreach marker $crowded {
          lassign $marker name x1 y1 x2 y2
          if {[$layer getName] eq $name && [$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach &&
              [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
            dict set blockers [$net getName] 1
          }
        }
      }
    }
  }
}
set out [open $reports/eco_route_blockers.txt w]
foreach name [lsort [dict keys $blockers]] {
  puts $out $name
}
close $out
note "held nets in the router's markers: [dict size $blockers]"
if {$markers > 0} {
  fail "$markers router violations on nets remain, see $reports/eco_route_drc.rpt"
}
if {[llength $unrouted]} {
  fail "listed nets left without a wire: [join $unrouted {, }]"
}
if {[llength $high]} {
  fail "listed nets with wire above $top_layer: [join $high {, }]"
}

# Splice and comparison
# The scratch DEF carries the held nets as special nets, so only the listed
# nets' wiring is taken from it, into a copy of the patched DEF.
set routed $reports/eco_route_scratch.def
write_def $routed
run_script eco_route_splice.py --patched $input --routed $routed --nets $::env(ECO_ROUTE_NETS) --out $spliced
run_script eco_route_compare.py --before $input --after $spliced --nets $::env(ECO_ROUTE_NETS) \
  --report $reports/eco_route_compare.txt
file delete $routed
note "route: [seconds $started] s"
