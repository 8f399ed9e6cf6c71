# Picture of a routed stage from its DEF, for the README (openroad, QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl

set platform $::env(PLATFORM)
read_lef $platform/lef/$flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# At 800 pixels a cell is below the viewer's size limit and is not drawn, so
# detailed view is forced on. Signal wires cover the cells even on M7 alone,
# so only the clock nets are drawn, on M6 and M7. M1 stays on for the
# obstructions that fill the SRAMs and the keep-out (rulers and highlights are
# not available without the GUI).
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Tracks/* false} \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  [file normalize $::env(PICTURE_PNG)]
