# ECO 1 (release 1.2, the ingress hold counter) on the signed-off database of
# release 1.1. The frozen sources stay as they are: make copies rtl/, tb/,
# tests/, model/ and design.json under $(ECO1)/src and applies the patches of
# eco/ to the copy. A patch that does not apply exactly (fuzz, offset or a
# rejected hunk) stops the build.

ECO1 ?= $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_DESIGN = $(ECO1)/design.json
ECO1_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tests.patch)
ECO1_FROZEN := design.json $(shell find rtl tb tests model -type f -not -name '*.pyc' | LC_ALL=C sort)
ECO1_STAMPS = $(ECO1)/stamps
ECO1_SYNTH = $(ECO1)/synth

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_DESIGN)

$(ECO1_STAMPS)/src.sha: FORCE
	@$(call content_stamp,$@,$(ECO1_PATCHES) $(ECO1_FROZEN) scripts/eco_design.py scripts/eco_apply.sh,eco1 sources)

$(ECO1_DESIGN): $(ECO1_STAMPS)/src.sha
	@echo 'eco1: patched copy in $(ECO1_SRC)'
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb tests model design.json $(ECO1_SRC)/
	@find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@sh scripts/eco_apply.sh eco1 $(ECO1_SRC) $(ECO1_PATCHES) || { rm -rf $(ECO1_SRC); exit 1; }
	@$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json --root $(ECO1_SRC) --out $@

# synthesis of the patched copy with the frozen synthesis script
eco1-synth: $(ECO1_SYNTH)/$(TOP).synth.v

# The sub-make's own synthesis rule makes this file there.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH))
$(ECO1_SYNTH)/$(TOP).synth.v: $(ECO1_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_SYNTH) STAMPS=$(ECO1_STAMPS)
endif

# The start: release 1.1's final database as make rebuilds it, which must be
# byte for byte that of run r16 (the digest in eco/release_1.1.sha256, made
# with THREADS=8 and LAYOUT_THREADS=8, since the placer's and router's results
# follow the thread count).
ECO1_START = $(LAYOUT)/8_eco.def
ECO1_START_DIGEST = eco/release_1.1.sha256

.PHONY: eco1-start

eco1-start: $(ECO1_STAMPS)/start.sha

$(ECO1_STAMPS)/start.sha: $(LAYOUT)/8_eco.odb $(ECO1_START_DIGEST)
	@mkdir -p $(dir $@)
	@expected=`cut -d' ' -f1 $(ECO1_START_DIGEST)`; actual=`$(SHA256) $(ECO1_START) | cut -d' ' -f1`; \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "eco1: $(ECO1_START) ($$actual) is not release 1.1's database ($$expected)"; exit 1; \
	fi; \
	echo "eco1: start $(ECO1_START) is release 1.1's database, sha256 $$actual"; \
	echo "$$actual  $(ECO1_START)" > $@

# The change's layout stages. The sub-make of the change's own checks and
# views (eco/eco1_signoff.mk) points release 1.1's layout folder at the
# change's, where both would name the same checkpoints, so it reads
# release 1.1's rules alone.
ECO1_LAYOUT ?= $(ECO1)/layout
ifneq ($(LAYOUT),$(ECO1_LAYOUT))
include flow/eco1.mk
endif
