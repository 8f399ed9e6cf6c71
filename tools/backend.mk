# Tool options of the layout stages after placement, included by
# flow/backend.mk after tools/layout.mk.

# laypnr's tree builder spends skew on setup slack unless a limit bounds
# it; the hold margin of the settings is planned on this skew.
CTS_ARGS ?= -max_skew 30
