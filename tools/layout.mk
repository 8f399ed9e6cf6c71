# Layout tool and its command lines, included by flow/flow.mk.

LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8

# $(call layout_run,SCRIPT,LOG): one stage script in a fresh session, with
# its time and peak memory in LOG.time.
layout_run = $(TIME) -f '%e s, %M KB' -o $(2).time \
  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Pictures come from OpenROAD's viewer, which reads the DEF.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
