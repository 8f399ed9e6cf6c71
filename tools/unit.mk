# Unit benches of tests/unit in poppy, on a patched copy of the sources
# (`make unit-benches`).

# The run list is read when make reads this file, so the copy's name must
# be known by then.
ifndef ECO3_SRC
$(error tools/unit.mk must be included after eco/eco3.mk)
endif

UNIT_SRC ?= $(ECO3_SRC)
UNIT_DIR ?= $(BUILD)/unit
UNIT_TIMEOUT ?= 120
UNIT_THREADS ?= 1
POPPY ?= poppy

# bench table
# Each bench is named after its file less _tb.sv and needs a pass line
# here, the last summary line that the bench prints when every test
# passed. A bench file with no entry fails the target, so a new bench is
# never skipped. The counts are pinned, so that a bench that loses a test
# fails as well.
unit_fsb_apb_files = -f tests/unit/fsb_apb.f
unit_fsb_apb_configs = default
unit_fsb_apb_pass = fsb_apb_tb: 16 passed, 0 failed

unit_fsb_drain_files = -f tests/unit/fsb_drain.f
unit_fsb_drain_configs = default
unit_fsb_drain_pass = fsb_drain_tb: 6 passed, 0 failed

unit_fsb_estimate_join_files = rtl/fsb_pkg.sv rtl/fsb_estimate_join.sv tests/unit/fsb_estimate_join_tb.sv
unit_fsb_estimate_join_configs = default
unit_fsb_estimate_join_pass = fsb_estimate_join_tb: 1 passed, 0 failed

# The CRC vectors are rebuilt by their generator and compared with the
# committed include as a run of their own.
unit_fsb_front_files = -f tests/unit/fsb_front.f
unit_fsb_front_options = -Itests/unit
unit_fsb_front_configs = vectors seed1 seed2 seed3
unit_fsb_front_pass = 8 passed, 0 failed
unit_fsb_front_vectors = tests/unit/fsb_front_crc_vectors.py tests/unit/fsb_front_crc_vectors.svh

unit_fsb_hh_tracker_files = rtl/fsb_pkg.sv rtl/fsb_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  rtl/fsb_hh_tracker.sv tests/unit/fsb_hh_tracker_tb.sv
unit_fsb_hh_tracker_configs = default
unit_fsb_hh_tracker_pass = fsb_hh_tracker_tb: 1 passed, 0 failed

# Both widths are instances of the one bench, so every run must also
# report the wraps of each.
unit_fsb_hold_counter_files = -f tests/unit/fsb_hold_counter.f
unit_fsb_hold_counter_configs = seed1 seed2 seed3
unit_fsb_hold_counter_pass = fsb_hold_counter_tb: 6 passed, 0 failed
unit_fsb_hold_counter_also = wraps [1-9][0-9]* at WIDTH 4 and [1-9][0-9]* at WIDTH 6$$

unit_fsb_merger_files = rtl/fsb_pkg.sv rtl/fsb_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  rtl/fsb_merger.sv tests/unit/fsb_merger_tb.sv
unit_fsb_merger_configs = default
unit_fsb_merger_pass = fsb_merger_tb: 1 passed, 0 failed

unit_fsb_row_files = -f tests/unit/fsb_row_tb.f
unit_fsb_row_configs = seed1 seed2 seed3 seed4
unit_fsb_row_pass = 10 passed, 0 failed

# Lines that fail a run even when the pass line is there: the benches'
# own reports, poppy's run-time and compile errors and the benches'
# watchdogs.
UNIT_ERRORS = ^(FAIL|MISS|ERROR|FATAL)\b|: error:|^%Error|time-out

# runs of the copy
UNIT_LOGS = $(abspath $(UNIT_DIR))
UNIT_BENCHES = $(sort $(patsubst %_tb.sv,%,$(notdir $(wildcard $(UNIT_SRC)/tests/unit/*_tb.sv))))
UNIT_RUNS = $(foreach bench,$(UNIT_BENCHES),$(addprefix $(bench)/,$(or $(unit_$(bench)_configs),unknown)))
UNIT_FORMAT = %-18s %-14s %-6s %7s  %s\n

.PHONY: unit-benches unit-runs

# The list of benches is read from the copy, which may not exist when
# make reads this file, so the runs go in a second make.
unit-benches: $(ECO3_DESIGN)
	@rm -rf $(UNIT_DIR)
	@echo 'unit: benches of $(UNIT_SRC)/tests/unit'
	@$(MAKE) --no-print-directory unit-runs

unit-runs: $(addprefix $(UNIT_DIR)/,$(addsuffix .result,$(UNIT_RUNS)))
	@test -d $(UNIT_SRC)/rtl || { echo 'unit: no $(UNIT_SRC)/rtl'; exit 1; }
	@test -n '$(UNIT_RUNS)' || { echo 'unit: no *_tb.sv under $(UNIT_SRC)/tests/unit'; exit 1; }
	@{ printf '$(UNIT_FORMAT)' bench configuration result time note; \
	  for run in $(UNIT_RUNS); do \
	    cat $(UNIT_DIR)/$$run.result 2>/dev/null || \
	      printf '$(UNIT_FORMAT)' `dirname $$run` `basename $$run` FAIL - 'no result'; \
	  done; } > $(UNIT_DIR)/summary.txt
	@cat $(UNIT_DIR)/summary.txt
	@passed=`grep -c '^[^ ]* *[^ ]* *PASS ' $(UNIT_DIR)/summary.txt`; \
	failed=`expr $(words $(UNIT_RUNS)) - $$passed`; \
	echo "unit-benches: $$passed passed, $$failed failed"; \
	test $$failed = 0

# One run. The rule records its verdict and never fails on its own, so
# every run ends and the summary above judges them all.
$(UNIT_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@log=$(UNIT_LOGS)/$*.log; config=$(*F); seed=1; note=; \
	case $$config in seed*) seed=$${config#seed};; esac; \
	start=`date +%s%N`; \
	if [ -z '$(unit_$(*D)_pass)' ]; then \
	  note='no known way to run $(*D)_tb.sv'; : > $$log; \
	elif [ $$config = vectors ]; then \
	  ( cd $(UNIT_SRC) && $(PYTHON) $(word 1,$(unit_$(*D)_vectors)) | cmp - $(word 2,$(unit_$(*D)_vectors)) ) \
	    > $$log 2>&1 || note='include differs from its generator'; \
	else \
	  ( cd $(UNIT_SRC) && exec timeout -k 10 $(UNIT_TIMEOUT) $(POPPY) sim $(unit_$(*D)_files) $(unit_$(*D)_options) \
	    --top $(*D)_tb --timescale 1ps/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	    --seed $$seed +seed=$$seed ) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code = 124 ] || [ $$code = 137 ]; then note='time-out after $(UNIT_TIMEOUT) s'; \
	  elif [ $$code -gt 128 ]; then note="crash, signal `expr $$code - 128`"; \
	  elif [ $$code != 0 ]; then note="exit $$code"; fi; \
	  error=`grep -E -m 1 '$(UNIT_ERRORS)' $$log | cut -c 1-60`; \
	  [ -z "$$error" ] || note="$${note:+$$note, }$$error"; \
	  grep -Fxq '$(unit_$(*D)_pass)' $$log || note="$${note:+$$note, }no pass line"; \
	  [ -z '$(unit_$(*D)_also)' ] || grep -Eq '$(unit_$(*D)_also)' $$log || note="$${note:+$$note, }second line missing"; \
	fi; \
	tenths=$$(( (`date +%s%N` - start) / 100000000 )); \
	result=PASS; [ -z "$$note" ] || result=FAIL; \
	printf '$(UNIT_FORMAT)' $(*D) $$config $$result "$$((tenths / 10)).$$((tenths % 10)) s" "$$note" > $@
