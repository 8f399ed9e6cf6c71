# The 1.10 GHz grade of release 1.3: release 1.3's function (the copy with
# release 1.2's and ECO 3's patches) built as a new implementation with the
# project's flow, in a build folder of its own. Each stage whose settings
# differ from the 1.05 GHz part's has a script of its own in flow/1100mhz,
# which reads the project's stage script with those settings on top.

include flow/1100mhz/synthesis.mk

GRADE ?= $(BUILD)/grade
GRADE_NAME = grade
GRADE_SRC = $(GRADE)/src
GRADE_DESIGN = $(GRADE)/design.json
GRADE_STAMPS = $(GRADE)/stamps
GRADE_SYNTH = $(GRADE)/synth
GRADE_LAYOUT = $(GRADE)/layout
GRADE_VIEWS = $(GRADE)/views
GRADE_CHECKS = $(GRADE)/checks
GRADE_PERIOD_NS = 0.909
GRADE_RELEASE = Jhelum-FSB 1.4 at 1.10 GHz
GRADE_CONFIG = signoff/$(TOP)_1100mhz.toml
# The grade's own thread count: its databases repeat exactly at this count.
GRADE_THREADS ?= 8

# the patches of releases 1.2 and 1.3 and of ECO 4, then any of the grade's own
GRADE_PATCHES = $(ECO4_PATCHES) $(wildcard eco/grade_1100mhz_*.patch)
GRADE_SDC = constraints/1100mhz/$(TOP).func.sdc
GRADE_SDC_FILES = $(wildcard constraints/1100mhz/*.sdc) constraints/$(TOP).boundary.sdc constraints/$(TOP).budgets.sdc \
  /opt/signoff/sdc.tcl

# stage scripts with the grade's settings
GRADE_STAGES = $(notdir $(basename $(filter $(foreach stage,floorplan scan pdn place cts route finish eco,flow/1100mhz/$(stage).tcl),\
  $(wildcard flow/1100mhz/*.tcl))))
GRADE_STAGE_VARS = $(foreach stage,$(GRADE_STAGES),$(shell echo $(stage) | tr a-z A-Z)_SCRIPT=flow/1100mhz/$(stage).tcl)
# shared by the grade's stage scripts, with what the spares read
GRADE_FILES = flow/1100mhz/grade.tcl flow/1100mhz/pins.tcl contract/jhelum_fsb.release_1.3.lef \
  flow/1100mhz/spares.tcl flow/eco2_settings.tcl flow/eco1_procs.tcl

.PHONY: grade grade-src grade-synth grade-place grade-route grade-views grade-picture grade-spare-check

grade-src: $(GRADE_DESIGN)

$(GRADE_STAMPS)/src.sha: FORCE
	@$(call content_stamp,$@,$(GRADE_PATCHES) $(ECO1_FROZEN) scripts/eco_design.py scripts/grade_design.py scripts/eco_apply.sh,\
	  grade sources $(GRADE_PERIOD_NS) $(GRADE_SDC))

# The platform is set up by the main build before any rule of the grade's
# runs, and the grade's rules never set it up again (-o below), so that a
# grade running beside the 1.05 GHz chain never rewrites it under a reader.
$(GRADE_DESIGN): $(GRADE_STAMPS)/src.sha | $(PLATFORM)/MANIFEST.txt
	@echo 'grade: patched copy in $(GRADE_SRC)'
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r rtl tb tests model design.json $(GRADE_SRC)/
	@find $(GRADE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@sh scripts/eco_apply.sh grade $(GRADE_SRC) $(GRADE_PATCHES) || { rm -rf $(GRADE_SRC); exit 1; }
	@$(PYTHON) scripts/eco_design.py $(GRADE_SRC)/design.json --root $(GRADE_SRC) --out $@.copy
	@$(PYTHON) scripts/grade_design.py $@.copy --clock clk=$(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC) --out $@ && rm $@.copy

# $(call grade_make,TARGETS): the project's rules on the grade's copy,
# constraints, settings and folders
grade_make = $(MAKE) --no-print-directory DESIGN=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_SYNTH) STAMPS=$(GRADE_STAMPS) \
  LAYOUT=$(GRADE_LAYOUT) VIEWS=$(GRADE_VIEWS) CHECKS_DIR=$(GRADE_CHECKS) EQUIV_DIR=$(GRADE_CHECKS)/equiv \
  RELEASE='$(GRADE_RELEASE)' THREADS=$(GRADE_THREADS) LAYOUT_THREADS=$(GRADE_THREADS) \
  SYNTH_SDC_FILES='$(GRADE_SDC_FILES)' LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SDC_FILES='$(GRADE_SDC_FILES)' \
  $(GRADE_SYNTH_VARS) $(GRADE_STAGE_VARS) LAYOUT_GRADE_FILES='$(GRADE_FILES)' \
  $(foreach model,$(CHANGE_MODELS),$(model)=$(GRADE_SRC)/$($(model)_PATH)) -o $(PLATFORM)/MANIFEST.txt $(1)

grade-synth: $(GRADE_DESIGN)
	@$(call grade_make,synth)

grade-place: $(GRADE_DESIGN)
	@$(call grade_make,place)

grade-route: $(GRADE_DESIGN)
	@$(call grade_make,route)

grade: $(GRADE_DESIGN)
	@$(call grade_make,eco $(GRADE_LAYOUT)/7_finish.gds)

grade-views: $(GRADE_DESIGN)
	@$(call grade_make,views)
	@$(PYTHON) scripts/check_port_budgets.py $(GRADE_VIEWS)/work --out $(GRADE_VIEWS)/reports/port_budgets.txt

# picture of the routed grade with its spares, for the README
grade-picture: $(GRADE_LAYOUT)/route_spares.png

$(GRADE_LAYOUT)/route_spares.png: $(GRADE_LAYOUT)/8_eco.def scripts/eco1_picture.py
	$(ECO1_PICTURE_PYTHON) scripts/eco1_picture.py --final $(GRADE_LAYOUT)/8_eco.def \
	  $(foreach lef,$(call layout_value,[concat $$flow(tech_lef) $$flow(cell_lefs)]),--lef $(PLATFORM)/lef/$(lef)) \
	  --spares $(GRADE_LAYOUT)/eco2_spares.txt --width 900 --out $@

# any other rule of the project on the grade: make grade-run RULES='vt-report equiv'
grade-run: $(GRADE_DESIGN)
	@$(call grade_make,$(RULES))

# Sign-off and own checks of the grade
GRADE_SIGNOFF = $(SIGNOFF_OUT)/$(TOP)_1100mhz
GRADE_POWER_BAR = 35.5
GRADE_CI_LOGS = $(SIGNOFF_OUT)/ci-logs

.PHONY: grade-gds grade-checks grade-power grade-signoff grade-release grade-ci grade-early

grade-gds: $(GRADE_DESIGN)
	@$(call grade_make,eco $(GRADE_VIEWS)/$(TOP).gds)

# The checks that release 1.1 has on its own database, on the grade's:
# Vt by instance, keep-out, equivalence with the grade's RTL, four-state
# runs, the scan shift through every chain, the floorplan and scan rules,
# the spare rule, the routing stage's checks, the views with their port
# budgets and output slew, the pin contract and every unit bench on the
# grade's copy. Logic power needs a whole sign-off run and is judged by
# grade-signoff. Every check runs, and the target fails if any did.
grade-checks: $(GRADE_DESIGN)
	@status=0; \
	for check in vt-report check-keepout equiv fourstate scan-shift; do $(call grade_make,$$check) || status=1; done; \
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_LAYOUT)/8_eco.def --start-def $(GRADE_LAYOUT)/2_scan.def \
	  --platform $(PLATFORM) --chains $(GRADE_LAYOUT)/scan_chains_tree.txt || status=1; \
	$(MAKE) --no-print-directory grade-spare-check || status=1; \
	$(PYTHON) scripts/check_stage.py $(GRADE_LAYOUT)/reports/route_summary.txt || status=1; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	$(MAKE) --no-print-directory check-lef-contract LEF_CONTRACT_LEF=$(GRADE_VIEWS)/$(TOP).lef || status=1; \
	$(MAKE) --no-print-directory -j 4 unit-benches UNIT_SRC=$(GRADE_SRC) UNIT_DIR=$(GRADE)/unit || status=1; \
	exit $$status

grade-power:
	@mkdir -p $(GRADE_CHECKS) && $(PYTHON) scripts/check_logic_power.py $(GRADE_SIGNOFF)/report.json --max $(GRADE_POWER_BAR) \
	  --out $(GRADE_CHECKS)/logic_power.txt

grade-signoff: grade-gds
	@status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory grade-power || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# Release 1.4's run of the grade, from a clean checkout: the grade alone
# under the release bars, its views with their manifest and its picture
grade-release:
	@status=0; \
	$(MAKE) --no-print-directory grade-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory grade-views grade-picture || status=1; \
	exit $$status

# CI: the grade through detailed routing with the stage checks, the spare
# rule on the routed DEF, the early sign-off of the placed design and every
# unit bench on the grade's copy
grade-early: $(GRADE_DESIGN)
	@$(call grade_make,place)
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_CORES) --early $(GRADE_LAYOUT)/4_place.def --out $(SIGNOFF_OUT)/ci-grade-early

grade-ci: $(GRADE_DESIGN)
	@status=0; \
	$(call grade_make,route) || status=1; \
	$(PYTHON) scripts/check_stage.py $(GRADE_LAYOUT)/reports/route_summary.txt || status=1; \
	$(call keepout_check,$(GRADE_LAYOUT)/6_route.def) || status=1; \
	$(MAKE) --no-print-directory grade-spare-check || status=1; \
	$(MAKE) --no-print-directory grade-early || status=1; \
	$(MAKE) --no-print-directory -j 4 unit-benches UNIT_SRC=$(GRADE_SRC) UNIT_DIR=$(GRADE)/unit || status=1; \
	exit $$status

# Spare rule on the grade's newest layout DEF, the final one when present:
# every scan flop is in a chain unless it is a spare tied low on D, SI and
# SE, and no spare is in a chain. The chains are the tree stage's once the
# tree is built.
GRADE_SPARES = $(GRADE_LAYOUT)/eco2_spares.txt

grade-spare-check:
	@layout=''; for stage in 4_place 5_1_cts 5_cts 6_1_global 6_route 7_finish 8_eco; do \
	  if [ -f $(GRADE_LAYOUT)/$$stage.def ]; then layout=$$stage; fi; \
	done; \
	if [ -z "$$layout" ]; then echo 'grade-spare-check: no placed DEF in $(GRADE_LAYOUT)'; exit 1; fi; \
	chains=$(GRADE_LAYOUT)/scan_chains_tree.txt; \
	if [ $$layout = 4_place ]; then chains=$(GRADE_LAYOUT)/scan_chains.txt; fi; \
	echo "grade-spare-check: $(GRADE_LAYOUT)/$$layout.def, chains $$chains"; \
	$(PYTHON) scripts/eco2_chains.py --def $(GRADE_LAYOUT)/$$layout.def --platform $(PLATFORM) \
	  --chains $$chains --spares $(GRADE_SPARES)
