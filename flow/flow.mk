# Layout of jhelum_fsb up to placement. Included by the Makefile after
# tools/tools.mk; commands and options come from tools/layout.mk.

include tools/layout.mk

LAYOUT ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).synth.v
LAYOUT_SDC ?= constraints/$(TOP).func.sdc
LAYOUT_SDC_FILES = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LAYOUT_STAMPS = $(LAYOUT)/stamps
LAYOUT_ENV = LAYOUT_DIR='$(LAYOUT)' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' \
  LAYOUT_NETLIST='$(LAYOUT_NETLIST)' LAYOUT_SDC='$(LAYOUT_SDC)'

.PHONY: layout floorplan scan pdn place check-floorplan layout-picture

layout: place check-floorplan layout-picture
floorplan: $(LAYOUT)/1_floorplan.odb
scan: $(LAYOUT)/2_scan.odb
pdn: $(LAYOUT)/3_pdn.odb
place: $(LAYOUT)/4_place.odb

# $(call layout_stage,NAME,SCRIPT): run one stage, show the log's end if it fails
layout_stage = mkdir -p $(LAYOUT)/logs && echo 'layout: $(1)' && \
  { $(LAYOUT_ENV) $(call layout_run,$(2),$(LAYOUT)/logs/$(1).log) || \
    { tail -30 $(LAYOUT)/logs/$(1).log; exit 1; } ; } && \
  echo "$(1): `cat $(LAYOUT)/logs/$(1).log.time`"

# A stage's stamp hashes its inputs, the settings of the stages that it
# reads, the stamp of the stage before and its command. The stage reruns
# only when that hash changes, and every later stage with it.
layout_settings = $(shell tclsh flow/settings.tcl $(1))

# Stage scripts. A grade of its own gives a script of its own for a stage
# whose settings differ, which reads the project's stage script with the
# grade's settings on top; LAYOUT_GRADE_FILES are the files that such
# scripts share. Both are hashed into the stamps beside the project's script.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
SCAN_SCRIPT ?= flow/scan_swap.tcl
PDN_SCRIPT ?= flow/pdn.tcl
PLACE_SCRIPT ?= flow/place.tcl
LAYOUT_GRADE_FILES ?=
grade_files = $(filter-out $(1),$(2)) $(LAYOUT_GRADE_FILES)

# floorplan
FLOORPLAN_CMD = $(call layout_stage,floorplan,$(FLOORPLAN_SCRIPT))

$(LAYOUT_STAMPS)/floorplan.sha: $(STAMPS)/platform.sha FORCE | $(LAYOUT_NETLIST)
	@$(call content_stamp,$@,$< $(LAYOUT_NETLIST) flow/floorplan.tcl flow/common.tcl $(call grade_files,flow/floorplan.tcl,$(FLOORPLAN_SCRIPT)),\
	  $(call layout_settings,flow floorplan scan) $(FLOORPLAN_CMD))

$(LAYOUT)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha | $(PLATFORM)/MANIFEST.txt
	@$(FLOORPLAN_CMD)

# scan swap
SCAN_CMD = $(call layout_stage,scan,$(SCAN_SCRIPT))

$(LAYOUT_STAMPS)/scan.sha: $(LAYOUT_STAMPS)/floorplan.sha FORCE
	@$(call content_stamp,$@,$< flow/scan_swap.tcl flow/common.tcl $(call grade_files,flow/scan_swap.tcl,$(SCAN_SCRIPT)),\
	  $(call layout_settings,flow scan) $(SCAN_CMD))

$(LAYOUT)/2_scan.odb: $(LAYOUT_STAMPS)/scan.sha $(LAYOUT)/1_floorplan.odb
	@$(SCAN_CMD)

# taps and power grid
PDN_CMD = $(call layout_stage,pdn,$(PDN_SCRIPT))

$(LAYOUT_STAMPS)/pdn.sha: $(LAYOUT_STAMPS)/scan.sha FORCE
	@$(call content_stamp,$@,$< flow/pdn.tcl flow/common.tcl $(call grade_files,flow/pdn.tcl,$(PDN_SCRIPT)),\
	  $(call layout_settings,flow floorplan pdn) $(PDN_CMD))

$(LAYOUT)/3_pdn.odb: $(LAYOUT_STAMPS)/pdn.sha $(LAYOUT)/2_scan.odb
	@$(PDN_CMD)

# placement, scan stitching and repair
PLACE_CMD = $(call layout_stage,place,$(PLACE_SCRIPT))

$(LAYOUT_STAMPS)/place.sha: $(LAYOUT_STAMPS)/pdn.sha FORCE
	@$(call content_stamp,$@,$< flow/place.tcl flow/scan_stitch.tcl flow/netlist_procs.tcl flow/common.tcl flow/backend_common.tcl \
	  flow/backend_settings.tcl $(LAYOUT_SDC_FILES) $(call grade_files,flow/place.tcl,$(PLACE_SCRIPT)),$(call layout_settings,flow floorplan scan pdn place) $(PLACE_CMD))

$(LAYOUT)/4_place.odb: $(LAYOUT_STAMPS)/place.sha $(LAYOUT)/3_pdn.odb
	@$(PLACE_CMD)
	@cat $(LAYOUT)/reports/place_timing.txt

# floorplan and scan targets, on the placed DEF
check-floorplan: $(LAYOUT)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT)/4_place.def --start-def $(LAYOUT)/2_scan.def \
	  --platform $(PLATFORM) --chains $(LAYOUT)/scan_chains.txt

# picture for the README
layout-picture: $(LAYOUT)/place.png

$(LAYOUT)/place.png: $(LAYOUT)/4_place.odb scripts/layout_picture.tcl
	@PLATFORM='$(PLATFORM)' PICTURE_DEF='$(LAYOUT)/4_place.def' PICTURE_PNG='$@' PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(LAYOUT)/logs/picture.log 2>&1 || \
	  { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }
