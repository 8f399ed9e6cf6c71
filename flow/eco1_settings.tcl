# Layout settings of ECO 1 (release 1.2) on the routed database of release 1.1,
# one array per stage of the change

# netlist
set eco1_netlist(prefix) eco1_
set eco1_netlist(patch) patch.txt
set eco1_netlist(removed_file) eco1_removed.txt
set eco1_netlist(added_file) eco1_added.txt

# placement
# New cells go to free sites within this distance of the centre of their
# connections, in whole um, growing by the step until legalization finds room.
set eco1_place(window) 10
set eco1_place(window_step) 10
set eco1_place(window_max) 60
# New modules whose cells start as one group
set eco1_place(groups) {u_hold_counter}
# Free sites each side of a new cell
set eco1_place(padding) 1

# clock and scan
# The 32 count flops hang on the new clock gate. Placed as one group, they
# read 111 to 123 ps of clock slew at SS behind ICGx3 alone (placement
# estimates), and 44 ps with a BUFx8 after the gate. The buffer goes in
# whenever the slew at the count flops passes the target.
set eco1_clock(gate_cell) ICGx3_ASAP7_75t_R
set eco1_clock(buffer) BUFx8_ASAP7_75t_L
set eco1_clock(slew_target) 45
# A leaf net takes new sinks up to the tree's cluster size, and at most
# this many new ones. With no limit, the 32 new status_hold flops all joined
# one leaf, whose register clock slew rose to 51.6 ps at TT.
set eco1_clock(leaf_sinks) 48
set eco1_clock(new_per_leaf) 8
set eco1_clock(chains_file) scan_chains_tree.txt

# repair
set eco1_repair(setup_margin) 5
set eco1_repair(hold_margin) 5
set eco1_repair(rounds) 2
# The repair's options that keep every start cell in place come from the
# tool options (ECO1_REPAIR_ARGS).
set eco1_repair(options) $::env(ECO1_REPAIR_ARGS)

# routing
set eco1_route(end_iterations) 64
set eco1_route(report_paths) 20

# Printed a stage at a time, one setting a line, for make's content stamps:
# tclsh flow/eco1_settings.tcl STAGE...
if {[info exists argv0] && [file tail $argv0] eq "eco1_settings.tcl"} {
  foreach stage $argv {
    foreach name [lsort [array names eco1_$stage]] {
      puts "eco1_$stage\($name\) [string map {\n { }} [set eco1_${stage}($name)]]"
    }
  }
}
