# Tools, commands and options of the Jhelum-FSB flow, included by the Makefile.

PYTHON ?= python3
GATESYN ?= gatesyn
SHA256 ?= sha256sum
TIME ?= /usr/bin/time

# $(call content_stamp,STAMP,FILES,TEXT): hash the files' contents and the
# text into STAMP, and leave STAMP untouched when the hash is unchanged. The
# new hash goes to a file of the shell's own, since two makes running side
# by side (CI's) may both judge a shared stamp such as the platform's.
content_stamp = mkdir -p $(dir $(1)) && \
  { $(SHA256) $(2) && printf '%s\n' '$(subst ','\'',$(3))'; } | $(SHA256) > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

# design.json, read once; empty where the file is missing
DESIGN_PY = import json, sys; d = json.load(open(sys.argv[1])); k = sys.argv[2]; \
  v = [d["reset"]["port"]] + [r["port"] for r in d.get("more_resets") or []] if k == "resets" and d.get("reset") else d.get(k) or ""; \
  print(" ".join(v) if isinstance(v, list) else v)
design_key = $(shell $(PYTHON) -c '$(DESIGN_PY)' $(DESIGN) $(1) 2>/dev/null)
TOP := $(call design_key,top)
DESIGN_FILES := $(call design_key,files)
RESETS := $(call design_key,resets)

# technology set-up from the installed kit
FLOW_HOME ?= /opt/orfs/flow
KIT ?= $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(shell find $(KIT) -type f | LC_ALL=C sort)
PLATFORM_CMD = $(PYTHON) tech/make_platform.py --kit $(KIT) --out $(PLATFORM)

# synthesis: slow corner, RVT and LVT, the SRAM last (the first Liberty sets the units)
LIB_DIR = $(PLATFORM)/lib/NLDM
SYNTH_LIBS = $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/fakeregfile_128x64.lef

# The layout's list (flow/settings.tcl) less ICG, kept by hand: synthesis
# infers no clock gates, and the RTL's own gates are kept as instantiated.
# xp33 is allowed here too, because the netlist then routed with 2.1% less
# cell area and more setup and hold slack than with xp33 in repair alone.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp5_ASAP7* *xp67_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
  SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# a leakier twin counts as this share larger (see tools/README.rst)
SYNTH_LEAK_PRICE ?= 1.0

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SDC ?= constraints/$(TOP).func.sdc
SYNTH_SDC_FILES = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
# folders that the SDC may source from, besides its own
SYNTH_SDC_DIR ?= /opt/signoff

# inner stages that guide eqcheck (tools/eqcheck.mk); the netlist is the same without them
SYNTH_STAGES ?= $(SYNTH_DIR)/stages

SYNTH_CMD = test -n '$(TOP)' || { echo 'no top module: $(DESIGN) is missing or has no "top"'; exit 1; } ; \
  echo 'synthesis of $(TOP) into $(SYNTH_DIR)' && mkdir -p $(SYNTH_DIR) && \
  SYNTH_TOP='$(TOP)' SYNTH_FILES='$(DESIGN_FILES)' SYNTH_RESETS='$(RESETS)' \
  SYNTH_LIBS='$(strip $(SYNTH_LIBS))' SYNTH_LEFS='$(strip $(SYNTH_LEFS))' \
  SYNTH_RC='$(PLATFORM)/setRC.tcl' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
  SYNTH_OUT='$(SYNTH_DIR)' SYNTH_STAGES='$(SYNTH_STAGES)' SYNTH_THREADS='$(THREADS)' \
  $(TIME) -f 'synthesis: %e s, %M KB' -o $(SYNTH_DIR)/$(TOP).time.txt \
  $(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/$(TOP).synth.log 2>&1 || \
  { tail -30 $(SYNTH_DIR)/$(TOP).synth.log; rm -f $(SYNTH_DIR)/$(TOP).synth.v; exit 1; } ; \
  grep -h 'FLOW-040\|SDC-002\|Warning' $(SYNTH_DIR)/$(TOP).synth.log; \
  cat $(SYNTH_DIR)/$(TOP).time.txt $(SYNTH_DIR)/$(TOP).vt.txt
