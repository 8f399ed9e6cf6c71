# Mutants drawn in the logic that ECO 3 changes only: every other module is
# simulated as written. Run with --only mutants (and --only bench for the
# bench's own time).
#
# ECO 3 changes the register block, the crossing, the drain, the top and the
# reset configuration in fsb_hash_pkg, which only fsb_hash_config reads. That
# module sits inside fsb_front, and sign-off fails an entry whose module has
# no instance outside a kept module, so fsb_front is drawn as well and its
# other children are kept one by one.
include = "signoff/jhelum_fsb.limits.toml"
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/jhelum_fsb.synth.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "fsb_beat_buffer"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_clock_gate"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_combiner"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_crc_terms"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_delay"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_dispatch"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_estimate_join"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hash_stages"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hh_tracker"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hold_counter"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_ingress"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_merger"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_reset_sync"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_row"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_sync"
reason = "unchanged by ECO 3; its mutants are drawn by the whole configuration"
