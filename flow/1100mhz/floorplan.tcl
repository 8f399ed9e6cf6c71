# Floorplan of the 1.10 GHz grade
source [file join [file dirname [info script]] grade.tcl]

# The grade drops into release 1.3's place on the chip, so its pins take
# release 1.3's shapes from the pin contract in place of the placer's.
grade_settings {
  set grade_pins(contract) contract/jhelum_fsb.release_1.3.lef
}
grade_before_save 1_floorplan [file join [file dirname [info script]] pins.tcl]

source flow/floorplan.tcl
