# ECO 4 (release 1.4): the configuration crossing strobes only a round whose
# hold was loaded on the core's own last acknowledge after its reset, made in
# metal alone on ECO 3's database (release 1.3). make copies the frozen
# sources under $(ECO4)/src and applies the patches of releases 1.2 and 1.3
# and then ECO 4's own; a patch that does not apply exactly stops the build.

ECO4 ?= $(BUILD)/eco4
ECO4_SRC = $(ECO4)/src
ECO4_DESIGN = $(ECO4)/design.json
ECO4_PATCHES = $(ECO3_PATCHES) $(wildcard eco/eco4_rtl.patch eco/eco4_model.patch eco/eco4_tests.patch)
ECO4_STAMPS = $(ECO4)/stamps
ECO4_SYNTH = $(ECO4)/synth

.PHONY: eco4-src eco4-synth

eco4-src: $(ECO4_DESIGN)

$(ECO4_STAMPS)/src.sha: FORCE
	@$(call content_stamp,$@,$(ECO4_PATCHES) $(ECO1_FROZEN) scripts/eco_design.py scripts/eco_apply.sh,eco4 sources)

$(ECO4_DESIGN): $(ECO4_STAMPS)/src.sha
	@echo 'eco4: patched copy in $(ECO4_SRC)'
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	@cp -r rtl tb tests model design.json $(ECO4_SRC)/
	@find $(ECO4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@sh scripts/eco_apply.sh eco4 $(ECO4_SRC) $(ECO4_PATCHES) || { rm -rf $(ECO4_SRC); exit 1; }
	@$(PYTHON) scripts/eco_design.py $(ECO4_SRC)/design.json --root $(ECO4_SRC) --out $@

# synthesis of the copy with the frozen synthesis script
eco4-synth: $(ECO4_SYNTH)/$(TOP).synth.v

ifneq ($(SYNTH_DIR),$(ECO4_SYNTH))
$(ECO4_SYNTH)/$(TOP).synth.v: $(ECO4_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO4_DESIGN) SYNTH_DIR=$(ECO4_SYNTH) STAMPS=$(ECO4_STAMPS)
endif

# Layout of the change: the edit on ECO 3's final database, the routing of
# the touched nets alone with every other wire held, and the finish with
# its timing check. No stage adds, removes, moves or resizes a cell.
ECO4_NAME = eco4
ECO4_LAYOUT ?= $(ECO4)/layout
ECO4_VIEWS = $(ECO4)/views
ECO4_CHECKS = $(ECO4)/checks
ECO4_STAMPS_LAYOUT = $(ECO4_LAYOUT)/eco4_stamps
ECO4_START = $(ECO3_LAYOUT)/8_eco
ECO4_SOURCE_STAMPS = $(ECO4_STAMPS)
ECO4_RELEASE = Jhelum-FSB 1.4
ECO4_CONFIG = signoff/$(TOP)_eco4.toml
ECO4_CI_FUNCTION ?= lock,design,bench,mutants,coverage
ECO4_ENV = LAYOUT_DIR='$(ECO4_LAYOUT)' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' LAYOUT_SDC='$(LAYOUT_SDC)'
ECO4_TCL = flow/eco4_settings.tcl flow/eco1_procs.tcl $(BACKEND_TCL)
eco4_settings = $(shell tclsh flow/eco4_settings.tcl $(1))

.PHONY: eco4 eco4-edit eco4-route eco4-checks eco4-signoff eco4-ci eco4-ci-layout eco4-ci-function eco4-reset-slack eco4-views eco4-gds eco4-used eco4-mutants eco4-route-picture

eco4: $(ECO4_LAYOUT)/8_eco.gds
eco4-edit: $(ECO4_LAYOUT)/1_edit.odb
eco4-route: $(ECO4_LAYOUT)/2_route.odb

ifneq ($(LAYOUT),$(ECO4_LAYOUT))

# edit
EDIT4_CMD = $(call change_stage,ECO4,edit,flow/eco4_edit.tcl,\
  ECO4_START='$(ECO4_START).odb' ECO4_CHAINS_IN='$(ECO3_LAYOUT)/scan_chains_tree.txt' \
  ECO4_SPARES='$(ECO2_LAYOUT)/eco2_spares.txt')

$(ECO4_STAMPS_LAYOUT)/edit.sha: $(ECO3_STAMPS_LAYOUT)/finish.sha FORCE
	@$(call content_stamp,$@,$< $(ECO4_START).def $(ECO3_LAYOUT)/scan_chains_tree.txt $(ECO2_LAYOUT)/eco2_spares.txt flow/eco4_edit.tcl $(ECO4_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners) $(call eco4_settings,edit) $(EDIT4_CMD))

$(ECO4_LAYOUT)/1_edit.odb: $(ECO4_STAMPS_LAYOUT)/edit.sha $(ECO3_LAYOUT)/8_eco.odb
	@$(EDIT4_CMD)
	@cat $(ECO4_LAYOUT)/reports/eco4_edit.txt

# routing of the touched nets, every other wire held
ROUTE4_CMD = $(call change_route,ECO4,1_edit,2_route)
TIMING4_CMD = $(call change_timing,ECO4,2_route)

$(ECO4_STAMPS_LAYOUT)/route.sha: $(ECO4_STAMPS_LAYOUT)/edit.sha FORCE
	@$(call content_stamp,$@,$< $(ECO_ROUTE_FILES) flow/eco_timing.tcl,$(eco_route_settings) $(ROUTE4_CMD) $(TIMING4_CMD))

$(ECO4_LAYOUT)/2_route.odb: $(ECO4_STAMPS_LAYOUT)/route.sha $(ECO4_LAYOUT)/1_edit.odb
	@$(ROUTE4_CMD)
	@$(TIMING4_CMD)
	@cat $(ECO4_LAYOUT)/reports/2_route_summary.txt

# finish: timing of every touched path on the layout's extraction, the
# final database, its figures against ECO 3's and the GDS
FINISH4_CMD = $(call change_stage,ECO4,finish,flow/eco4_finish.tcl,)

$(ECO4_STAMPS_LAYOUT)/finish.sha: $(ECO4_STAMPS_LAYOUT)/route.sha FORCE
	@$(call content_stamp,$@,$< flow/eco4_finish.tcl flow/merge_gds.py scripts/eco1_figures.py $(ECO4_TCL),\
	  $(call backend_settings,corners) $(call eco4_settings,finish) $(FINISH4_CMD) $(call change_figures,ECO4) $(call gds_merge,D,G,L))

# The routed DEF is taken as it is, so that every held net stays byte for
# byte ECO 3's.
$(ECO4_LAYOUT)/8_eco.odb: $(ECO4_STAMPS_LAYOUT)/finish.sha $(ECO4_LAYOUT)/2_route.odb
	@$(FINISH4_CMD)
	@cat $(ECO4_LAYOUT)/reports/eco4_timing.txt
	@cp $(ECO4_LAYOUT)/2_route.def $(ECO4_LAYOUT)/8_eco.def && cp $(ECO4_LAYOUT)/2_route.odb $@
	@$(call keepout_check,$(ECO4_LAYOUT)/8_eco.def)
	@$(call change_figures,ECO4)

$(ECO4_LAYOUT)/8_eco.gds: $(ECO4_LAYOUT)/8_eco.odb
	@echo 'eco4: GDS merge' && $(call gds_merge,$(ECO4_LAYOUT)/8_eco.def,$@,$(ECO4_LAYOUT)/logs/merge_gds.log)
	@tail -1 $(ECO4_LAYOUT)/logs/merge_gds.log

# The views' rules hash the final stage's stamp under the name eco.sha.
$(ECO4_LAYOUT)/stamps/eco.sha: $(ECO4_STAMPS_LAYOUT)/finish.sha FORCE
	@$(call content_stamp,$@,$<,eco4 final)

endif

# The spares that the change uses, with their functions; the crossing's
# entries of the sign-off configuration name the round tag and the primed
# flag. The spares of ECO 3 and ECO 4 together are judged by the spare rule
# and marked in the picture.
eco4-used: $(ECO4_LAYOUT)/8_eco.odb
	@$(PYTHON) scripts/eco3_used.py --used $(ECO4_LAYOUT)/eco4_used.txt

$(ECO4_LAYOUT)/spares_used.txt: $(ECO4_LAYOUT)/8_eco.odb
	@cat $(ECO3_LAYOUT)/eco3_used.txt $(ECO4_LAYOUT)/eco4_used.txt > $@

# The configuration reads the patched copy and its netlist, which no layout
# stage of the change needs, so the targets that judge it make them.
ECO4_INPUTS = $(ECO4_DESIGN) $(ECO4_SYNTH)/$(TOP).synth.v

eco4-gds: $(ECO4_LAYOUT)/8_eco.odb $(ECO4_LAYOUT)/stamps/eco.sha $(ECO4_INPUTS)
	@$(call change_submake,ECO4) $(ECO4_VIEWS)/$(TOP).gds

eco4-views: $(ECO4_LAYOUT)/8_eco.odb $(ECO4_LAYOUT)/stamps/eco.sha $(ECO4_INPUTS)
	@$(call change_submake,ECO4) views
	@$(PYTHON) scripts/check_port_budgets.py $(ECO4_VIEWS)/work --out $(ECO4_VIEWS)/reports/port_budgets.txt

# Mutants drawn only in the modules that the change touches
eco4-mutants: $(ECO4_DESIGN)
	$(SIGNOFF) run signoff/$(TOP)_eco4_mutants.toml --only mutants --out $(SIGNOFF_OUT)/$(TOP)_eco4_mutants

# Spare rule of the final DEF: a scan flop out of the chains is an unused
# spare tied low on D, SI and SE
ECO4_SPARE_CHECK = $(PYTHON) scripts/eco2_chains.py --def $(ECO4_LAYOUT)/8_eco.def --platform $(PLATFORM) \
  --chains $(ECO4_LAYOUT)/scan_chains_tree.txt --spares $(ECO2_LAYOUT)/eco2_spares.txt --used $(ECO4_LAYOUT)/spares_used.txt

# The change's own checks: release 1.1's in the sub-make (Vt, keep-out,
# equivalence with the patched RTL, four-state, scan shift at the new chain
# lengths), the floorplan and scan rules with the spare rule, the routing
# stage's checks, the views with their port budgets and the focused
# mutants. Every check runs, and the target fails if any did.
eco4-checks: $(ECO4_LAYOUT)/8_eco.odb $(ECO4_LAYOUT)/spares_used.txt $(ECO4_LAYOUT)/stamps/eco.sha $(ECO4_INPUTS)
	@status=0; \
	$(call change_checks,ECO4); \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO4_LAYOUT)/8_eco.def --start-def $(LAYOUT)/2_scan.def \
	  --platform $(PLATFORM) --chains $(ECO4_LAYOUT)/scan_chains_tree.txt || status=1; \
	$(ECO4_SPARE_CHECK) || status=1; \
	$(PYTHON) scripts/check_stage.py $(ECO4_LAYOUT)/reports/2_route_summary.txt || status=1; \
	$(MAKE) --no-print-directory eco4-mutants || status=1; \
	$(MAKE) --no-print-directory eco4-views || status=1; \
	$(MAKE) --no-print-directory eco4-reset-slack || status=1; \
	exit $$status

# Setup slack at SS on the views' extraction at the loads of every reset net
# that the edit chose, by ECO 3's script against its bar of 60 ps, which
# ECO 4's edit keeps as well
ECO4_RESET_NETS ?= `sed -n 's/^reset net \([^ ,]*\),.*/\1/p' $(ECO4_LAYOUT)/reports/eco4_edit.txt | sort -u`
ECO4_RESET_SLACK = $(call change_stage,ECO4,reset_slack,flow/eco3_reset_slack.tcl,\
  RESET_SLACK_NETS="$(ECO4_RESET_NETS)" RESET_SLACK_SPEF='$(ECO4_VIEWS)/$(TOP).ss.spef' \
  RESET_SLACK_REPORT='$(ECO4_LAYOUT)/reports/reset_slack.txt')

eco4-reset-slack: $(ECO4_LAYOUT)/8_eco.odb
	@test -f $(ECO4_VIEWS)/$(TOP).ss.spef || { echo 'eco4: no $(ECO4_VIEWS)/$(TOP).ss.spef; run make eco4-views'; exit 1; }
	@$(ECO4_RESET_SLACK)
	@cat $(ECO4_LAYOUT)/reports/reset_slack.txt

eco4-signoff: eco4-gds
	@status=0; \
	$(SIGNOFF) run $(ECO4_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco4 || status=1; \
	$(MAKE) --no-print-directory eco4-checks || status=1; \
	exit $$status

# CI: the change through its routing with the stage's checks, and the
# function checks of its configuration, which need no layout
eco4-ci: eco4-ci-layout eco4-ci-function

eco4-ci-layout: $(ECO4_LAYOUT)/2_route.odb $(ECO4_INPUTS)
	$(PYTHON) scripts/check_stage.py $(ECO4_LAYOUT)/reports/2_route_summary.txt
	$(call keepout_check,$(ECO4_LAYOUT)/2_route.def)

eco4-ci-function: $(ECO4_INPUTS)
	$(SIGNOFF) run $(ECO4_CONFIG) $(SIGNOFF_CORES) --only $(ECO4_CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-eco4-function

# Picture of the change's routed database with the spares marked and the
# used ones apart
eco4-route-picture: $(ECO4_LAYOUT)/route.png

ifneq ($(LAYOUT),$(ECO4_LAYOUT))
$(ECO4_LAYOUT)/route.png: $(ECO4_LAYOUT)/8_eco.odb $(ECO4_LAYOUT)/spares_used.txt scripts/eco1_picture.py
	$(ECO1_PICTURE_PYTHON) scripts/eco1_picture.py --final $(ECO4_LAYOUT)/8_eco.def \
	  $(foreach lef,$(call layout_value,[concat $$flow(tech_lef) $$flow(cell_lefs)]),--lef $(PLATFORM)/lef/$(lef)) \
	  --spares $(ECO2_LAYOUT)/eco2_spares.txt --used $(ECO4_LAYOUT)/spares_used.txt --width 900 --out $@
endif
