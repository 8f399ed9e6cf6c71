# Jhelum-FSB functional mode. Times in ps, capacitances in fF.
set_cmd_units -time ps -capacitance fF

# core_clk
set core_period 952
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
# -allow_paths keeps the crossing bounds of jhelum_fsb.async.sdc in force.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks apb_clk]

# Functional mode: scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/jhelum_fsb.boundary.sdc
source constraints/jhelum_fsb.budgets.sdc
source constraints/jhelum_fsb.async.sdc
