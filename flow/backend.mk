# Layout of jhelum_fsb after placement: clock tree, routing, finish, the
# engineering change stage and the hand-off views. Included by the Makefile
# after flow/flow.mk; tool options come from tools/backend.mk.

include tools/backend.mk

VIEWS ?= $(BUILD)/views
BACKEND_ENV = $(LAYOUT_ENV) CTS_ARGS='$(CTS_ARGS)'
BACKEND_TCL = flow/backend_common.tcl flow/backend_settings.tcl flow/common.tcl flow/settings.tcl flow/netlist_procs.tcl
backend_settings = $(shell tclsh flow/backend_settings.tcl $(1))

# A value of the settings for a command line: $(call layout_value,TCL)
layout_value = $(shell printf '%s\n' 'source flow/settings.tcl' 'source flow/backend_settings.tcl' 'puts [join $(1)]' | tclsh)

.PHONY: cts route finish eco views route-picture check-keepout

cts: $(LAYOUT)/5_cts.odb
route: $(LAYOUT)/6_route.odb
finish: $(LAYOUT)/7_finish.gds
eco: $(LAYOUT)/8_eco.odb

# $(call backend_stage,NAME,SCRIPT): one stage in a fresh session, with the
# tool options of the stages after placement
backend_stage = mkdir -p $(LAYOUT)/logs && echo 'layout: $(1)' && \
  { $(BACKEND_ENV) $(call layout_run,$(2),$(LAYOUT)/logs/$(1).log) || \
    { tail -30 $(LAYOUT)/logs/$(1).log; exit 1; } ; } && \
  echo "$(1): `cat $(LAYOUT)/logs/$(1).log.time`"

# stage scripts, as in flow/flow.mk
CTS_SCRIPT ?= flow/cts.tcl
ROUTE_SCRIPT ?= flow/route.tcl
FINISH_SCRIPT ?= flow/finish.tcl
ECO_SCRIPT ?= flow/eco.tcl

keepout_check = $(PYTHON) scripts/check_keepout.py --def $(1)

# Each stamp hashes the stamp of the stage before, the scripts and settings
# that the stage reads and its command, as the placement stages do.

# clock tree and repair at both corners
CTS_CMD = $(call backend_stage,cts,$(CTS_SCRIPT))

$(LAYOUT_STAMPS)/cts.sha: $(LAYOUT_STAMPS)/place.sha FORCE
	@$(call content_stamp,$@,$< flow/cts.tcl flow/scan_restitch.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES) $(call grade_files,flow/cts.tcl,$(CTS_SCRIPT)),\
	  $(call layout_settings,flow floorplan scan) $(call backend_settings,corners cts) $(CTS_CMD))

$(LAYOUT)/5_cts.odb: $(LAYOUT_STAMPS)/cts.sha $(LAYOUT)/4_place.odb
	@$(CTS_CMD)
	@cat $(LAYOUT)/reports/cts_summary.txt $(LAYOUT)/reports/cts_hold_buffers.txt

# global and detailed routing
ROUTE_CMD = $(call backend_stage,route,$(ROUTE_SCRIPT))

$(LAYOUT_STAMPS)/route.sha: $(LAYOUT_STAMPS)/cts.sha FORCE
	@$(call content_stamp,$@,$< flow/route.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES) $(call grade_files,flow/route.tcl,$(ROUTE_SCRIPT)),\
	  $(call layout_settings,flow floorplan scan) $(call backend_settings,corners cts route) $(ROUTE_CMD))

$(LAYOUT)/6_route.odb: $(LAYOUT_STAMPS)/route.sha $(LAYOUT)/5_cts.odb
	@$(ROUTE_CMD)
	@cat $(LAYOUT)/reports/route_summary.txt
	@$(call keepout_check,$(LAYOUT)/6_route.def)

# fill cells and the GDS
# The merge fails on a cell without layout unless the settings allow it,
# and on a via that the reader could not find in the LEF.
FINISH_CMD = $(call backend_stage,finish,$(FINISH_SCRIPT))
GDS_LEFS = $(addprefix $(PLATFORM)/lef/,$(call layout_value,[concat $$flow(tech_lef) $$flow(cell_lefs)]))
GDS_CELLS = $(addprefix $(PLATFORM)/gds/,$(call layout_value,$$finish(gds_cells)))
GDS_EMPTY = $(call layout_value,$$finish(gds_empty))
gds_merge = $(call gds_merge_run,-rd def_file='$(1)' -rd lyt='$(PLATFORM)/KLayout/asap7.lyt' \
  -rd lefs='$(GDS_LEFS)' -rd gds='$(GDS_CELLS)' -rd empty='$(GDS_EMPTY)' -rd top='$(TOP)' -rd out='$(2)',$(3)) || \
  { tail -20 $(3); rm -f $(2); exit 1; } ; \
  if grep -q 'Invalid via' $(3); then grep -m 5 'Invalid via' $(3); rm -f $(2); exit 1; fi

$(LAYOUT_STAMPS)/finish.sha: $(LAYOUT_STAMPS)/route.sha FORCE
	@$(call content_stamp,$@,$< flow/finish.tcl flow/merge_gds.py $(BACKEND_TCL) $(call grade_files,flow/finish.tcl,$(FINISH_SCRIPT)),\
	  $(call layout_settings,flow floorplan scan pdn) $(call backend_settings,finish) $(FINISH_CMD) $(call gds_merge,D,G,L))

$(LAYOUT)/7_finish.odb: $(LAYOUT_STAMPS)/finish.sha $(LAYOUT)/6_route.odb
	@$(FINISH_CMD)

$(LAYOUT)/7_finish.gds: $(LAYOUT)/7_finish.odb
	@echo 'layout: GDS merge' && $(call gds_merge,$(LAYOUT)/7_finish.def,$@,$(LAYOUT)/logs/merge_gds.log)
	@tail -1 $(LAYOUT)/logs/merge_gds.log

# engineering change, or the finished database copied through
ECO_CMD = $(call backend_stage,eco,$(ECO_SCRIPT))

$(LAYOUT_STAMPS)/eco.sha: $(LAYOUT_STAMPS)/finish.sha FORCE
	@$(call content_stamp,$@,$< flow/eco.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES) $(call grade_files,flow/eco.tcl,$(ECO_SCRIPT)),\
	  $(call layout_settings,flow floorplan scan pdn) $(call backend_settings,corners cts route finish eco) $(ECO_CMD))

$(LAYOUT)/8_eco.odb: $(LAYOUT_STAMPS)/eco.sha $(LAYOUT)/7_finish.odb
	@$(ECO_CMD)
	@cat $(LAYOUT)/reports/eco_summary.txt
	@$(call keepout_check,$(LAYOUT)/8_eco.def)

# hand-off views
# Timing views come from sessions of one corner each. Each mode's SDC is
# written back from the timing session after the tree, with its port delays
# as numbers for that corner, and checked port by port against the
# project's own constraints; the Liberty is written from the functional
# one without the ports' driving cells.
VIEWS_CORNERS = $(call layout_value,$$views(corners))
VIEWS_MODES = func shift
VIEWS_STAGE = 8_eco
VIEWS_WORK = $(VIEWS)/work
VIEWS_CASES = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode).,$(VIEWS_CORNERS)))
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP).$(corner).spef)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP).$(corner).lib)
VIEWS_SDC = $(foreach case,$(VIEWS_CASES),$(VIEWS)/sdc/$(TOP).$(case).sdc)
VIEWS_REFERENCE = $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/$(TOP).$(case).reference.txt)
VIEWS_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef $(VIEWS_LIBS) $(VIEWS_SPEF) $(VIEWS_SDC) \
  $(VIEWS)/$(TOP).vt_instances.txt.gz $(VIEWS)/$(TOP).vt_summary.txt $(VIEWS)/reports/port_slacks.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/reports/readback.$(corner).txt)
VIEWS_ENV = $(BACKEND_ENV) VIEWS_DIR='$(VIEWS)' VIEWS_STAGE=$(VIEWS_STAGE)
views_run = mkdir -p $(VIEWS)/logs && echo 'views: $(1)' && \
  { $(VIEWS_ENV) $(2) $(call layout_run,flow/views.tcl,$(VIEWS)/logs/$(1).log) || \
    { tail -30 $(VIEWS)/logs/$(1).log; exit 1; } ; }
views_mode = $(word 1,$(subst ., ,$(1)))
views_corner = $(word 2,$(subst ., ,$(1)))

# A session's log may hold no warning or error.
views_log_clean = if grep -n 'WARNING\|ERROR\|Warning\|Error' $(1); then echo 'views: $(1) has warnings or errors'; exit 1; fi

views: $(VIEWS)/MANIFEST.txt

.SECONDARY: $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/$(TOP).$(case).raw.sdc $(VIEWS_WORK)/$(TOP).$(case).arrivals.txt) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(TOP).$(corner).views.sdc $(VIEWS)/$(TOP).$(corner).timing.txt)

# Each stamp hashes the one before it and the scripts of its own step.
$(LAYOUT_STAMPS)/views.sha: $(LAYOUT_STAMPS)/eco.sha FORCE
	@$(call content_stamp,$@,$< flow/views.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners finish views) $(VIEWS_MODES) $(call views_run,X,Y))

$(LAYOUT_STAMPS)/views_sdc.sha: $(LAYOUT_STAMPS)/views.sha FORCE
	@$(call content_stamp,$@,$< scripts/sdc_for_views.py,$(VIEWS_CASES))

$(LAYOUT_STAMPS)/views_lef.sha: $(LAYOUT_STAMPS)/views.sha FORCE
	@$(call content_stamp,$@,$< scripts/abstract_lef.py,$(LAYOUT)/8_eco.def)

$(LAYOUT_STAMPS)/views_checks.sha: $(LAYOUT_STAMPS)/views_sdc.sha $(LAYOUT_STAMPS)/views_lef.sha FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) scripts/compare_port_slacks.py scripts/views_readback.tcl,$(READBACK_TECH_LEF))

$(LAYOUT_STAMPS)/views_gds.sha: $(LAYOUT_STAMPS)/eco.sha FORCE
	@$(call content_stamp,$@,$< flow/merge_gds.py,$(call gds_merge,D,G,L))

$(LAYOUT_STAMPS)/views_vt.sha: $(LAYOUT_STAMPS)/views_gds.sha FORCE
	@$(call content_stamp,$@,$< scripts/vt_report.py,)

# netlist, abstract and parasitics
$(VIEWS)/$(TOP).v $(VIEWS_WORK)/$(TOP).lef &: $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb
	@$(call views_run,netlist,VIEWS_PART=netlist)

$(VIEWS)/$(TOP).lef: $(LAYOUT_STAMPS)/views_lef.sha $(VIEWS_WORK)/$(TOP).lef
	@$(PYTHON) scripts/abstract_lef.py $(VIEWS_WORK)/$(TOP).lef --def $(LAYOUT)/8_eco.def --out $@

$(VIEWS_SPEF) &: $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb
	@$(call views_run,parasitics,VIEWS_PART=parasitics)

# constraints by mode and corner (stem MODE.CORNER)
$(VIEWS_WORK)/$(TOP).%.raw.sdc $(VIEWS_WORK)/$(TOP).%.arrivals.txt $(VIEWS_WORK)/$(TOP).%.reference.txt \
  $(VIEWS_WORK)/$(TOP).%.reference.nocredit.txt: \
  $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb $(VIEWS_SPEF)
	@$(call views_run,constraints.$*,VIEWS_PART=constraints VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*))

$(VIEWS)/sdc/$(TOP).%.sdc: $(VIEWS_WORK)/$(TOP).%.raw.sdc $(VIEWS_WORK)/$(TOP).%.arrivals.txt $(LAYOUT_STAMPS)/views_sdc.sha
	@$(PYTHON) scripts/sdc_for_views.py $< --arrivals $(word 2,$^) --out $@ --title \
	  '$(TOP), mode $(call views_mode,$*), corner $(call views_corner,$*) only: port delays include the clock arrival of this corner at the register nearest the mean.'

# the hand-off SDC timed again, port by port
$(VIEWS_WORK)/$(TOP).%.written.txt $(VIEWS_WORK)/$(TOP).%.written.nocredit.txt: $(VIEWS)/sdc/$(TOP).%.sdc $(VIEWS_SPEF) \
  $(LAYOUT_STAMPS)/views_checks.sha
	@$(call views_run,check.$*,VIEWS_PART=check VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_SDC=$< VIEWS_SLACKS=$(VIEWS_WORK)/$(TOP).$*.written)
	@$(call views_log_clean,$(VIEWS)/logs/check.$*.log)

VIEWS_SLACKS = $(foreach kind,reference written,$(VIEWS_REFERENCE:.reference.txt=.$(kind).txt) $(VIEWS_REFERENCE:.reference.txt=.$(kind).nocredit.txt))

$(VIEWS)/reports/port_slacks.txt: $(VIEWS_SLACKS) $(LAYOUT_STAMPS)/views_checks.sha
	@mkdir -p $(dir $@) && $(PYTHON) scripts/compare_port_slacks.py $(VIEWS_REFERENCE) --out $(VIEWS)/logs/port_slacks.txt
	@cp $(VIEWS)/logs/port_slacks.txt $@

# timing models
$(VIEWS_WORK)/$(TOP).%.views.sdc: $(VIEWS)/sdc/$(TOP).func.%.sdc $(LAYOUT_STAMPS)/views_sdc.sha
	@$(PYTHON) scripts/sdc_for_views.py $< --no-driving-cells --out $@ --title \
	  '$(TOP), mode func, corner $* only, for the timing model: the hand-off SDC without set_driving_cell.'

$(VIEWS)/$(TOP).%.lib $(VIEWS)/$(TOP).%.timing.txt: $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb $(VIEWS_SPEF) \
  $(VIEWS_WORK)/$(TOP).%.views.sdc
	@$(call views_run,liberty.$*,VIEWS_PART=liberty VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/$(TOP).$*.views.sdc)

# The abstract and each timing model read back as the chip reads them, with
# the output slew limits of the model checked against the functional SDC.
READBACK_TECH_LEF = $(PLATFORM)/lef/$(call layout_value,$$flow(tech_lef))

$(VIEWS)/reports/readback.%.txt: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).%.lib $(VIEWS)/sdc/$(TOP).func.%.sdc \
  $(LAYOUT_STAMPS)/views_checks.sha
	@mkdir -p $(dir $@) $(VIEWS)/logs && echo 'views: read back $*' && \
	  { READBACK_TOP='$(TOP)' READBACK_DIR='$(VIEWS_WORK)/readback.$*' READBACK_TECH_LEF='$(READBACK_TECH_LEF)' \
	    READBACK_LEF='$(VIEWS)/$(TOP).lef' READBACK_LIB='$(VIEWS)/$(TOP).$*.lib' READBACK_SDC='$(VIEWS)/sdc/$(TOP).func.$*.sdc' \
	    $(call layout_run,scripts/views_readback.tcl,$(VIEWS)/logs/readback.$*.log) || \
	    { tail -30 $(VIEWS)/logs/readback.$*.log; exit 1; } ; }
	@$(call views_log_clean,$(VIEWS)/logs/readback.$*.log)
	@grep -q '^readback: done' $(VIEWS)/logs/readback.$*.log || { echo 'views: read-back of $* did not finish'; exit 1; }
	@grep '^readback:' $(VIEWS)/logs/readback.$*.log > $@

# layout and Vt by instance
$(VIEWS)/$(TOP).gds: $(LAYOUT_STAMPS)/views_gds.sha $(LAYOUT)/8_eco.odb
	@mkdir -p $(VIEWS)/logs && echo 'views: GDS' && $(call gds_merge,$(LAYOUT)/8_eco.def,$@,$(VIEWS)/logs/merge_gds.log)

$(VIEWS)/$(TOP).vt_instances.txt.gz $(VIEWS)/$(TOP).vt_summary.txt &: $(LAYOUT_STAMPS)/views_vt.sha $(LAYOUT)/8_eco.odb $(VIEWS)/$(TOP).gds
	@echo 'views: Vt by instance' && $(PYTHON) scripts/vt_report.py $(LAYOUT)/8_eco.def $(VIEWS)/$(TOP).gds \
	  --listing $(VIEWS)/$(TOP).vt_instances.txt.gz --summary $(VIEWS)/logs/vt_summary.txt > /dev/null || \
	  { cat $(VIEWS)/logs/vt_summary.txt; exit 1; }
	@cp $(VIEWS)/logs/vt_summary.txt $(VIEWS)/$(TOP).vt_summary.txt

# The manifest comes last and names the database and commit behind the views.
$(VIEWS)/MANIFEST.txt: $(VIEWS_FILES) scripts/views_manifest.py FORCE
	@$(PYTHON) scripts/views_manifest.py --views $(VIEWS) --stage $(LAYOUT)/$(VIEWS_STAGE).odb \
	  --stamp $(LAYOUT_STAMPS)/eco.sha --release '$(RELEASE)' --out $@ $(VIEWS_FILES) \
	  $(foreach case,$(VIEWS_CASES),--note 'sdc/$(TOP).$(case).sdc=port delays hold the clock arrival of corner $(call views_corner,$(case)) and serve that corner alone') \
	  --note '$(TOP).*.spef=ASAP7 has one set of extraction rules, so every corner holds the same parasitics' \
	  --note '$(TOP).*.lib=mode func, written from the hand-off SDC without set_driving_cell'

# picture of the final routed design, for the README
route-picture: $(LAYOUT)/route.png

$(LAYOUT)/route.png: $(LAYOUT)/8_eco.odb scripts/route_picture.tcl
	@PLATFORM='$(PLATFORM)' PICTURE_DEF='$(LAYOUT)/8_eco.def' PICTURE_PNG='$@' PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) scripts/route_picture.tcl > $(LAYOUT)/logs/route_picture.log 2>&1 || \
	  { tail -20 $(LAYOUT)/logs/route_picture.log; exit 1; }

# keep-out of the final DEF
check-keepout: $(LAYOUT)/8_eco.odb
	$(call keepout_check,$(LAYOUT)/8_eco.def)
