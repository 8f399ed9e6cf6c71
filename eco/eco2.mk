# ECO 2 (release 1.3): spare cells on the signed-off database of release 1.2.
# The function stays release 1.2's, so the change reads release 1.2's
# patched sources, design description and netlist and carries no patch.
#
# The functions below take the change's variable prefix (ECO2, ECO3, ...)
# as their first argument and read PREFIX_LAYOUT, PREFIX_START and the
# other PREFIX_* variables that the change sets.

# $(call change_start,PREFIX,STAMP): the start DEF must match its digest
change_start = mkdir -p $(dir $(2)) && \
  expected=`cut -d' ' -f1 $($(1)_START_DIGEST)`; actual=`$(SHA256) $($(1)_START).def | cut -d' ' -f1`; \
  if [ "$$expected" != "$$actual" ]; then \
    echo "$($(1)_NAME): $($(1)_START).def ($$actual) is not the database of $($(1)_START_DIGEST) ($$expected)"; exit 1; \
  fi; \
  echo "$($(1)_NAME): start $($(1)_START).def matches $($(1)_START_DIGEST), sha256 $$actual"; \
  echo "$$actual  $($(1)_START).def" > $(2)

# $(call change_stage,PREFIX,NAME,SCRIPT,ENVIRONMENT): one layout stage in a
# fresh session, its log and time under the change's layout folder
change_stage = mkdir -p $($(1)_LAYOUT)/logs && echo '$($(1)_NAME): $(2)' && \
  { $($(1)_ENV) $(4) $(call layout_run,$(3),$($(1)_LAYOUT)/logs/$(2).log) || \
    { tail -30 $($(1)_LAYOUT)/logs/$(2).log; exit 1; } ; } && \
  echo "$(2): `cat $($(1)_LAYOUT)/logs/$(2).log.time`"

# $(call change_route,PREFIX,IN,OUT): the change's nets (PREFIX_LAYOUT/NAME_nets.txt)
# routed again on the checkpoint IN's DEF, every other wire held, into the
# checkpoint OUT. A held net that the router finds in the way of the change
# (in one of its markers) is routed with it in the next round, up to
# ROUTE_ROUNDS rounds; the nets of the last round are in
# PREFIX_LAYOUT/route_nets.txt.
ROUTE_ROUNDS = 4
change_route = nets=$($(1)_LAYOUT)/route_nets.txt; blockers=$($(1)_LAYOUT)/reports/eco_route_blockers.txt; \
  cp $($(1)_LAYOUT)/$($(1)_NAME)_nets.txt $$nets && round=1 && \
  until ( rm -f $$blockers && $(call eco_route_held,$($(1)_LAYOUT)/$(2).def,$($(1)_LAYOUT)/route_nets.txt,$($(1)_LAYOUT)/$(3).def,$($(1)_LAYOUT)/reports,$($(1)_LAYOUT)/$(3).odb) ); do \
    if [ $$round -ge $(ROUTE_ROUNDS) ] || [ ! -s $$blockers ]; then echo '$($(1)_NAME): routing failed'; exit 1; fi; \
    round=`expr $$round + 1`; \
    echo "$($(1)_NAME): round $$round with `wc -l < $$blockers` more held nets that the router found in the way"; \
    cat $$blockers >> $$nets; \
  done

# $(call change_timing,PREFIX,CHECKPOINT): timing of the routed checkpoint
# on the layout's extraction, and the router's markers, as the summary
# PREFIX_LAYOUT/reports/CHECKPOINT_summary.txt that the stage check reads
change_timing = $(call change_stage,$(1),timing,flow/eco_timing.tcl,\
  ECO_TIMING_IN='$($(1)_LAYOUT)/$(2).odb' ECO_TIMING_NAME=$(2) \
  ECO_TIMING_DRC='$($(1)_LAYOUT)/reports/eco_route_check_drc.rpt')

# $(call change_figures,PREFIX): cells and nets of the final DEF against the start
change_figures = $(PYTHON) scripts/eco1_figures.py --start $($(1)_START).def --final $($(1)_LAYOUT)/8_eco.def \
  --start-chains $(dir $($(1)_START))scan_chains_tree.txt --chains $($(1)_LAYOUT)/scan_chains_tree.txt \
  --fillers '$(call layout_value,$$finish(fillers))' --out $($(1)_LAYOUT)/reports/figures.txt

# $(call change_submake,PREFIX): release 1.1's check and view rules on the
# change's database, its final checkpoint and stamp taken as made
change_submake = $(MAKE) --no-print-directory DESIGN=$($(1)_DESIGN) SYNTH_DIR=$($(1)_SYNTH) \
  STAMPS=$($(1)_SOURCE_STAMPS) LAYOUT=$($(1)_LAYOUT) VIEWS=$($(1)_VIEWS) CHECKS_DIR=$($(1)_CHECKS) \
  RELEASE='$($(1)_RELEASE)' LAYOUT_CHECKPOINTS=8_eco EQUIV_DIR=$($(1)_CHECKS)/equiv \
  $(foreach model,$(CHANGE_MODELS),$(model)=$($(1)_SRC)/$($(model)_PATH)) \
  -o $($(1)_LAYOUT)/8_eco.odb -o $($(1)_LAYOUT)/stamps/eco.sha

CHANGE_MODELS = FOURSTATE_BENCH SCAN_BENCH SRAM_MODEL RTL_CLOCK_GATE_MODEL
FOURSTATE_BENCH_PATH = tests/fourstate/fourstate_tb.sv
SCAN_BENCH_PATH = tests/scan/scan_shift_tb.sv
SRAM_MODEL_PATH = tests/models/fakeregfile_128x64.sv
RTL_CLOCK_GATE_MODEL_PATH = tests/models/ICGx1_ASAP7_75t_R.sv

# release 1.1's own checks that a change's database runs again
CHANGE_CHECKS = vt-report check-keepout equiv fourstate scan-shift

# $(call change_checks,PREFIX): each of those in the sub-make; sets status
change_checks = for check in $(CHANGE_CHECKS); do $(call change_submake,$(1)) $$check || status=1; done

# ECO 2
ECO2 ?= $(BUILD)/eco2
ECO2_NAME = eco2
ECO2_LAYOUT ?= $(ECO2)/layout
ECO2_VIEWS = $(ECO2)/views
ECO2_CHECKS = $(ECO2)/checks
ECO2_STAMPS = $(ECO2_LAYOUT)/eco2_stamps
ECO2_START = $(ECO1_LAYOUT)/8_eco
ECO2_START_DIGEST = eco/release_1.2.sha256
ECO2_DESIGN = $(ECO1_DESIGN)
ECO2_SYNTH = $(ECO1_SYNTH)
ECO2_SRC = $(ECO1_SRC)
ECO2_SOURCE_STAMPS = $(ECO1_STAMPS)
ECO2_RELEASE = Jhelum-FSB 1.3 (ECO 2)
ECO2_CONFIG = signoff/$(TOP)_eco2.toml
ECO2_ENV = LAYOUT_DIR='$(ECO2_LAYOUT)' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' LAYOUT_SDC='$(LAYOUT_SDC)'
ECO2_TCL = flow/eco2_settings.tcl flow/eco1_procs.tcl $(BACKEND_TCL)
eco2_settings = $(shell tclsh flow/eco2_settings.tcl $(1))

.PHONY: eco2 eco2-start eco2-tap eco2-spares eco2-route eco2-checks eco2-signoff eco2-ci eco2-views eco2-gds \
  eco2-except eco2-clock-power

eco2: $(ECO2_LAYOUT)/8_eco.gds
eco2-start: $(ECO2_STAMPS)/start.sha
eco2-tap: $(ECO2_LAYOUT)/eco2_tap.txt
eco2-spares: $(ECO2_LAYOUT)/2_spares.odb
eco2-route: $(ECO2_LAYOUT)/3_route.odb

# The change's layout stages stand outside the sub-make of its checks and
# views, where the layout folder is the change's own.
ifneq ($(LAYOUT),$(ECO2_LAYOUT))

# Start: release 1.2's final database as make rebuilds it (made with
# THREADS=8 and LAYOUT_THREADS=8, which the digest holds it to)
$(ECO2_STAMPS)/start.sha: $(ECO2_START).odb $(ECO2_START_DIGEST)
	@$(call change_start,ECO2,$@)

# Cone of sk_tready and the tap that the drain group reads
TAP2_CMD = $(call change_stage,ECO2,tap,flow/eco2_tap.tcl,ECO2_TAP_IN='$(ECO2_START).odb' ECO2_TAP_NAME=eco2_tap)

$(ECO2_STAMPS)/tap.sha: $(ECO2_STAMPS)/start.sha FORCE
	@$(call content_stamp,$@,$< flow/eco2_tap.tcl $(ECO2_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners) $(call eco2_settings,tap spares) $(TAP2_CMD))

$(ECO2_LAYOUT)/eco2_tap.txt: $(ECO2_STAMPS)/tap.sha
	@$(TAP2_CMD)
	@grep '^tap:' $(ECO2_LAYOUT)/reports/eco2_tap.txt

# Spares placed, tied and clocked; the scan chains stay release 1.2's.
SPARES2_CMD = $(call change_stage,ECO2,spares,flow/eco2_spares.tcl,ECO2_START='$(ECO2_START).odb')

$(ECO2_STAMPS)/spares.sha: $(ECO2_STAMPS)/tap.sha FORCE
	@$(call content_stamp,$@,$< flow/eco2_spares.tcl $(ECO2_TCL) $(LAYOUT_SDC_FILES),\
	  $(call layout_settings,flow floorplan scan) $(call backend_settings,corners finish) \
	  $(call eco2_settings,tap spares place clock) $(SPARES2_CMD))

$(ECO2_LAYOUT)/2_spares.odb: $(ECO2_STAMPS)/spares.sha $(ECO2_LAYOUT)/eco2_tap.txt
	@$(SPARES2_CMD)
	@cp $(dir $(ECO2_START))scan_chains_tree.txt $(ECO2_LAYOUT)/scan_chains_tree.txt
	@grep -E '^(placement|[0-9]+ tie nets)' $(ECO2_LAYOUT)/reports/eco2_spares.txt
	@$(call keepout_check,$(ECO2_LAYOUT)/2_spares.def)

# Routing of the nets that the spares touch, every other wire held, and the
# timing of the routed block
ROUTE2_CMD = $(call change_route,ECO2,2_spares,3_route)
TIMING2_CMD = $(call change_timing,ECO2,3_route)

$(ECO2_STAMPS)/route.sha: $(ECO2_STAMPS)/spares.sha FORCE
	@$(call content_stamp,$@,$< $(ECO_ROUTE_FILES) flow/eco_timing.tcl $(ECO2_TCL) $(LAYOUT_SDC_FILES),\
	  $(eco_route_settings) $(call backend_settings,corners route) $(ROUTE2_CMD) $(TIMING2_CMD))

$(ECO2_LAYOUT)/3_route.odb: $(ECO2_STAMPS)/route.sha $(ECO2_LAYOUT)/2_spares.odb
	@$(ROUTE2_CMD)
	@$(TIMING2_CMD)
	@cat $(ECO2_LAYOUT)/reports/3_route_summary.txt

# Finish: fill, the final database and DEF, the figures against the start
# and the tap's timing once more on the final database
FINISH2_CMD = $(call change_stage,ECO2,finish,flow/eco2_finish.tcl,ECO2_FINISH_IN='$(ECO2_LAYOUT)/3_route.odb')
TAP2_AFTER_CMD = $(call change_stage,ECO2,tap_after,flow/eco2_tap.tcl,\
  ECO2_TAP_IN='$(ECO2_LAYOUT)/8_eco.odb' ECO2_TAP_NAME=eco2_tap_after)

$(ECO2_STAMPS)/finish.sha: $(ECO2_STAMPS)/route.sha FORCE
	@$(call content_stamp,$@,$< flow/eco2_finish.tcl flow/eco2_tap.tcl flow/merge_gds.py scripts/eco1_figures.py $(ECO2_TCL),\
	  $(call backend_settings,finish) $(FINISH2_CMD) $(TAP2_AFTER_CMD) $(call change_figures,ECO2) $(call gds_merge,D,G,L))

$(ECO2_LAYOUT)/8_eco.odb: $(ECO2_STAMPS)/finish.sha $(ECO2_LAYOUT)/3_route.odb
	@$(FINISH2_CMD)
	@$(call keepout_check,$(ECO2_LAYOUT)/8_eco.def)
	@$(call change_figures,ECO2)
	@$(TAP2_AFTER_CMD)
	@grep '^tap:' $(ECO2_LAYOUT)/reports/eco2_tap.txt $(ECO2_LAYOUT)/reports/eco2_tap_after.txt

$(ECO2_LAYOUT)/8_eco.gds: $(ECO2_LAYOUT)/8_eco.odb
	@echo 'eco2: GDS merge' && $(call gds_merge,$(ECO2_LAYOUT)/8_eco.def,$@,$(ECO2_LAYOUT)/logs/merge_gds.log)
	@tail -1 $(ECO2_LAYOUT)/logs/merge_gds.log

# The views' rules hash the final stage's stamp under the name eco.sha.
$(ECO2_LAYOUT)/stamps/eco.sha: $(ECO2_STAMPS)/finish.sha FORCE
	@$(call content_stamp,$@,$<,eco2 final)

endif

# The [frozen] except list of the sign-off configuration, from the spare list
eco2-except: $(ECO2_LAYOUT)/8_eco.odb
	@$(PYTHON) scripts/eco2_except.py --spares $(ECO2_LAYOUT)/eco2_spares.txt --def $(ECO2_LAYOUT)/8_eco.def

# Clock power of the spare flops at TT, from the Liberty
ECO2_CLOCK_POWER_CMD = $(PYTHON) scripts/eco2_clock_power.py --spares $(ECO2_LAYOUT)/eco2_spares.txt \
  --report $(ECO2_LAYOUT)/reports/eco2_spares.txt --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  --sdc $(LAYOUT_SDC)

eco2-clock-power: $(ECO2_LAYOUT)/2_spares.odb
	@$(ECO2_CLOCK_POWER_CMD)

eco2-gds: $(ECO2_LAYOUT)/8_eco.odb $(ECO2_LAYOUT)/stamps/eco.sha
	@$(call change_submake,ECO2) $(ECO2_VIEWS)/$(TOP).gds

eco2-views: $(ECO2_LAYOUT)/8_eco.odb $(ECO2_LAYOUT)/stamps/eco.sha
	@$(call change_submake,ECO2) views
	@$(PYTHON) scripts/check_port_budgets.py $(ECO2_VIEWS)/work --out $(ECO2_VIEWS)/reports/port_budgets.txt

# Spare rules of the final DEF: every scan flop is in a chain unless it is a
# spare tied low on D, SI and SE
ECO2_SPARE_CHECK = $(PYTHON) scripts/eco2_chains.py --def $(ECO2_LAYOUT)/8_eco.def --platform $(PLATFORM) \
  --chains $(ECO2_LAYOUT)/scan_chains_tree.txt --spares $(ECO2_LAYOUT)/eco2_spares.txt

# The change's own checks: release 1.1's in the sub-make, the floorplan and
# scan rules with the spare rule, the stage check and the views with their
# port budgets. Every check runs, and the target fails if any did.
eco2-checks: $(ECO2_LAYOUT)/8_eco.odb $(ECO2_LAYOUT)/stamps/eco.sha
	@status=0; \
	$(call change_checks,ECO2); \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO2_LAYOUT)/8_eco.def --start-def $(LAYOUT)/2_scan.def \
	  --platform $(PLATFORM) --chains $(ECO2_LAYOUT)/scan_chains_tree.txt || status=1; \
	$(ECO2_SPARE_CHECK) || status=1; \
	$(ECO2_CLOCK_POWER_CMD) || status=1; \
	$(PYTHON) scripts/check_stage.py $(ECO2_LAYOUT)/reports/3_route_summary.txt || status=1; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	exit $$status

eco2-signoff: eco2-gds
	@status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# CI: the change through detailed routing with its stage checks
eco2-ci: $(ECO2_LAYOUT)/3_route.odb
	$(PYTHON) scripts/check_stage.py $(ECO2_LAYOUT)/reports/3_route_summary.txt
	$(call keepout_check,$(ECO2_LAYOUT)/3_route.def)
	$(PYTHON) scripts/eco2_chains.py --def $(ECO2_LAYOUT)/3_route.def --platform $(PLATFORM) \
	  --chains $(ECO2_LAYOUT)/scan_chains_tree.txt --spares $(ECO2_LAYOUT)/eco2_spares.txt
