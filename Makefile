# Jhelum-FSB build. Tool names, commands and options live in tools/tools.mk;
# this file only says what depends on what.

BUILD ?= build
PLATFORM ?= $(BUILD)/platform/asap7_noslvt
THREADS ?= 4
# The release that the hand-off views and their manifest belong to
RELEASE = Jhelum-FSB 1.1
DESIGN ?= design.json
SYNTH_DIR ?= $(BUILD)/synth
STAMPS ?= $(BUILD)/stamps

include tools/tools.mk
include tools/eqcheck.mk
include tools/checks.mk
include flow/flow.mk
include flow/backend.mk
include eco/eco1.mk
include eco/eco1_signoff.mk
include eco/eco_route.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include tools/unit.mk
include flow/1100mhz/grade.mk
include flow/lef_contract.mk
include flow/grade_start.mk

.PHONY: all platform synth clean FORCE
.DELETE_ON_ERROR:

all: synth

# Each stage has a stamp that holds a hash of its inputs' contents and of its
# command. The stamp is rewritten only when that hash changes, so a stage
# reruns when an input's content changes, never for a date alone.

# technology set-up
platform: $(PLATFORM)/MANIFEST.txt

$(STAMPS)/platform.sha: FORCE
	@$(call content_stamp,$@,tech/make_platform.py $(KIT_FILES),$(PLATFORM_CMD))

$(PLATFORM)/MANIFEST.txt: $(STAMPS)/platform.sha
	@$(PLATFORM_CMD)

# synthesis
synth: $(SYNTH_DIR)/$(TOP).synth.v

$(STAMPS)/synth.sha: $(STAMPS)/platform.sha FORCE
	@$(call content_stamp,$@,$(STAMPS)/platform.sha $(DESIGN) $(DESIGN_FILES) $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_CMD))

$(SYNTH_DIR)/$(TOP).synth.v: $(STAMPS)/synth.sha | $(PLATFORM)/MANIFEST.txt
	@$(SYNTH_CMD)

clean:
	rm -rf $(PLATFORM) $(SYNTH_DIR) $(STAMPS)

# sign-off and checks
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_FLAGS ?=
CI_FUNCTION ?= lock,design,bench,placement,goals,mutants,coverage

.PHONY: ci ci-synth ci-function ci-layout ci-early model signoff signoff-1050mhz release vt-report cell-origins worst-paths

# The README's test command: the layout through detailed routing with its
# stage checks, the function checks, the early sign-off of the placed
# design, the equivalence of the last netlist, the four-state reset runs and
# the scan shift through every chain; then ECO 1, ECO 2 and ECO 3 through
# their routing with their stage checks, and the function checks of ECO 1's
# and ECO 3's configurations. Beside all that, the 1.10 GHz grade through
# detailed routing with its stage checks and early sign-off, and every unit
# bench on the grade's copy (grade-ci).
#
# The three netlists are synthesized first, one after another. The sign-off
# runs then go in the background beside the layout: the changes' function
# checks at once, release 1.1's function checks and early sign-off once its
# routing is done. They read only finished files, and each prints its log
# when it ends.
CI_LOGS = $(SIGNOFF_OUT)/ci-logs
CI_SIGNOFF_CORES ?= 6
SIGNOFF_CORES ?=

ci:
	@mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory ci-synth || exit 1; \
	$(MAKE) --no-print-directory grade-ci SIGNOFF_CORES='-j $(CI_SIGNOFF_CORES)' > $(CI_LOGS)/grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory eco1-ci-function eco3-ci-function eco4-ci-function SIGNOFF_CORES='-j $(CI_SIGNOFF_CORES)' \
	  > $(CI_LOGS)/changes.log 2>&1 & changes=$$!; \
	release=; \
	if $(MAKE) --no-print-directory ci-layout; then \
	  $(MAKE) --no-print-directory ci-function ci-early SIGNOFF_CORES='-j $(CI_SIGNOFF_CORES)' \
	    > $(CI_LOGS)/release.log 2>&1 & release=$$!; \
	  $(MAKE) --no-print-directory equiv fourstate scan-shift eco1-ci-layout eco2-ci eco3-ci-layout eco4-ci-layout || status=1; \
	else \
	  status=1; \
	fi; \
	wait $$changes || status=1; \
	echo '--- function checks of ECO 1, ECO 3 and ECO 4'; cat $(CI_LOGS)/changes.log; \
	if [ -n "$$release" ]; then \
	  wait $$release || status=1; \
	  echo '--- function checks and early sign-off of release 1.1'; cat $(CI_LOGS)/release.log; \
	fi; \
	wait $$grade || status=1; \
	echo '--- the 1.10 GHz grade through routing, its early sign-off and the unit benches'; cat $(CI_LOGS)/grade.log; \
	test $$status = 0 && echo 'CI PASS' || { echo 'CI FAIL'; exit 1; }

ci-synth: $(SYNTH_DIR)/$(TOP).synth.v $(ECO1_SYNTH)/$(TOP).synth.v $(ECO3_SYNTH)/$(TOP).synth.v $(ECO4_SYNTH)/$(TOP).synth.v

# The goals need the bench's figures and the outline together, so the
# function run also measures the routed DEF's placement.
ci-function: route
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --only $(CI_FUNCTION) -D layout_def=$(LAYOUT)/6_route.def \
	  --out $(SIGNOFF_OUT)/ci-function

ci-layout: route check-floorplan
	$(PYTHON) scripts/check_stage.py $(LAYOUT)/reports/route_summary.txt

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --early $(LAYOUT)/4_place.def --out $(SIGNOFF_OUT)/ci-early

# model checks of the bank pipeline and the marker token, outside CI
model:
	murphi/run_models.sh

# threshold voltage of the final layout, by instance, from the DEF and the GDS
vt-report: $(VIEWS)/$(TOP).vt_summary.txt
	@cat $<

# placed logic cells of a layout checkpoint and their area, by origin and Vt
CHECKPOINT ?= 8_eco
cell-origins:
	@$(PYTHON) scripts/cell_origins.py $(LAYOUT)/$(CHECKPOINT).def \
	  $(addprefix $(PLATFORM)/lef/,$(call layout_value,$$flow(cell_lefs))) \
	  --out $(CHECKS_DIR)/cell_origins/$(CHECKPOINT).txt

# Ten worst setup paths at SS and hold paths at FF of the last whole
# sign-off run, by mode, from that run's own database and parasitics
PATHS_DIR = $(BUILD)/checks/paths
PATHS_JOBS = func.SS.max func.FF.min shift.SS.max shift.FF.min

worst-paths: $(foreach job,$(PATHS_JOBS),$(PATHS_DIR)/$(job).tsv)

$(PATHS_DIR)/%.tsv: FORCE
	@mkdir -p $(PATHS_DIR) && echo 'worst paths: $*' && \
	PATHS_RUN=$(SIGNOFF_OUT)/$(TOP) PATHS_ROOT=$(CURDIR) PATHS_MODE=$(word 1,$(subst ., ,$*)) \
	  PATHS_CORNER=$(word 2,$(subst ., ,$*)) PATHS_DELAY=$(word 3,$(subst ., ,$*)) PATHS_COUNT=10 PATHS_OUT=$@ \
	  openroad -no_splash -threads 2 -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 || \
	  { tail -5 $(PATHS_DIR)/$*.log; rm -f $@; exit 1; }

# The whole sign-off of the 1.05 GHz part from a clean checkout: release
# 1.1's layout to GDS with its change stage, the sign-off command and our own
# checks on it, then ECO 1, ECO 2, ECO 3 and ECO 4, each on the database
# before it, with its own configuration and the same own checks. Every step
# runs even when an earlier one fails, and the target fails if any did.
signoff-1050mhz: eco $(VIEWS)/$(TOP).gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	for check in vt-report check-floorplan check-keepout equiv fourstate scan-shift; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(PYTHON) scripts/check_stage.py $(LAYOUT)/reports/route_summary.txt || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	$(MAKE) --no-print-directory eco3-signoff || status=1; \
	$(MAKE) --no-print-directory eco4-signoff || status=1; \
	exit $$status

# All five configurations: the 1.05 GHz part as above and the 1.10 GHz
# grade. The 1.05 GHz part's three netlists are synthesized first, since
# each synthesis of a copy may set the platform up again. The grade's
# synthesis and layout then run beside the 1.05 GHz chain, but each whole
# sign-off run needs about 36 GB, so the grade's starts only after the last
# of the 1.05 GHz part's has ended.
signoff:
	@mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory ci-synth || exit 1; \
	$(MAKE) --no-print-directory grade-gds > $(CI_LOGS)/grade-layout.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-1050mhz || status=1; \
	wait $$grade || { status=1; tail -30 $(CI_LOGS)/grade-layout.log; }; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	exit $$status

# Release of the 1.05 GHz part, from a clean checkout: its sign-off above
# under the release bars, where an open item fails, then the hand-off views
# of ECO 4 (release 1.4) with their manifest and the picture of the routed
# block with its spares. The grade has a release run of its own
# (grade-release), since both together no longer fit a session.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1050mhz SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory eco4-views eco4-route-picture || status=1; \
	exit $$status
