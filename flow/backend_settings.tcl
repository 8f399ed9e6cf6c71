# Layout settings of jhelum_fsb after placement, one array per stage of the flow

# timing corners
# Each corner reads the slow list of the floorplan settings with its own tag
# in place of _SS_. The SRAM has one typical view, read at every corner.
set corners(tags) {ss _SS_ tt _TT_ ff _FF_}
set corners(layout) {ss ff}
set corners(setup) ss
set corners(hold) {ss ff}

# clock tree
set cts(port_buffers) {input BUFx2_ASAP7_75t_R output BUFx4_ASAP7_75t_R}
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(wire_layer) M5
# Leaf clusters of up to 48 sinks: with 32, the tree had 2,969 buffers and
# drew 9.4 mW; 48 took the clock buffers from 9.06 to 8.50 mW with the
# register clock slew at TT under 37 ps against the 60 ps limit (trial e16).
set cts(cluster_size) 48
set cts(cluster_diameter) 40
set cts(ndr) half
set cts(sram_advance) 50
# SRAM clock buffers, slowest first, and the one that each SRAM starts
# with. Each drives both clock pins of its SRAM, 50 fF, so none is smaller
# than BUFx8 or the clock slew at the pins passes 60 ps.
set cts(sram_buffers) {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts(sram_first_size) 1
set cts(sram_buffer_delay) 45
# An SRAM hangs only on a buffer that clocks at least this share of the
# registers launching into it.
set cts(sram_share) 0.25
set cts(sram_tolerance) 8
set cts(sram_rounds) 8
set cts(setup_margin) 5
set cts(hold_margin) 5
set cts(report_paths) 20

# routing
# Clock nets reach their registers on M4 and above; signals use M2 to M7 with
# pin access on M1. M8 and M9 are the supply mesh.
set route(layer_adjustment) {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set route(pin_column_layers) {M5}
set route(pin_column_margin) 0.036
# Detailed routing is not started on a setup miss beyond 5% of the period.
set route(setup_stop) -48
set route(setup_margin) 5
# Hold is repaired to this margin at global routing and no further. FF hold
# fell about 5 ps from there to the extracted wires, and sign-off's
# extraction reads about 4 ps less again.
set route(hold_margin) 15
set route(diode) {}
set route(end_iterations) 64
set route(report_paths) 20

# finish
# Fill cells of both flavours and no decap cells, which put in after
# routing can break spacing to the wires.
set finish(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set finish(gds_cells) {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds}
set finish(gds_empty) {fake.*}

# engineering change
set eco(setup_margin) 5
set eco(hold_margin) 5
set eco(rounds) 2
# Cells are sized down while setup at SS keeps this margin on the
# layout's extraction.
set eco(size_margin) 15
# LVT cells go back to RVT while setup at SS keeps this margin on the
# layout's extraction, in rounds from the most slack down. Sign-off's
# extraction reads from 3 to 13 ps more slack on the worst paths (run r11),
# and a trial recovered to 5 ps signed off at +10.8 ps.
set eco(recover_margin) 8
set eco(recover_steps) {150 100 70 50 35 25 18 12 8}

# hand-off views
set views(corners) {ss tt ff}

# Printed a stage at a time, one setting a line, for make's content stamps:
# tclsh flow/backend_settings.tcl STAGE...
if {[info exists argv0] && [file tail $argv0] eq "backend_settings.tcl"} {
  foreach stage $argv {
    foreach name [lsort [array names $stage]] {
      puts "$stage\($name\) [string map {\n { }} [set ${stage}($name)]]"
    }
  }
}
