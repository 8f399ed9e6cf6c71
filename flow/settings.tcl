# Layout settings of jhelum_fsb, one array per stage of the flow

# whole flow
set flow(site) asap7sc7p5t
set flow(tech_lef) asap7_tech_1x_201209.lef
set flow(cell_lefs) {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_128x64.lef}
set flow(slow_libs) {
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  fakeregfile_128x64.lib
}
# Weak and odd-sized cells
# xp33 is allowed: its pins offer as many on-track vias as the x1 cells', and
# the repair keeps it under the 320 ps slew limit, which it reaches at 6 to 12 fF.
# xp5 is not shown safe. With it in repair alone, 15 pins ended over the slew
# limit after extraction and the router took twice as long, and with it in
# synthesis setup still missed by 131 ps after repair at global routing.
# xp67 stays barred because OAI31xp67 left router violations at its A1 pin,
# which has two on-track vias, and INV, NAND2 and NOR2 in xp67 are no smaller
# than x1. x1p5 routes and drives well but is larger than x1, and it added
# cell area both in repair and in synthesis. The xp25, xp2 and xp75 cells are
# untried. HB1xp67 to HB4xp67 are freed for hold repair alone.
set flow(dont_use) {
  *x1p*_ASAP7* *xp5_ASAP7* *xp67_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp75_ASAP7*
  SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
}
set flow(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(supply_layers) M8-M9

# floorplan
# Outline fixed at RTL freeze, in um: die {0 0 x y}, core {x0 y0 x1 y1}. It is
# what 62% at 1.6:1 gave on the frozen netlist (19,708 um2 of cells after the
# scan swap and 6,742 um2 of macros). Empty, the core is sized from the netlist.
set floorplan(die_area) {0 0 268.272 167.670}
set floorplan(core_area) {3.564 2.160 264.708 165.510}
set floorplan(utilization) 0.62
set floorplan(aspect) 1.6
set floorplan(core_margin_y) 2.16
set floorplan(west_column) 35.0
set floorplan(east_column) 45.0
set floorplan(bands) 3
set floorplan(pairs) 4
set floorplan(macro_master) fakeregfile_128x64
set floorplan(macro_path) {g_row\\?\[(\d+)\\?\][./]u_row[./]g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_ram[./]u_macro}
set floorplan(macro_halo) {1.0 1.08}
set floorplan(keepout) {30.0 30.0}
set floorplan(pin_layer_west_east) M4
set floorplan(pin_layer_north) M5
set floorplan(pin_clock_gap) 1.2
set floorplan(pin_apb_span) 40.0

# scan insertion
set scan(twins) {DFFHQN SDFH DFFLQN SDFL}
set scan(kept_flops) {^DFFASRHQN}
set scan(registers) {^(DFF|SDF|DHL|DLL|ASYNC)}
set scan(enable) scan_en
# scan_en tree by level, from the flops up: most loads or buffers on one
# buffer, and its cell. One more buffer drives the top level.
set scan(enable_tree) {64 BUFx4_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 4 BUFx16f_ASAP7_75t_R 4 BUFx16f_ASAP7_75t_R}
set scan(enable_root) BUFx16f_ASAP7_75t_R
set scan(core_clock) core_clk
set scan(core_chains) 15
set scan(apb_clock) apb_clk
set scan(apb_chain) 15
set scan(snake_bin) 5.4
set scan(chains_file) scan_chains.txt
set scan(tree_chains_file) scan_chains_tree.txt

# power grid
set pdn(tap_master) TAPCELL_ASAP7_75t_R
set pdn(tap_distance) 25
set pdn(rail_layers) {M1 M2}
set pdn(rail_width) 0.018
set pdn(straps) {
  M5 0.120 2.70 0.300
  M6 0.288 5.40 0.513
  M7 0.544 5.40 1.250
  M8 1.600 10.80 1.000
  M9 1.600 10.80 1.000
}
set pdn(macro_straps) {M5 0.120 1.08 0.300}
set pdn(cut_pitch) {M6-M7 {0.34 0.08} M8-M9 0.114}
set pdn(upper_rc) {M8 8.4e-3 M9 8.9e-3}
set pdn(macro_power) 0.005
set pdn(supply_volts) 0.7

# placement
# Seeds: each unit's cells start spread over its part of the floorplan, and
# global placement goes on from there. Patterns match instance names without
# escapes, first match wins; bank and band take the row and bank captured.
set place(seeds) {
  {^g_row\[(\d+)\]\.u_row\.g_bank\[(\d+)\]\.} bank
  {^g_row\[(\d+)\]\.u_row\.} band
  {^u_(front|record_delay|record_valid_delay)[./]} west
  {^u_(merger|join|tracker|drain|return_delay)[./]} east
  {^u_(apb|cdc|apb_reset_sync|core_reset_sync)[./]} north
}
set place(density) 0.68
set place(tie_pins) 8
set place(report_paths) 20

# Printed a stage at a time, one setting a line, for make's content stamps
# and the floorplan check: tclsh flow/settings.tcl STAGE...
if {[info exists argv0] && [file tail $argv0] eq "settings.tcl"} {
  foreach stage $argv {
    foreach name [lsort [array names $stage]] {
      puts "$stage\($name\) [string map {\n { }} [set ${stage}($name)]]"
    }
  }
}
