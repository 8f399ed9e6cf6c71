# Layout of ECO 1 on the signed-off database of release 1.1 (build/layout/8_eco),
# included from eco/eco1.mk. Each stage runs in a fresh layout session and
# leaves its checkpoint under $(ECO1_LAYOUT).

ECO1_LAYOUT ?= $(ECO1)/layout
ECO1_NETLIST = $(ECO1_SYNTH)/$(TOP).synth.v
ECO1_STAMPS_LAYOUT = $(ECO1_LAYOUT)/eco1_stamps
ECO1_ANALYSIS = $(ECO1)/netlist
ECO1_ENV = LAYOUT_DIR='$(ECO1_LAYOUT)' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' \
  LAYOUT_NETLIST='$(ECO1_NETLIST)' LAYOUT_SDC='$(LAYOUT_SDC)' CTS_ARGS='$(CTS_ARGS)' ECO1_REPAIR_ARGS='$(ECO1_REPAIR_ARGS)' \
  ECO1_DIR='$(ECO1)' ECO1_START='$(LAYOUT)/8_eco.odb' ECO1_ROUTE_FROM='$(ECO1_ROUTE_FROM)'
ECO1_TCL = flow/eco1_settings.tcl flow/eco1_procs.tcl $(BACKEND_TCL)
eco1_settings = $(shell ECO1_REPAIR_ARGS='$(ECO1_REPAIR_ARGS)' tclsh flow/eco1_settings.tcl $(1))

.PHONY: eco1 eco1-analysis eco1-netlist eco1-place eco1-clock eco1-repair eco1-route eco1-ports eco1-finish eco1-keepout

eco1: eco1-finish
eco1-analysis: $(ECO1_ANALYSIS)/patch.txt
eco1-netlist: $(ECO1_LAYOUT)/1_netlist.odb
eco1-place: $(ECO1_LAYOUT)/2_place.odb
eco1-clock: $(ECO1_LAYOUT)/3_clock.odb
eco1-repair: $(ECO1_LAYOUT)/4_repair.odb
eco1-route: $(ECO1_LAYOUT)/6_eco_route.odb
eco1-ports: $(ECO1_LAYOUT)/7_ports.odb
eco1-finish: $(ECO1_LAYOUT)/8_eco.gds

# $(call eco1_stage,NAME,SCRIPT): one stage in a fresh session
eco1_stage = mkdir -p $(ECO1_LAYOUT)/logs && echo 'eco1: $(1)' && \
  { $(ECO1_ENV) $(call layout_run,$(2),$(ECO1_LAYOUT)/logs/$(1).log) || \
    { tail -30 $(ECO1_LAYOUT)/logs/$(1).log; exit 1; } ; } && \
  echo "$(1): `cat $(ECO1_LAYOUT)/logs/$(1).log.time`"

# The start stamp hashes the content of the start DEF and the ECO netlist,
# so that a rebuilt release 1.1 or a new patch reruns the whole chain.
$(ECO1_STAMPS_LAYOUT)/start.sha: $(ECO1_STAMPS)/start.sha FORCE | $(ECO1_NETLIST)
	@$(call content_stamp,$@,$< $(LAYOUT)/8_eco.def $(ECO1_NETLIST) $(SYNTH_DIR)/$(TOP).synth.v,eco1 start)

# Analysis of the two netlists: the patch and the estimate of the change
ECO1_ANALYSIS_LIBS = $(filter %.lib %.lib.gz,$(SYNTH_LIBS))
ECO1_ANALYSIS_MODULES = u_apb. u_cdc. u_hold_counter. u_apb_reset_sync. apb_
ECO1_ANALYSIS_CMD = mkdir -p $(ECO1_ANALYSIS) && $(PYTHON) scripts/eco1_netlist.py \
  --old $(SYNTH_DIR)/$(TOP).synth.v --new $(ECO1_NETLIST) $(addprefix --lib ,$(ECO1_ANALYSIS_LIBS)) \
  $(addprefix --module ,$(ECO1_ANALYSIS_MODULES)) --patch $(ECO1_ANALYSIS)/patch.txt \
  --report $(ECO1_ANALYSIS)/report.txt --estimate $(ECO1)/estimate.txt

$(ECO1_STAMPS_LAYOUT)/analysis.sha: $(ECO1_STAMPS_LAYOUT)/start.sha FORCE
	@$(call content_stamp,$@,$< scripts/eco1_netlist.py,$(ECO1_ANALYSIS_CMD))

$(ECO1_ANALYSIS)/patch.txt: $(ECO1_STAMPS_LAYOUT)/analysis.sha
	@echo 'eco1: netlist analysis'
	@$(ECO1_ANALYSIS_CMD)
	@cat $(ECO1)/estimate.txt

# netlist
NETLIST1_CMD = $(call eco1_stage,netlist,flow/eco1_netlist.tcl)

$(ECO1_STAMPS_LAYOUT)/netlist.sha: $(ECO1_STAMPS_LAYOUT)/analysis.sha FORCE
	@$(call content_stamp,$@,$< flow/eco1_netlist.tcl $(ECO1_TCL),\
	  $(call layout_settings,flow scan) $(call eco1_settings,netlist) $(NETLIST1_CMD))

$(ECO1_LAYOUT)/1_netlist.odb: $(ECO1_STAMPS_LAYOUT)/netlist.sha $(ECO1_ANALYSIS)/patch.txt
	@$(NETLIST1_CMD)
	@grep '^eco1: added' $(ECO1_LAYOUT)/logs/netlist.log

# placement of the new cells
PLACE1_CMD = $(call eco1_stage,place,flow/eco1_place.tcl)

$(ECO1_STAMPS_LAYOUT)/place.sha: $(ECO1_STAMPS_LAYOUT)/netlist.sha FORCE
	@$(call content_stamp,$@,$< flow/eco1_place.tcl $(ECO1_TCL),\
	  $(call layout_settings,flow floorplan) $(call backend_settings,finish) $(call eco1_settings,netlist place) $(PLACE1_CMD))

$(ECO1_LAYOUT)/2_place.odb: $(ECO1_STAMPS_LAYOUT)/place.sha $(ECO1_LAYOUT)/1_netlist.odb
	@$(PLACE1_CMD)
	@$(call keepout_check,$(ECO1_LAYOUT)/2_place.def)

# clock and scan
CLOCK1_CMD = $(call eco1_stage,clock,flow/eco1_clock.tcl)

$(ECO1_STAMPS_LAYOUT)/clock.sha: $(ECO1_STAMPS_LAYOUT)/place.sha FORCE
	@$(call content_stamp,$@,$< flow/eco1_clock.tcl $(LAYOUT)/scan_chains_tree.txt $(ECO1_TCL) $(LAYOUT_SDC_FILES),\
	  $(call layout_settings,flow scan) $(call backend_settings,corners cts) $(call eco1_settings,place clock) $(CLOCK1_CMD))

$(ECO1_LAYOUT)/3_clock.odb: $(ECO1_STAMPS_LAYOUT)/clock.sha $(ECO1_LAYOUT)/2_place.odb
	@$(CLOCK1_CMD)
	@cat $(ECO1_LAYOUT)/reports/eco1_clock.txt

# repair of the changed nets
REPAIR1_CMD = $(call eco1_stage,repair,flow/eco1_repair.tcl)

$(ECO1_STAMPS_LAYOUT)/repair.sha: $(ECO1_STAMPS_LAYOUT)/clock.sha FORCE
	@$(call content_stamp,$@,$< flow/eco1_repair.tcl $(ECO1_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners route eco) $(call eco1_settings,place repair) $(REPAIR1_CMD))

$(ECO1_LAYOUT)/4_repair.odb: $(ECO1_STAMPS_LAYOUT)/repair.sha $(ECO1_LAYOUT)/3_clock.odb
	@$(REPAIR1_CMD)

# A stage between repair and routing (5_*) reads 4_repair and names its own
# checkpoint here, with its stamp in ECO1_ROUTE_STAMP; routing then starts
# from it. Routing takes the nets of every cell tagged as new (tag_new and
# tag_cells_since in flow/eco1_procs.tcl) and every net left without a
# wire, so such a stage tags the cells it adds.
ECO1_ROUTE_FROM ?= 4_repair
ECO1_ROUTE_STAMP ?= $(ECO1_STAMPS_LAYOUT)/repair.sha

# incremental routing
ROUTE1_CMD = $(call eco1_stage,route,flow/eco1_route.tcl)

$(ECO1_STAMPS_LAYOUT)/route.sha: $(ECO1_ROUTE_STAMP) FORCE
	@$(call content_stamp,$@,$< flow/eco1_route.tcl $(ECO1_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners route finish) $(call eco1_settings,place repair route) $(ROUTE1_CMD))

$(ECO1_LAYOUT)/6_eco_route.odb: $(ECO1_STAMPS_LAYOUT)/route.sha $(ECO1_LAYOUT)/$(ECO1_ROUTE_FROM).odb
	@$(ROUTE1_CMD)
	@cat $(ECO1_LAYOUT)/reports/eco1_summary.txt $(ECO1_LAYOUT)/reports/eco1_notes.txt

# port budgets under the hand-off SDC, mended in place on the routed change
PORTS1_CMD = mkdir -p $(ECO1_LAYOUT)/logs && echo 'eco1: ports' && \
  { $(ECO1_ENV) ECO1_PORTS_IN='$(ECO1_LAYOUT)/6_eco_route.odb' ECO1_PORTS_ODB='$(ECO1_LAYOUT)/7_ports.odb' \
    ECO1_PORTS_DEF='$(ECO1_LAYOUT)/7_ports.def' ECO1_PORTS_REPORTS='$(ECO1_LAYOUT)/reports' \
    $(call layout_run,flow/eco1_ports.tcl,$(ECO1_LAYOUT)/logs/ports.log) || \
    { tail -30 $(ECO1_LAYOUT)/logs/ports.log; exit 1; } ; } && \
  echo "ports: `cat $(ECO1_LAYOUT)/logs/ports.log.time`"
eco1_ports_settings = $(shell tclsh flow/eco1_ports_settings.tcl)

$(ECO1_STAMPS_LAYOUT)/ports.sha: $(ECO1_STAMPS_LAYOUT)/route.sha FORCE
	@$(call content_stamp,$@,$< flow/eco1_ports.tcl flow/eco1_ports_settings.tcl $(ECO1_TCL) $(LAYOUT_SDC_FILES),\
	  $(call backend_settings,corners route finish) $(eco1_ports_settings) $(PORTS1_CMD))

$(ECO1_LAYOUT)/7_ports.odb: $(ECO1_STAMPS_LAYOUT)/ports.sha $(ECO1_LAYOUT)/6_eco_route.odb
	@$(PORTS1_CMD)
	@cat $(ECO1_LAYOUT)/reports/eco1_ports_summary.txt

# finish: the ECO's database, its figures against the start, and the GDS
# by the release's merge. $(ECO1_LAYOUT)/8_eco.def and 8_eco.gds are what
# an ECO sign-off configuration names as files.def and files.gds.
FINISH1_CMD = $(call eco1_stage,finish,flow/eco1_finish.tcl)
ECO1_FIGURES_CMD = $(PYTHON) scripts/eco1_figures.py --start $(LAYOUT)/8_eco.def --final $(ECO1_LAYOUT)/8_eco.def \
  --start-chains $(LAYOUT)/scan_chains_tree.txt --chains $(ECO1_LAYOUT)/scan_chains_tree.txt \
  --fillers '$(call layout_value,$$finish(fillers))' --out $(ECO1_LAYOUT)/reports/eco1_figures.txt

$(ECO1_STAMPS_LAYOUT)/finish.sha: $(ECO1_STAMPS_LAYOUT)/ports.sha FORCE
	@$(call content_stamp,$@,$< flow/eco1_finish.tcl flow/merge_gds.py scripts/eco1_figures.py $(ECO1_TCL),\
	  $(call backend_settings,finish) $(FINISH1_CMD) $(ECO1_FIGURES_CMD) $(call gds_merge,D,G,L))

$(ECO1_LAYOUT)/8_eco.odb: $(ECO1_STAMPS_LAYOUT)/finish.sha $(ECO1_LAYOUT)/7_ports.odb
	@$(FINISH1_CMD)
	@$(call keepout_check,$(ECO1_LAYOUT)/8_eco.def)
	@$(ECO1_FIGURES_CMD)

$(ECO1_LAYOUT)/8_eco.gds: $(ECO1_LAYOUT)/8_eco.odb
	@echo 'eco1: GDS merge' && $(call gds_merge,$(ECO1_LAYOUT)/8_eco.def,$@,$(ECO1_LAYOUT)/logs/merge_gds.log)
	@tail -1 $(ECO1_LAYOUT)/logs/merge_gds.log

eco1-keepout: $(ECO1_LAYOUT)/8_eco.odb
	$(call keepout_check,$(ECO1_LAYOUT)/8_eco.def)
