# Jhelum-FSB sign-off limits for the 1.10 GHz grade, from the specification.
kind = "block"
kit = "asap7"
cells = 170000                     # ceiling: twice the planned 85,000

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 5.0  # each SRAM at full activity

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                  # 1.10 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Descriptor link from the parser, which abuts the west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Sketch stream to the storage writer across the chip
[[timing.port]]
name = "sk_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# APB control
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: two descriptors a cycle with buckets spread across banks
[[goal]]
figure = "bench_min_spread_desc_per_kcycle"
min = 2000

# Never below one descriptor a cycle outside drains, with two buckets of one bank colliding every cycle
[[goal]]
figure = "bench_min_collide_desc_per_kcycle"
min = 1000

# A closed copy is streamed and cleared within 2,000 cycles of its close marker
[[goal]]
figure = "bench_max_drain_cycles"
max = 2000

# Outline fixed at RTL freeze: 62% starting utilization at 1.6:1 on the frozen netlist
# (die 268.272 x 167.670 um)
[[goal]]
figure = "die_area_um2"
min = 44980.0
max = 44982.0
