# ECO 3 (release 1.3): the writer stall flag and the admission threshold's new
# reset value, made in metal alone on ECO 2's database. make copies the frozen
# sources under $(ECO3)/src and applies release 1.2's patches and then ECO 3's
# own; a patch that does not apply exactly stops the build.

ECO3 ?= $(BUILD)/eco3
ECO3_SRC = $(ECO3)/src
ECO3_DESIGN = $(ECO3)/design.json
ECO3_PATCHES = $(ECO1_PATCHES) $(wildcard eco/eco3_rtl.patch eco/eco3_model.patch eco/eco3_tests.patch)
ECO3_STAMPS = $(ECO3)/stamps
ECO3_SYNTH = $(ECO3)/synth

.PHONY: eco3-src eco3-synth

eco3-src: $(ECO3_DESIGN)

$(ECO3_STAMPS)/src.sha: FORCE
	@$(call content_stamp,$@,$(ECO3_PATCHES) $(ECO1_FROZEN) scripts/eco_design.py scripts/eco_apply.sh,eco3 sources)

$(ECO3_DESIGN): $(ECO3_STAMPS)/src.sha
	@echo 'eco3: patched copy in $(ECO3_SRC)'
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp -r rtl tb tests model design.json $(ECO3_SRC)/
	@find $(ECO3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@sh scripts/eco_apply.sh eco3 $(ECO3_SRC) $(ECO3_PATCHES) || { rm -rf $(ECO3_SRC); exit 1; }
	@$(PYTHON) scripts/eco_design.py $(ECO3_SRC)/design.json --root $(ECO3_SRC) --out $@

# synthesis of the copy with the frozen synthesis script
eco3-synth: $(ECO3_SYNTH)/$(TOP).synth.v

ifneq ($(SYNTH_DIR),$(ECO3_SYNTH))
$(ECO3_SYNTH)/$(TOP).synth.v: $(ECO3_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO3_DESIGN) SYNTH_DIR=$(ECO3_SYNTH) STAMPS=$(ECO3_STAMPS)
endif

# Layout of the change: the edit on ECO 2's final database, the routing of
# the touched nets alone with every other wire held, and the finish with
# its timing check. No stage adds, removes, moves or resizes a cell.
ECO3_NAME = eco3
ECO3_LAYOUT ?= $(ECO3)/layout
ECO3_VIEWS = $(ECO3)/views
ECO3_CHECKS = $(ECO3)/checks
ECO3_STAMPS_LAYOUT = $(ECO3_LAYOUT)/eco3_stamps
ECO3_START = $(ECO2_LAYOUT)/8_eco
ECO3_SOURCE_STAMPS = $(ECO3_STAMPS)
ECO3_RELEASE = Jhelum-FSB 1.3
ECO3_CONFIG = signoff/$(TOP)_eco3.toml
ECO3_CI_FUNCTION ?= lock,design,bench,mutants,coverage
ECO3_ENV = LAYOUT_DIR='$(ECO3_LAYOUT)' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' LAYOUT_SDC='$(LAYOUT_SDC)'
ECO3_TCL = flow/eco3_settings.tcl flow/eco1_procs.tcl $(BACKEND_TCL)
eco3_settings = $(shell tclsh flow/eco3_settings.tcl $(1))

.PHONY: eco3 eco3-edit eco3-route eco3-checks eco3-signoff eco3-ci eco3-ci-layout eco3-ci-function eco3-reset-slack eco3-views eco3-gds eco3-used eco3-mutants eco3-route-picture

eco3: $(ECO3_LAYOUT)/8_eco.gds
eco3-edit: $(ECO3_LAYOUT)/1_edit.odb
eco3-route: $(ECO3_LAYOUT)/2_route.odb

ifneq ($(LAYOUT),$(ECO3_LAYOUT))

# edit
EDIT3_CMD = $(call change_stage,ECO3,edit,flow/eco3_edit.tcl,\
  ECO3_START='$(ECO3_START).odb' ECO3_CHAINS_IN='$(ECO2_LAYOUT)/scan_chains_tree.txt')

$(ECO3_STAMPS_LAYOUT)/edit.sha: $(ECO2_STAMPS)/finish.sha FORCE
	@$(call content_stamp,$@,$< $(ECO3_START).def $(ECO2_LAYOUT)/scan_chains_tree.txt flow/eco3_edit.tcl $(ECO3_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners) $(call eco3_settings,edit) $(EDIT3_CMD))

$(ECO3_LAYOUT)/1_edit.odb: $(ECO3_STAMPS_LAYOUT)/edit.sha $(ECO2_LAYOUT)/8_eco.odb
	@$(EDIT3_CMD)
	@cat $(ECO3_LAYOUT)/reports/eco3_edit.txt

# routing of the touched nets, every other wire held
ROUTE3_CMD = $(call change_route,ECO3,1_edit,2_route)
TIMING3_CMD = $(call change_timing,ECO3,2_route)

$(ECO3_STAMPS_LAYOUT)/route.sha: $(ECO3_STAMPS_LAYOUT)/edit.sha FORCE
	@$(call content_stamp,$@,$< $(ECO_ROUTE_FILES) flow/eco_timing.tcl,$(eco_route_settings) $(ROUTE3_CMD) $(TIMING3_CMD))

$(ECO3_LAYOUT)/2_route.odb: $(ECO3_STAMPS_LAYOUT)/route.sha $(ECO3_LAYOUT)/1_edit.odb
	@$(ROUTE3_CMD)
	@$(TIMING3_CMD)
	@cat $(ECO3_LAYOUT)/reports/2_route_summary.txt

# finish: timing of every touched path on the layout's extraction, the
# final database, its figures against ECO 2's and the GDS
FINISH3_CMD = $(call change_stage,ECO3,finish,flow/eco3_finish.tcl,)

$(ECO3_STAMPS_LAYOUT)/finish.sha: $(ECO3_STAMPS_LAYOUT)/route.sha FORCE
	@$(call content_stamp,$@,$< flow/eco3_finish.tcl flow/merge_gds.py scripts/eco1_figures.py $(ECO3_TCL),\
	  $(call backend_settings,corners) $(call eco3_settings,finish) $(FINISH3_CMD) $(call change_figures,ECO3) $(call gds_merge,D,G,L))

# The routed DEF is taken as it is, so that every held net stays byte for
# byte ECO 2's.
$(ECO3_LAYOUT)/8_eco.odb: $(ECO3_STAMPS_LAYOUT)/finish.sha $(ECO3_LAYOUT)/2_route.odb
	@$(FINISH3_CMD)
	@cat $(ECO3_LAYOUT)/reports/eco3_timing.txt
	@cp $(ECO3_LAYOUT)/2_route.def $(ECO3_LAYOUT)/8_eco.def && cp $(ECO3_LAYOUT)/2_route.odb $@
	@$(call keepout_check,$(ECO3_LAYOUT)/8_eco.def)
	@$(call change_figures,ECO3)

$(ECO3_LAYOUT)/8_eco.gds: $(ECO3_LAYOUT)/8_eco.odb
	@echo 'eco3: GDS merge' && $(call gds_merge,$(ECO3_LAYOUT)/8_eco.def,$@,$(ECO3_LAYOUT)/logs/merge_gds.log)
	@tail -1 $(ECO3_LAYOUT)/logs/merge_gds.log

# The views' rules hash the final stage's stamp under the name eco.sha.
$(ECO3_LAYOUT)/stamps/eco.sha: $(ECO3_STAMPS_LAYOUT)/finish.sha FORCE
	@$(call content_stamp,$@,$<,eco3 final)

endif

# The spares that the change uses, with their functions; the crossing's
# entry of the sign-off configuration names the two status flops
eco3-used: $(ECO3_LAYOUT)/8_eco.odb
	@$(PYTHON) scripts/eco3_used.py --used $(ECO3_LAYOUT)/eco3_used.txt

# The configuration reads the patched copy and its netlist, which no layout
# stage of the change needs, so the targets that judge it make them.
ECO3_INPUTS = $(ECO3_DESIGN) $(ECO3_SYNTH)/$(TOP).synth.v

eco3-gds: $(ECO3_LAYOUT)/8_eco.odb $(ECO3_LAYOUT)/stamps/eco.sha $(ECO3_INPUTS)
	@$(call change_submake,ECO3) $(ECO3_VIEWS)/$(TOP).gds

eco3-views: $(ECO3_LAYOUT)/8_eco.odb $(ECO3_LAYOUT)/stamps/eco.sha $(ECO3_INPUTS)
	@$(call change_submake,ECO3) views
	@$(PYTHON) scripts/check_port_budgets.py $(ECO3_VIEWS)/work --out $(ECO3_VIEWS)/reports/port_budgets.txt

# Mutants drawn only in the modules that the change touches
eco3-mutants: $(ECO3_DESIGN)
	$(SIGNOFF) run signoff/$(TOP)_eco3_mutants.toml --only mutants --out $(SIGNOFF_OUT)/$(TOP)_eco3_mutants

# Spare rule of the final DEF: a scan flop out of the chains is an unused
# spare tied low on D, SI and SE
ECO3_SPARE_CHECK = $(PYTHON) scripts/eco2_chains.py --def $(ECO3_LAYOUT)/8_eco.def --platform $(PLATFORM) \
  --chains $(ECO3_LAYOUT)/scan_chains_tree.txt --spares $(ECO2_LAYOUT)/eco2_spares.txt --used $(ECO3_LAYOUT)/eco3_used.txt

# The change's own checks: release 1.1's in the sub-make (Vt, keep-out,
# equivalence with the patched RTL, four-state, scan shift at the new chain
# lengths), the floorplan and scan rules with the spare rule, the routing
# stage's checks, the views with their port budgets and the focused
# mutants. Every check runs, and the target fails if any did.
eco3-checks: $(ECO3_LAYOUT)/8_eco.odb $(ECO3_LAYOUT)/stamps/eco.sha $(ECO3_INPUTS)
	@status=0; \
	$(call change_checks,ECO3); \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO3_LAYOUT)/8_eco.def --start-def $(LAYOUT)/2_scan.def \
	  --platform $(PLATFORM) --chains $(ECO3_LAYOUT)/scan_chains_tree.txt || status=1; \
	$(ECO3_SPARE_CHECK) || status=1; \
	$(PYTHON) scripts/check_stage.py $(ECO3_LAYOUT)/reports/2_route_summary.txt || status=1; \
	$(MAKE) --no-print-directory eco3-mutants || status=1; \
	$(MAKE) --no-print-directory eco3-views || status=1; \
	$(MAKE) --no-print-directory eco3-reset-slack || status=1; \
	exit $$status

# Setup slack at SS on the views' extraction at the loads of every reset net
# that the edit chose, against the edit's own bar
ECO3_RESET_NETS ?= `sed -n 's/^reset net \([^ ,]*\),.*/\1/p' $(ECO3_LAYOUT)/reports/eco3_edit.txt | sort -u`
ECO3_RESET_SLACK = $(call change_stage,ECO3,reset_slack,flow/eco3_reset_slack.tcl,\
  RESET_SLACK_NETS="$(ECO3_RESET_NETS)" RESET_SLACK_SPEF='$(ECO3_VIEWS)/$(TOP).ss.spef' \
  RESET_SLACK_REPORT='$(ECO3_LAYOUT)/reports/reset_slack.txt')

eco3-reset-slack: $(ECO3_LAYOUT)/8_eco.odb
	@test -f $(ECO3_VIEWS)/$(TOP).ss.spef || { echo 'eco3: no $(ECO3_VIEWS)/$(TOP).ss.spef; run make eco3-views'; exit 1; }
	@$(ECO3_RESET_SLACK)
	@cat $(ECO3_LAYOUT)/reports/reset_slack.txt

eco3-signoff: eco3-gds
	@status=0; \
	$(SIGNOFF) run $(ECO3_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco3 || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	exit $$status

# CI: the change through its routing with the stage's checks, and the
# function checks of its configuration, which need no layout
eco3-ci: eco3-ci-layout eco3-ci-function

eco3-ci-layout: $(ECO3_LAYOUT)/2_route.odb $(ECO3_INPUTS)
	$(PYTHON) scripts/check_stage.py $(ECO3_LAYOUT)/reports/2_route_summary.txt
	$(call keepout_check,$(ECO3_LAYOUT)/2_route.def)

eco3-ci-function: $(ECO3_INPUTS)
	$(SIGNOFF) run $(ECO3_CONFIG) $(SIGNOFF_CORES) --only $(ECO3_CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-eco3-function

# Picture of the change's routed database with the spares marked and the
# used ones apart
eco3-route-picture: $(ECO3_LAYOUT)/route.png

ifneq ($(LAYOUT),$(ECO3_LAYOUT))
$(ECO3_LAYOUT)/route.png: $(ECO3_LAYOUT)/8_eco.odb scripts/eco1_picture.py
	$(ECO1_PICTURE_PYTHON) scripts/eco1_picture.py --final $(ECO3_LAYOUT)/8_eco.def \
	  $(foreach lef,$(call layout_value,[concat $$flow(tech_lef) $$flow(cell_lefs)]),--lef $(PLATFORM)/lef/$(lef)) \
	  --spares $(ECO2_LAYOUT)/eco2_spares.txt --used $(ECO3_LAYOUT)/eco3_used.txt --width 900 --out $@
endif
