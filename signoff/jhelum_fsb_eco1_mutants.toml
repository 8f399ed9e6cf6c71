# Mutants drawn in the logic that ECO 1 changes only: every other module is
# simulated as written. The change's own configuration draws over the whole
# block; this one is run with --only mutants.
#
# The modules inside fsb_front (beat buffer, combiner, dispatch, hashing and
# ingress) and inside fsb_row (banks, counter RAMs and crossbar) are kept with
# their parents and have no entry of their own, because sign-off fails an
# entry whose module has no instance outside a kept module.
include = "signoff/jhelum_fsb.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/jhelum_fsb.synth.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "fsb_clock_gate"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_delay"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_drain"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_estimate_join"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_front"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hh_tracker"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_merger"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_reset_sync"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_row"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_sync"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"
