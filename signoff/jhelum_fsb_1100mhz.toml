include = "signoff/jhelum_fsb_1100mhz.limits.toml"
design = "build/grade/design.json"

# The 1.10 GHz grade of release 1.3, a new implementation in its own build
# folder. CI judges the outline on the routed DEF, before the finish stages.
[vars]
layout_def = "build/grade/layout/8_eco.def"

[files]
synth = "build/grade/synth/jhelum_fsb.synth.v"
def = "$layout_def"
gds = "build/grade/views/jhelum_fsb.gds"

# Hold at FF keeps release 1.1's margin
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

# Logic power on the workload, total less the SRAMs: release 1.3's 33.89 mW
# at 1.10 GHz, the same energy per descriptor
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 35.5

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/1100mhz/jhelum_fsb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1100mhz/jhelum_fsb.shift.sdc"]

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

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.status_apb"]
reason = "status held stable on the core side while the acknowledge toggle crosses; loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_round"]
to = ["u_cdc.cfg_strobe"]
reason = "round tag loaded with the configuration hold and held stable while the request toggle crosses; read only on the synchronized toggle"
