# Pins of the grade at release 1.3's places, from the pin contract
#
# The pin placer follows the netlist, so the grade's own netlist would move
# most pins. Each signal pin is put back exactly where the contract has it,
# on the same layer, before the floorplan is saved.

proc contract_pins {path} {
  set pins [dict create]
  set in [open $path]
  set name ""
  set layer ""
  set signal 0
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set name [lindex $words 1]; set signal 0 }
      USE { set signal [expr {[lindex $words 1] eq "SIGNAL"}] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$name ne "" && $signal} {
          dict lappend pins $name [list $layer {*}[lrange $words 1 4]]
        }
      }
      END { if {[lindex $words 1] eq $name} { set name "" } }
    }
  }
  close $in
  return $pins
}

set contract [contract_pins $grade_pins(contract)]
set units [$block getDbUnitsPerMicron]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $contract $name]} {
    error "pins: $name is not in the pin contract $grade_pins(contract)"
  }
  set shapes [dict get $contract $name]
  if {[llength $shapes] != 1} {
    error "pins: $name has [llength $shapes] shapes in the contract, where one is expected"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}

# Every pin must now stand exactly on its contract shape.
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [lindex [dict get $contract [$bterm getName]] 0] layer x0 y0 x1 y1
  set pins [$bterm getBPins]
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set want [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
  if {[llength $pins] != 1 || [llength $boxes] != 1 || $have ne $want} {
    lappend wrong "[$bterm getName] ($have, contract $want)"
  }
}
if {[llength $wrong]} {
  error "pins: [llength $wrong] pins off their contract shapes, such as [lindex $wrong 0]"
}
puts "pins: $placed signal pins on their contract shapes"
