# Layout of jhelum_fsb after placement: clock tree, routing, finish, the
# engineering change stage and the hand-off views. Included by the Makefile
# after flow/flow.mk; tool options come from tools/backend.mk.

include tools/backend.mk

VIEWS ?= $(BUILD)/views
BACKEND_ENV = $(LAYOUT_ENV) CTS_ARGS='$(CTS_ARGS)'
BACKEND_TCL = flow/backend_common.tcl flow/backend_settings.tcl flow/common.tcl flow/settings.tcl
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

keepout_check = $(PYTHON) scripts/check_keepout.py --def $(1)

# Each stamp hashes the stamp of the stage before, the scripts and settings
# that the stage reads and its command, as the placement stages do.

# clock tree and repair at both corners
CTS_CMD = $(call backend_stage,cts,flow/cts.tcl)

$(LAYOUT_STAMPS)/cts.sha: $(LAYOUT_STAMPS)/place.sha FORCE
	@$(call content_stamp,$@,$< flow/cts.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES),\
	  $(call layout_settings,flow floorplan scan) $(call backend_settings,corners cts) $(CTS_CMD))

$(LAYOUT)/5_cts.odb: $(LAYOUT_STAMPS)/cts.sha $(LAYOUT)/4_place.odb
	@$(CTS_CMD)
	@cat $(LAYOUT)/reports/cts_summary.txt $(LAYOUT)/reports/cts_hold_buffers.txt

# global and detailed routing
ROUTE_CMD = $(call backend_stage,route,flow/route.tcl)

$(LAYOUT_STAMPS)/route.sha: $(LAYOUT_STAMPS)/cts.sha FORCE
	@$(call content_stamp,$@,$< flow/route.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES),\
	  $(call layout_settings,flow floorplan scan) $(call backend_settings,corners cts route) $(ROUTE_CMD))

$(LAYOUT)/6_route.odb: $(LAYOUT_STAMPS)/route.sha $(LAYOUT)/5_cts.odb
	@$(ROUTE_CMD)
	@cat $(LAYOUT)/reports/route_summary.txt
	@$(call keepout_check,$(LAYOUT)/6_route.def)

# fill cells and the GDS
# The merge fails on a cell without layout unless the settings allow it,
# and on a via that the reader could not find in the LEF.
FINISH_CMD = $(call backend_stage,finish,flow/finish.tcl)
GDS_LEFS = $(addprefix $(PLATFORM)/lef/,$(call layout_value,[concat $$flow(tech_lef) $$flow(cell_lefs)]))
GDS_CELLS = $(addprefix $(PLATFORM)/gds/,$(call layout_value,$$finish(gds_cells)))
GDS_EMPTY = $(call layout_value,$$finish(gds_empty))
gds_merge = $(call gds_merge_run,-rd def_file='$(1)' -rd lyt='$(PLATFORM)/KLayout/asap7.lyt' \
  -rd lefs='$(GDS_LEFS)' -rd gds='$(GDS_CELLS)' -rd empty='$(GDS_EMPTY)' -rd top='$(TOP)' -rd out='$(2)',$(3)) || \
  { tail -20 $(3); rm -f $(2); exit 1; } ; \
  if grep -q 'Invalid via' $(3); then grep -m 5 'Invalid via' $(3); rm -f $(2); exit 1; fi

$(LAYOUT_STAMPS)/finish.sha: $(LAYOUT_STAMPS)/route.sha FORCE
	@$(call content_stamp,$@,$< flow/finish.tcl flow/merge_gds.py $(BACKEND_TCL),\
	  $(call layout_settings,flow floorplan scan pdn) $(call backend_settings,finish) $(FINISH_CMD) $(call gds_merge,D,G,L))

$(LAYOUT)/7_finish.odb: $(LAYOUT_STAMPS)/finish.sha $(LAYOUT)/6_route.odb
	@$(FINISH_CMD)

$(LAYOUT)/7_finish.gds: $(LAYOUT)/7_finish.odb
	@echo 'layout: GDS merge' && $(call gds_merge,$(LAYOUT)/7_finish.def,$@,$(LAYOUT)/logs/merge_gds.log)
	@tail -1 $(LAYOUT)/logs/merge_gds.log

# engineering change, or the finished database copied through
ECO_CMD = $(call backend_stage,eco,flow/eco.tcl)

$(LAYOUT_STAMPS)/eco.sha: $(LAYOUT_STAMPS)/finish.sha FORCE
	@$(call content_stamp,$@,$< flow/eco.tcl $(BACKEND_TCL) $(LAYOUT_SDC_FILES),\
	  $(call layout_settings,flow floorplan scan pdn) $(call backend_settings,corners cts route finish eco) $(ECO_CMD))

$(LAYOUT)/8_eco.odb: $(LAYOUT_STAMPS)/eco.sha $(LAYOUT)/7_finish.odb
	@$(ECO_CMD)
	@cat $(LAYOUT)/reports/eco_summary.txt
	@$(call keepout_check,$(LAYOUT)/8_eco.def)

# hand-off views
# Each corner's Liberty and SPEF come from a session of their own, and the
# Liberty from constraints without the driving cells of the ports.
VIEWS_CORNERS = $(call layout_value,$$views(corners))
VIEWS_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP).$(corner).lib $(VIEWS)/$(TOP).$(corner).spef) \
  $(addprefix $(VIEWS)/sdc/,$(notdir $(filter constraints/%,$(LAYOUT_SDC_FILES))))
VIEWS_ENV = $(BACKEND_ENV) VIEWS_DIR='$(VIEWS)' VIEWS_STAGE=8_eco VIEWS_SDC='$(VIEWS)/$(TOP).views.sdc'
views_run = mkdir -p $(VIEWS)/logs && echo 'views: $(1)' && \
  { $(VIEWS_ENV) $(2) $(call layout_run,flow/views.tcl,$(VIEWS)/logs/$(1).log) || \
    { tail -30 $(VIEWS)/logs/$(1).log; exit 1; } ; }

views: $(VIEWS_FILES)

$(LAYOUT_STAMPS)/views.sha: $(LAYOUT_STAMPS)/eco.sha FORCE
	@$(call content_stamp,$@,$< flow/views.tcl scripts/sdc_for_views.py $(BACKEND_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners finish views) $(call views_run,X,Y))

$(VIEWS)/$(TOP).views.sdc: $(LAYOUT_STAMPS)/views.sha
	@mkdir -p $(VIEWS) && $(PYTHON) scripts/sdc_for_views.py $(LAYOUT_SDC) --out $@

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef &: $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb
	@$(call views_run,netlist,VIEWS_PART=netlist)

$(VIEWS)/$(TOP).%.lib $(VIEWS)/$(TOP).%.spef: $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb $(VIEWS)/$(TOP).views.sdc
	@$(call views_run,$*,VIEWS_PART=corner VIEWS_CORNER=$*)

$(VIEWS)/$(TOP).gds: $(LAYOUT_STAMPS)/views.sha $(LAYOUT)/8_eco.odb
	@mkdir -p $(VIEWS)/logs && echo 'views: GDS' && $(call gds_merge,$(LAYOUT)/8_eco.def,$@,$(VIEWS)/logs/merge_gds.log)

$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@) && cp $< $@

# picture of the routed design
route-picture: $(LAYOUT)/route.png

$(LAYOUT)/route.png: $(LAYOUT)/6_route.odb scripts/route_picture.tcl
	@PLATFORM='$(PLATFORM)' PICTURE_DEF='$(LAYOUT)/6_route.def' PICTURE_PNG='$@' PICTURE_WIDTH=1200 \
	  $(PICTURE_RUN) scripts/route_picture.tcl > $(LAYOUT)/logs/route_picture.log 2>&1 || \
	  { tail -20 $(LAYOUT)/logs/route_picture.log; exit 1; }

# keep-out of the final DEF
check-keepout: $(LAYOUT)/8_eco.odb
	$(call keepout_check,$(LAYOUT)/8_eco.def)
