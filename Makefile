# Jhelum-FSB build. Tool names, commands and options live in tools/tools.mk;
# this file only says what depends on what.

BUILD ?= build
PLATFORM ?= $(BUILD)/platform/asap7_noslvt
THREADS ?= 4
DESIGN ?= design.json
SYNTH_DIR ?= $(BUILD)/synth
STAMPS ?= $(BUILD)/stamps

include tools/tools.mk

.PHONY: all platform synth clean FORCE
.DELETE_ON_ERROR:

all: synth

# Each stage has a stamp that holds a hash of its inputs' contents and of its
# command. The stamp is rewritten only when that hash changes, so a stage
# reruns when an input's content changes, never for a date alone.

# technology set-up
platform: $(PLATFORM)/MANIFEST.txt

$(STAMPS)/platform.sha: FORCE
	@$(call content_stamp,$@,tech/make_platform.py $(KIT_FILES),$(PLATFORM_CMD))

$(PLATFORM)/MANIFEST.txt: $(STAMPS)/platform.sha
	@$(PLATFORM_CMD)

# synthesis
synth: $(SYNTH_DIR)/$(TOP).synth.v

$(STAMPS)/synth.sha: $(STAMPS)/platform.sha FORCE
	@$(call content_stamp,$@,$(STAMPS)/platform.sha $(DESIGN) $(DESIGN_FILES) $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_CMD))

$(SYNTH_DIR)/$(TOP).synth.v: $(STAMPS)/synth.sha | $(PLATFORM)/MANIFEST.txt
	@$(SYNTH_CMD)

clean:
	rm -rf $(PLATFORM) $(SYNTH_DIR) $(STAMPS)
