# Drivers, loads and on-chip variation, shared by every mode. Sourced after
# the clocks and case analysis, before the port delays.

# clocks and resets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn}]

# descriptor link
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports desc_* -filter "direction == input"]
set_load 2 [get_ports desc_* -filter "direction == output"]

# sketch stream
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports sk_* -filter "direction == input"]
set_load 8 [get_ports sk_* -filter "direction == output"]

# APB
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports apb_* -filter "direction == input"]
set_load 4 [get_ports apb_* -filter "direction == output"]

# scan, on the north edge beside APB
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 4 [get_ports scan_out[*]]

# output slew
# Outputs are held to 80 ps at the pin, a quarter of the library's 320 ps,
# so the chip's first repeater sees an edge well inside its tables.
set_max_transition 80 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical Liberty view only, so its delays get 10% each way in
# place of the 5% that covers the cells' own slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
