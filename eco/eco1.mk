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
	@$(call content_stamp,$@,$(ECO1_PATCHES) $(ECO1_FROZEN) scripts/eco_design.py,eco1 sources)

$(ECO1_DESIGN): $(ECO1_STAMPS)/src.sha
	@echo 'eco1: patched copy in $(ECO1_SRC)'
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb tests model design.json $(ECO1_SRC)/
	@find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO1_PATCHES); do \
	  out=`patch -d $(ECO1_SRC) -p1 -F 0 -N --no-backup-if-mismatch -r - < $$patch 2>&1`; status=$$?; \
	  if [ $$status -ne 0 ] || printf '%s\n' "$$out" | grep -q 'offset\|fuzz\|FAILED\|ignored\|malformed'; then \
	    printf '%s\n' "$$out"; echo "eco1: $$patch does not apply exactly"; rm -rf $(ECO1_SRC); exit 1; \
	  fi; \
	  echo "eco1: applied $$patch (`grep -c '^+++ ' $$patch` files)"; \
	done
	@$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json --root $(ECO1_SRC) --out $@

# synthesis of the patched copy with the frozen synthesis script
eco1-synth: $(ECO1_SYNTH)/$(TOP).synth.v

$(ECO1_SYNTH)/$(TOP).synth.v: $(ECO1_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_SYNTH) STAMPS=$(ECO1_STAMPS)

include flow/eco1.mk
