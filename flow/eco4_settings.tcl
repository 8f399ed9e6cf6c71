# Layout settings of ECO 4, the crossing's fresh-round rule made in metal
# alone on ECO 3's database, one array per stage

# edit
set eco4_edit(prefix) eco4_
# Registers of the crossing, as named by synthesis
set eco4_edit(hold_neighbour) {u_cdc.config_hold\[0\]}
set eco4_edit(hold_data) {u_apb.seed_row0\[0\]}
set eco4_edit(request) {u_cdc.request}
set eco4_edit(acknowledge) {u_cdc.acknowledge}
set eco4_edit(strobe) {u_cdc.cfg_strobe}
set eco4_edit(core_reset_sync) {u_core_reset_sync.synced_n}
set eco4_edit(apb_reset_sync) {u_apb_reset_sync.synced_n}
# Spare groups searched for each cell, nearest first
set eco4_edit(groups) {crossing apb config}
# Setup slack at SS, ps on placement estimates, that every load of the reset
# net keeps where the new flop takes its reset, as in ECO 3
set eco4_edit(reset_setup_slack) 60
set eco4_edit(chains_file) scan_chains_tree.txt

# finish
# Margins of release 1.1, on the layout's own extraction
set eco4_finish(setup_margin) 10
set eco4_finish(hold_margin) 5
# Output slew of a used spare at SS, ps, well inside the Liberty's limit
# of 320 ps
set eco4_finish(max_slew) 200

# Printed a stage at a time, one setting a line, for make's content stamps:
# tclsh flow/eco4_settings.tcl STAGE...
if {[info exists argv0] && [file tail $argv0] eq "eco4_settings.tcl"} {
  foreach stage $argv {
    foreach name [lsort [array names eco4_$stage]] {
      puts "eco4_$stage\($name\) [string map {\n { }} [set eco4_${stage}($name)]]"
    }
  }
}
