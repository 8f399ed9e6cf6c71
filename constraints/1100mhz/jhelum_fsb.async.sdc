# Reset inputs and clock-domain crossings of the 1.10 GHz grade, shared by
# both modes and sourced last. The reasons are those of the 1.05 GHz part's
# file: one core period bounds the raw reset wires from the pins to their
# synchronizers, and the skew between the held bits of a crossing word and
# the toggle that qualifies them. The grade's core period is 909 ps, so both
# bounds are 909 ps (952 ps at 1.05 GHz).
set reset_bound 909
set crossing_bound 909

# Resets: rst_n and presetn reach only the clear pins of their two-flop
# synchronizers. Release is asynchronous to the board, so no hold relation
# exists.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings: every path between core_clk and apb_clk goes through the
# configuration and status crossing (synchronized toggles and held words).
# The receiving synchronizer or hold protocol makes hold between the clocks
# meaningless.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
