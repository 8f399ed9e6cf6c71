# Picture of a routed stage from its DEF, signal and clock wires without the
# supply grid (openroad, QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl

set platform $::env(PLATFORM)
read_lef $platform/lef/$flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} \
  -display_option {Instances/StdCells/* false} \
  [file normalize $::env(PICTURE_PNG)]
