# Jhelum-FSB 1.10 GHz grade, functional mode. Times in ps, capacitances in fF.
# As the 1.05 GHz part's functional mode except the core period; the port
# budgets and the drivers and loads are that part's own files, and the reset
# and crossing bounds follow the grade's period.
set_cmd_units -time ps -capacitance fF

# core_clk: 1.10 GHz
set core_period 909
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# The two clocks come from unrelated oscillators, so their edges have no
# fixed phase and a single-cycle check between them means nothing.
# -allow_paths keeps the crossing bounds of the grade's async file in force.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks apb_clk]

# Functional mode: scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port budgets stay in absolute time: the parser's and the writer's outputs
# and the wire across the chip are no faster in this grade, so the block's
# share of a core_clk port path shrinks by the 43 ps that the period loses.
# The scan ports on core_clk take 40% of the grade's period.
source constraints/jhelum_fsb.boundary.sdc
source constraints/jhelum_fsb.budgets.sdc
source constraints/1100mhz/jhelum_fsb.async.sdc
