# Release 1.3's final database timed with the 1.10 GHz grade's constraints,
# both modes at SS and FF, and its failing setup endpoints sorted by class.
# It reads ECO 3's finished layout and views and never builds them.

# Each parasitics source gets a folder of its own under $(BUILD)/grade/start.
GRADE_START_RUN ?= views
GRADE_START = $(BUILD)/grade/start/$(GRADE_START_RUN)
GRADE_START_SDC ?= constraints/1100mhz
GRADE_START_DB = $(ECO3_LAYOUT)/8_eco.odb
GRADE_START_MODES = func shift
GRADE_START_CORNERS = ss ff

# The views' extraction by default. A sign-off run's own (its
# parasitics/SS.spef and FF.spef) can be given here instead, with
# GRADE_START_RUN naming the folder.
GRADE_START_SPEF_ss ?= $(ECO3_VIEWS)/$(TOP).ss.spef
GRADE_START_SPEF_ff ?= $(ECO3_VIEWS)/$(TOP).ff.spef

# $(call grade_start_run,MODE,CORNER)
grade_start_run = echo 'grade start: $(1) at $(2)' && \
  { LAYOUT_DIR='$(GRADE_START)' PLATFORM='$(PLATFORM)' LAYOUT_TOP='$(TOP)' \
    GRADE_DB='$(GRADE_START_DB)' GRADE_SPEF='$(GRADE_START_SPEF_$(2))' \
    GRADE_SDC='$(GRADE_START_SDC)/$(TOP).$(1).sdc' GRADE_CORNER=$(2) GRADE_OUT='$(GRADE_START)/$(1).$(2)' \
    $(call layout_run,scripts/grade_start_timing.tcl,$(GRADE_START)/logs/$(1).$(2).log) || \
    { tail -30 $(GRADE_START)/logs/$(1).$(2).log; exit 1; } ; } && \
  test -s $(GRADE_START)/$(1).$(2).summary.txt

.PHONY: grade-start-timing

grade-start-timing:
	@for file in $(GRADE_START_DB) $(GRADE_START_SPEF_ss) $(GRADE_START_SPEF_ff); do \
	  test -f $$file || { echo "grade start: no $$file"; exit 1; }; \
	done
	@rm -rf $(GRADE_START) && mkdir -p $(GRADE_START)/logs
	@$(foreach mode,$(GRADE_START_MODES),$(foreach corner,$(GRADE_START_CORNERS),\
	  $(call grade_start_run,$(mode),$(corner)) && )) true
	@$(PYTHON) scripts/grade_classes.py $(GRADE_START)/func.ss.setup.tsv \
	  --summary $(GRADE_START)/func.ss.summary.txt > $(GRADE_START)/classes.txt
	@for run in $(foreach mode,$(GRADE_START_MODES),$(foreach corner,$(GRADE_START_CORNERS),$(mode).$(corner))); do \
	  echo "$$run:"; grep -v '^#' $(GRADE_START)/$$run.summary.txt; \
	done
	@cat $(GRADE_START)/classes.txt
