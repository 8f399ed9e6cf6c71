# Picture of a layout stage from its DEF, for the README (openroad, QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl

set platform $::env(PLATFORM)
read_lef $platform/lef/$flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# Single cells vanish at README size, so they are shown as a placement
# density map on a 3 um grid; supply wires and tracks would cover it.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  [file normalize $::env(PICTURE_PNG)]
