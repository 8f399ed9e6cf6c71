# Layout settings of ECO 2 (spare cells) on the routed database of release 1.2,
# one array per stage of the change

# sk_tready tap
set eco2_tap(port) sk_tready
set eco2_tap(corners) {ss ff}
# Nets that carry the port's value or its inverse, through buffers, hold
# cells and inverters, up to this depth behind the port buffer
set eco2_tap(depth) 3
set eco2_tap(paths) 10
set eco2_tap(valid_register) {u_drain.out_valid*}
set eco2_tap(reset_register) {u_core_reset_sync.synced_n*}
set eco2_tap(name) eco2_tap

# spare cells
set eco2_spares(prefix) spare_
# Database property of every spare, which later stages and scripts look up
set eco2_spares(property) spare
set eco2_spares(suffix) _ASAP7_75t_R
set eco2_spares(flop) SDFHx1
set eco2_spares(tie_low) TIELOx1
# The gate set of an anchored group, master and count. With an INV, AO22
# stands in for the 2:1 mux that the library lacks.
set eco2_spares(gate_set) {
  NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO21x1 1 OA21x2 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1
  INVx1 2 INVx2 1 BUFx2 1 BUFx4 1 HB1xp67 1 HB2xp67 1 TIEHIx1 1 ICGx1 1
}
set eco2_spares(grid_set) {NAND2x1 1 NOR2x1 1 AO21x1 1 INVx1 1 BUFx2 1 TIEHIx1 1}
# Groups: name, anchor patterns (or the tap), flops by clock port, and
# whether the group carries the gate set. Patterns match instance names
# without escapes.
set eco2_spares(groups) {
  apb      {u_apb.*}                                          {pclk 3 clk 1}
  crossing {u_cdc.status_hold* u_cdc.status_apb*}             {clk 2 pclk 2}
  drain    tap                                                {clk 2}
  config   {u_front.u_config.pending_cfg* u_front.u_config.hash_cfg*} {clk 2}
  ingress  {u_front.u_ingress.*}                              {clk 2}
}
# Delay chain of the drain group, first input on the tap
set eco2_spares(chain) {HB1xp67 HB1xp67}
# Grid over the core, columns and rows, one flop on clk a group
set eco2_spares(grid) {4 3}
set eco2_spares(grid_clock) clk
# The SDC and the Liberty set no fanout limit, so the ties follow the
# release's own tie groups (place(tie_pins), 8 pins a cell): short tie
# wires, and a spare input that a later change takes leaves a small net.
set eco2_spares(tie_loads) 8

# placement
# Spares seed in rows of this many cells around their anchor and are then
# legalized into free sites, start cells locked, within the window.
set eco2_place(row_cells) 6
set eco2_place(window) 10
set eco2_place(window_step) 10
set eco2_place(window_max) 40
set eco2_place(padding) 1
# No spare stands in front of an SRAM's pin edge within this depth, halo
# included. In release 1.2, 90% of the 6,917 cells on SRAM signal pins
# stand within 5.45 um of the pin edge, and a later hold buffer on an SRAM
# input must find a site there.
set eco2_place(pin_channel) 5.4
# A group starts this far from the keep-out, the SRAMs and their channels:
# half of its seed rows (4.5 um) and some room for the legalizer.
set eco2_place(clearance) 6.0

# clock
# At most this many spare flops join one leaf net
set eco2_clock(per_leaf) 2
# A spare flop moved the clock of one leaf by about 2 ps in a trial, and
# a launch path of release 1.2 with 1.5 ps of setup failed. A leaf takes a
# spare flop only with these margins (ps) at its registers: setup of the
# paths they launch at SS, hold of the paths they capture at SS and FF.
set eco2_clock(setup_margin) 10
set eco2_clock(hold_margin) 8

# The nets that the spares touch, which the routing stage routes again
set eco2_spares(nets_file) eco2_nets.txt

# tclsh flow/eco2_settings.tcl STAGE... prints each setting of those stages
# on a line of its own, for make's content stamps.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  foreach stage $argv {
    upvar 0 eco2_$stage values
    foreach key [lsort [array names values]] {
      puts [list eco2_$stage $key [regsub -all {\s+} [string trim $values($key)] { }]]
    }
  }
}
