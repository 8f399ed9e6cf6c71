# Port delays by interface, shared by every mode. The mode file has created
# the clocks and set core_period and apb_period (ps). Budgets count from the
# mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# descriptor link (core_clk)
set_input_delay {*}$core -max 380 [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports desc_* -filter "direction == input"]
set_output_delay {*}$core -max 380 [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports desc_* -filter "direction == output"]

# sketch stream (core_clk)
set_input_delay {*}$core -max 475 [get_ports sk_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports sk_* -filter "direction == input"]
set_output_delay {*}$core -max 475 [get_ports sk_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports sk_* -filter "direction == output"]

# APB (apb_clk)
set_input_delay {*}$apb -max 4500 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 4500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# Scan chains 0 to 14 run on core_clk and chain 15 on apb_clk. The tester
# and the chip's pads take 40% of the period on each side, which in shift
# leaves 2 ns for the first and last hop of a chain, more than a route
# across the die. The scan flops check setup on SI whatever scan_en is, so
# the same share holds in the functional mode.
set scan_share 0.4
set scan_core_in [list]
set scan_core_out [list]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports $scan_core_in]
set_input_delay {*}$core -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports $scan_core_out]
set_output_delay {*}$core -min 0 [get_ports $scan_core_out]
set_input_delay {*}$apb -max [expr {$scan_share * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max [expr {$scan_share * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
