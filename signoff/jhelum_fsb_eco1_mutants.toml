# Mutants drawn in the logic that ECO 1 changes only: every other module is
# simulated as written. The change's own configuration draws over the whole
# block; this one is run with --only mutants.
include = "signoff/jhelum_fsb.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/jhelum_fsb.synth.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "fsb_bank"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_beat_buffer"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_clock_gate"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_combiner"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_counter_ram"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_crc_terms"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_delay"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_dispatch"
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
module = "fsb_hash_config"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hash_stages"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_hh_tracker"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_ingress"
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
module = "fsb_row_xbar"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "fsb_sync"
reason = "unchanged by ECO 1; its mutants are drawn by the whole configuration"
