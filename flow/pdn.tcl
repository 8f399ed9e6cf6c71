# Taps and power grid: M1 and M2 rails, M5 to M9 straps, and M5 straps over each SRAM

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

# taps
# The halo matches the floorplan's row cut, so the short rows beside the
# macros are kept and get their own taps.
lassign $floorplan(macro_halo) halo_x halo_y
tapcell -tapcell_master $pdn(tap_master) -endcap_master $pdn(tap_master) \
  -distance $pdn(tap_distance) -halo_width_x $halo_x -halo_width_y $halo_y

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M9 carries the block pins; the grid below it is a mesh, so every cell and
# SRAM reaches a pin through each layer in turn.
lassign [split $flow(supply_layers) -] lowest_supply highest_supply
define_pdn_grid -name core -pins $highest_supply

# rails
# M2 rails lie on the M1 rails, so each strap's via stack lands on M2 and
# the router finds the rail's M2 track taken. With M1 rails alone, the
# stack's V1 stood beside a free M2 track, and the router's vias there broke
# the deck's V1 corner spacing (V1.S.3), which its own rules do not hold.
foreach layer $pdn(rail_layers) {
  add_pdn_stripe -grid core -layer $layer -width $pdn(rail_width) -followpins
}

# straps
foreach {layer width pitch offset} $pdn(straps) {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

proc connect_layers {grid lower upper} {
  set pair $lower-$upper
  if {[dict exists $::pdn(cut_pitch) $pair]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $::pdn(cut_pitch) $pair]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}

set layers [list {*}$pdn(rail_layers) {*}[lmap {layer width pitch offset} $pdn(straps) {set layer}]]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  connect_layers core $lower $upper
}

# SRAM grid
# The SRAM supply pins are M4 bars across the whole macro; M5 straps at a
# finer pitch than the core's pick them up and hand over to M6.
lassign $pdn(macro_straps) layer width pitch offset
define_pdn_grid -name sram -macro -cells $floorplan(macro_master) -halo [list [expr {$halo_x / 2}] [expr {$halo_y / 2}]]
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
connect_layers sram M4 $layer
connect_layers sram $layer M6

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
