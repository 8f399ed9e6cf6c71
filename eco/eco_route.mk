# Routing of listed nets with every other wire held, for the ECOs after
# release 1.2. An ECO's makefile includes this file and calls the function
# from the rule of its routed DEF.

# $(call eco_route_held,PATCHED_DEF,NETS,OUT_DEF,REPORTS[,OUT_ODB]): routes
# the nets named in the file NETS (one a line) on PATCHED_DEF and writes
# OUT_DEF, and OUT_ODB if given. Two fresh sessions run: the routing in a
# scratch database with the splice and comparison, then the check of the
# whole spliced block for opens and router markers, which alone puts OUT_DEF
# in place. Logs, time and
# peak memory go to REPORTS/eco_route.log and eco_route_check.log (.time),
# and the figures to REPORTS/eco_route_summary.txt.
eco_route_env = LAYOUT_DIR='$(patsubst %/,%,$(dir $(3)))' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' \
  LAYOUT_SDC='$(LAYOUT_SDC)' PYTHON='$(PYTHON)' ECO_ROUTE_DEF='$(1)' ECO_ROUTE_NETS='$(2)' \
  ECO_ROUTE_OUT='$(3)' ECO_ROUTE_REPORTS='$(4)' ECO_ROUTE_ODB='$(5)'
eco_route_step = { $(call eco_route_env,$(1),$(2),$(3),$(4),$(5)) ECO_ROUTE_STEP=$(6) \
    $(call layout_run,flow/eco_route_held.tcl,$(4)/$(7).log) || \
    { tail -30 $(4)/$(7).log; exit 1; } ; } && \
  echo "$(7): `cat $(4)/$(7).log.time`"
eco_route_held = mkdir -p $(4) && rm -f $(3) && echo 'eco_route: $(2) on $(1)' && \
  $(call eco_route_step,$(1),$(2),$(3),$(4),$(5),route,eco_route) && \
  $(call eco_route_step,$(1),$(2),$(3),$(4),$(5),check,eco_route_check) && \
  cat $(4)/eco_route_summary.txt

# What the stage's result depends on besides its inputs, for an ECO's
# content stamp
ECO_ROUTE_FILES = flow/eco_route_held.tcl scripts/eco_route_def.py scripts/eco_route_splice.py \
  scripts/eco_route_compare.py scripts/eco_route_opens.py $(BACKEND_TCL) $(LAYOUT_SDC)
eco_route_settings = $(call layout_settings,flow) $(call backend_settings,corners route)

# The stage on files named on the command line:
# make eco-route-held HELD_DEF=PATCHED.def HELD_NETS=NETS.txt HELD_OUT=OUT.def [HELD_REPORTS=DIR] [HELD_ODB=OUT.odb]
HELD_REPORTS ?= $(dir $(HELD_OUT))reports

.PHONY: eco-route-held

eco-route-held:
	@test -n '$(HELD_DEF)' -a -n '$(HELD_NETS)' -a -n '$(HELD_OUT)' || \
	  { echo 'eco-route-held: HELD_DEF, HELD_NETS and HELD_OUT must be given'; exit 1; }
	@$(call eco_route_held,$(HELD_DEF),$(HELD_NETS),$(HELD_OUT),$(HELD_REPORTS),$(HELD_ODB))
