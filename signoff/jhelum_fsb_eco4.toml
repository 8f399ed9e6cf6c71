include = "signoff/jhelum_fsb.limits.toml"
design = "build/eco4/design.json"

# ECO 4 (release 1.4), the metal-only change on ECO 3's database. CI judges
# the outline on the routed DEF of the change, before its finish stage.
[vars]
layout_def = "build/eco4/layout/8_eco.def"

[files]
synth = "build/eco4/synth/jhelum_fsb.synth.v"
def = "$layout_def"
gds = "build/eco4/views/jhelum_fsb.gds"

# Release 1.3's final database is the start. Only wiring changes, as in
# ECO 3, so no kept check counts a change on any cell, and the spares that
# the change uses are in its list build/eco4/layout/eco4_used.txt (make
# eco4-used prints it).
[frozen]
start = "build/eco3/layout/8_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "ECO 4 builds the crossing's round tag, primed flag and fresh-round gate from spare cells of ECO 2, which it rewires on the metal and via layers alone"

# Goals of the change, written before its first run: no cell changes, and
# at most twice the plan's estimate of rerouted nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

# Release 1.1's margins, kept by the change
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/jhelum_fsb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jhelum_fsb.shift.sdc"]

# Clocks and resets: the chip's drivers at the north centre
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports: 40% of the chain's clock period each way
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "sk_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan chains are stitched in the layout; functional comparison holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Clock-domain crossings: the refresh loop between the APB registers and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "toggles of the refresh loop, each taken by a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_n", "u_core_reset_sync.synced_n"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_n", "u_apb_reset_sync.synced_n"]
modes = ["func"]
reason = "APB reset: asserted asynchronously, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold"]
to = ["u_front.u_config.pending_cfg", "u_front.u_config.pending_seed_bucket", "u_front.u_config.pending_seed_fingerprint"]
reason = "configuration held stable on the APB side while the request toggle crosses; loaded on the synchronized toggle"

# Bit 66 of the status crossing is built from spare flops, which keep their names.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold", "spare_crossing_flop_clk_23"]
to = ["u_cdc.status_apb", "spare_crossing_flop_pclk_25"]
reason = "status held stable on the core side while the acknowledge toggle crosses; loaded on the synchronized toggle"

# The round tag (u_cdc.hold_round) is built from a spare flop, which keeps
# its name.
[[crossing]]
scheme = "qualified"
from = ["spare_apb_flop_pclk_25"]
to = ["u_cdc.cfg_strobe"]
reason = "round tag loaded with the configuration hold and held stable while the request toggle crosses; read only on the synchronized toggle"
