# Jhelum-FSB 1.10 GHz grade, scan shift mode. Times in ps, capacitances in fF.
# As the 1.05 GHz part's shift mode; only the reset and crossing bounds,
# which follow the core period, differ.
set_cmd_units -time ps -capacitance fF

# Both clocks come from the tester at 100 MHz. They stay separate clocks,
# since no chain mixes them and the trees are not balanced to each other.

# core_clk
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Shift mode: scan flops take SI, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# The functional ports keep their functional budgets against the shift
# clocks, so nothing is left untimed here.
source constraints/jhelum_fsb.boundary.sdc
source constraints/jhelum_fsb.budgets.sdc
source constraints/1100mhz/jhelum_fsb.async.sdc
