# Settings of the port change stage (flow/eco1_ports.tcl)

set eco1_ports(corners) {ss tt ff}

# Every port is mended to this setup slack under the hand-off form of the
# constraints, on the layout's own extraction. The hand-off SPEF is that
# same extraction, and sign-off's reads 3 to 13 ps more setup slack (run
# r11), so no margin is kept for extraction. The margin covers what the
# stage does not see: the views pick the reference register one corner at
# a time, which read up to 0.48 ps less at FF than the stage on release
# 1.1, and global routes read up to 0.3 ps more than the extraction where
# the stage runs before detailed routing.
set eco1_ports(setup_margin) 1.0

# A change is taken back if it leaves a register path under these, or
# under its own slack before the stage where that was less already.
set eco1_ports(setup_guard) 5
set eco1_ports(hold_guard) 5

# Cells whose master is kept: clock tree, SRAM clock buffers, clock gates.
set eco1_ports(kept_cells) {clkbuf* sram_clock*}
set eco1_ports(rounds) 2

# Printed one setting a line, for make's content stamps:
# tclsh flow/eco1_ports_settings.tcl
if {[info exists argv0] && [file tail $argv0] eq "eco1_ports_settings.tcl"} {
  foreach name [lsort [array names eco1_ports]] {
    puts "eco1_ports($name) $eco1_ports($name)"
  }
}
