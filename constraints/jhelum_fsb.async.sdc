# Reset inputs and clock-domain crossings, shared by every mode. Sourced last.

# Resets
#
# rst_n and presetn are asserted asynchronously and reach only the clear pins
# of their two-flop reset synchronizers, which sit beside the pins at the
# north centre. They have no input delay. One core period bounds the wire from
# the pin to both flops, so assertion reaches them within a cycle of either
# clock and release skew stays far inside the synchronizer's settling time.
set reset_bound 952

# Bound on the raw core reset; its release is retimed by the synchronizer.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# Release is asynchronous to the board, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n]

# Bound on the raw APB reset; its release is retimed by the synchronizer.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
# Release is asynchronous to the board, so no hold relation exists.
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
#
# Every path between core_clk and apb_clk goes through the configuration and
# status crossing: toggles into two-flop synchronizers (u_*sync*) and hold
# registers whose enables follow those synchronizers. The hold registers are
# stable for at least two cycles of the receiving clock before they are
# sampled, so one core period bounds the skew between the bits of a word and
# the toggle that qualifies them. The latency of either tree does not count.
set crossing_bound 952

# Bound on APB to core crossings: synchronizer inputs and held configuration.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The receiving synchronizer or hold protocol makes hold between the clocks meaningless.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound on core to APB crossings: synchronizer inputs and held status.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The receiving synchronizer or hold protocol makes hold between the clocks meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
