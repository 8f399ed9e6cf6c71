# Tool options of the layout stages after placement and the GDS merge,
# included by flow/backend.mk after tools/layout.mk.

# laypnr's tree builder spends skew on setup slack unless a limit bounds
# it; the hold margin of the settings is planned on this skew.
CTS_ARGS ?= -max_skew 30

# The GDS is merged in KLayout, which reads the DEF and the cells' GDS.
KLAYOUT ?= klayout
gds_merge_run = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz $(1) -r flow/merge_gds.py > $(2) 2>&1

# ECO 1's repair on the routed database: laypnr's repair otherwise moves
# cells along late paths and, on a near miss, adjusts the clock tree, and
# either would move a start cell of the frozen database.
ECO1_REPAIR_ARGS ?= -skip_cell_moves -skip_last_gasp -skip_placing_again
