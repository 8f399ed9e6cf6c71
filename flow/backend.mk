# Layout of jhelum_fsb after placement: clock tree and routing. Included
# by the Makefile after flow/flow.mk; tool options come from
# tools/backend.mk.

include tools/backend.mk

BACKEND_ENV = $(LAYOUT_ENV) CTS_ARGS='$(CTS_ARGS)'
BACKEND_TCL = flow/backend_common.tcl flow/backend_settings.tcl flow/common.tcl flow/settings.tcl
backend_settings = $(shell tclsh flow/backend_settings.tcl $(1))

.PHONY: cts route route-picture check-keepout

cts: $(LAYOUT)/5_cts.odb
route: $(LAYOUT)/6_route.odb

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

# picture of the routed design
route-picture: $(LAYOUT)/route.png

$(LAYOUT)/route.png: $(LAYOUT)/6_route.odb scripts/route_picture.tcl
	@PLATFORM='$(PLATFORM)' PICTURE_DEF='$(LAYOUT)/6_route.def' PICTURE_PNG='$@' PICTURE_WIDTH=1200 \
	  $(PICTURE_RUN) scripts/route_picture.tcl > $(LAYOUT)/logs/route_picture.log 2>&1 || \
	  { tail -20 $(LAYOUT)/logs/route_picture.log; exit 1; }

# keep-out of the routed DEF
check-keepout: $(LAYOUT)/6_route.odb
	$(call keepout_check,$(LAYOUT)/6_route.def)
