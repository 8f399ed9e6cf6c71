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
