# Mutants drawn in the logic that ECO 4 changes only: every other module is
# simulated as written. Run with --only mutants (and --only bench for the
# bench's own time).
#
# ECO 4 changes the configuration crossing alone. Its instance is in the
# top, which is drawn as well, and every other child of the top is kept.
include = "signoff/jhelum_fsb.limits.toml"
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/jhelum_fsb.synth.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "fsb_apb_regs"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_delay"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_drain"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_estimate_join"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_front"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hh_tracker"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hold_counter"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_merger"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_reset_sync"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_row"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_sync"
reason = "unchanged by ECO 4; its mutants are drawn by the whole configuration"
