# Layout settings of ECO 3 (release 1.3), the metal-only change on ECO 2's
# database, one array per stage

# edit
set eco3_edit(prefix) eco3_
# Registers whose cones change, as named by synthesis
set eco3_edit(threshold_registers) {
  {u_apb.threshold_low\[12\]} crossing
  {u_front.u_config.pending_cfg\[148\]} config
  {u_front.u_config.hash_cfg\[148\]} config
}
set eco3_edit(apb_reset_sync) {u_apb_reset_sync.synced_n}
set eco3_edit(core_reset_sync) {u_core_reset_sync.synced_n}
set eco3_edit(out_valid) {u_drain.out_valid}
set eco3_edit(status_hold_neighbour) {u_cdc.status_hold\[65\]}
set eco3_edit(status_hold_data) {u_hold_counter.count\[31\]}
set eco3_edit(status_apb_neighbour) {u_cdc.status_apb\[65\]}
set eco3_edit(refreshed) {u_cdc.refreshed}
set eco3_edit(read_bits) {{u_apb.prdata\[3\]} stall {u_apb.prdata\[4\]} refreshed}
set eco3_edit(tap_port) sk_tready
# The stall flag's hold margin at FF on placement estimates, above the
# sign-off margin of 5 ps, for the drop to extracted parasitics. The flag
# reads the tap through the fewest delay cells that meet it.
set eco3_edit(hold_margin) 5
set eco3_edit(hold_guard) 15
# Setup slack at SS, ps on placement estimates, that every load of the reset
# net keeps where a new cell takes its reset. ECO 3's first build took the
# stall flag's reset from the net nearest the flag, which also resets the
# sk_tvalid gate: its one more pin and full reroute cost that output 23 ps,
# and the port then missed its budget under the hand-off SDC by 1.0 ps.
set eco3_edit(reset_setup_slack) 60
set eco3_edit(chains_file) scan_chains_tree.txt

# finish
# Margins of release 1.1, on the layout's own extraction
set eco3_finish(setup_margin) 10
set eco3_finish(hold_margin) 5
# The tap's cone on the layout's extraction, which read 5.5 ps less than the
# sign-off on this path in release 1.2; the sign-off judges its +10 ps margin.
set eco3_finish(tap_margin) 0
# Output slew of a used spare at SS, ps, well inside the Liberty's limit
# of 320 ps. The flag's wire to the crossing reads the most, behind a grid
# group's BUFx2, on a path with over 200 ps of setup slack.
set eco3_finish(max_slew) 200

# Printed a stage at a time, one setting a line, for make's content stamps:
# tclsh flow/eco3_settings.tcl STAGE...
if {[info exists argv0] && [file tail $argv0] eq "eco3_settings.tcl"} {
  foreach stage $argv {
    foreach name [lsort [array names eco3_$stage]] {
      puts "eco3_$stage\($name\) [string map {\n { }} [set eco3_${stage}($name)]]"
    }
  }
}
