# Sign-off, own checks, views and CI of ECO 1. The own checks and the views
# are release 1.1's make rules, run again in a sub-make on the change's
# database: the layout folder, views, design description and synthesis
# folder point at the change, and its final database and stamp are taken
# as made (-o), so that the sub-make never runs a stage of release 1.1 there.

ECO1_LAYOUT ?= $(ECO1)/layout
ECO1_VIEWS = $(ECO1)/views
ECO1_CHECKS = $(ECO1)/checks
ECO1_CONFIG = signoff/$(TOP)_eco1.toml
ECO1_RELEASE = Jhelum-FSB 1.2
ECO1_CI_FUNCTION ?= lock,design,bench,mutants,coverage
ECO1_SUBMAKE = $(MAKE) --no-print-directory DESIGN=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_SYNTH) STAMPS=$(ECO1_STAMPS) \
  LAYOUT=$(ECO1_LAYOUT) VIEWS=$(ECO1_VIEWS) CHECKS_DIR=$(ECO1_CHECKS) RELEASE='$(ECO1_RELEASE)' \
  LAYOUT_CHECKPOINTS=8_eco EQUIV_DIR=$(ECO1_CHECKS)/equiv \
  FOURSTATE_BENCH=$(ECO1_SRC)/tests/fourstate/fourstate_tb.sv SCAN_BENCH=$(ECO1_SRC)/tests/scan/scan_shift_tb.sv \
  SRAM_MODEL=$(ECO1_SRC)/tests/models/fakeregfile_128x64.sv \
  RTL_CLOCK_GATE_MODEL=$(ECO1_SRC)/tests/models/ICGx1_ASAP7_75t_R.sv \
  -o $(ECO1_LAYOUT)/8_eco.odb -o $(ECO1_LAYOUT)/stamps/eco.sha

.PHONY: eco1-views eco1-gds eco1-checks eco1-ci eco1-ci-layout eco1-ci-function eco1-signoff eco1-route-picture eco1-mutants eco1-mutant-proof

# The views' rules hash the final stage's stamp under the name eco.sha. In
# the sub-make, where the layout folder is the change's, release 1.1's rules
# name the same files, so these rules stand only outside it.
ifneq ($(LAYOUT),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/stamps/eco.sha: $(ECO1_LAYOUT)/eco1_stamps/finish.sha FORCE
	@$(call content_stamp,$@,$<,eco1 final)
endif

eco1-gds: $(ECO1_LAYOUT)/8_eco.odb $(ECO1_LAYOUT)/stamps/eco.sha
	@$(ECO1_SUBMAKE) $(ECO1_VIEWS)/$(TOP).gds

eco1-views: $(ECO1_LAYOUT)/8_eco.odb $(ECO1_LAYOUT)/stamps/eco.sha
	@$(ECO1_SUBMAKE) views
	@$(PYTHON) scripts/check_port_budgets.py $(ECO1_VIEWS)/work --out $(ECO1_VIEWS)/reports/port_budgets.txt

# Mutants drawn only in the modules that the change touches, in the default
# draw of their configuration
eco1-mutants: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/$(TOP)_eco1_mutants.toml --only mutants --out $(SIGNOFF_OUT)/$(TOP)_eco1_mutants

# Proof that a survivor of the change's mutants, "prst stuck at 0", changes
# nothing that the crossing's outputs or its other registers show: in the
# mutants' netlist that stuck value reaches only the reset of the status
# crossing's acknowledge synchronizer. The rule writes the patched crossing
# with that reset tied to ECO1_PROOF_RESET and proves it equal to the patched
# crossing by induction. With ECO1_PROOF_RESET=1'b1 (a synchronizer held in
# reset) the proof must fail.
ECO1_PROOF = $(ECO1)/proof
ECO1_PROOF_RESET ?= 1'b0

eco1-mutant-proof: $(ECO1_DESIGN)
	@rm -rf $(ECO1_PROOF) && mkdir -p $(ECO1_PROOF)
	@sed -e 's/^module fsb_config_cdc/module cdc_mutant/' -e "s/\.rst(apb_rst),/.rst($(ECO1_PROOF_RESET)),/" \
	  $(ECO1_SRC)/rtl/fsb_config_cdc.sv > $(ECO1_PROOF)/cdc_mutant.sv
	@changed=`diff $(ECO1_SRC)/rtl/fsb_config_cdc.sv $(ECO1_PROOF)/cdc_mutant.sv | grep -c '^>'`; \
	if [ "$$changed" != 2 ]; then echo "eco1-mutant-proof: $$changed lines changed in the copy, not 2"; exit 1; fi
	@cp eco/proof/ack_sync_reset.blacklist $(ECO1_PROOF)/blacklist.txt
	@if (cd $(ECO1_PROOF) && yosys -q -l proof.log -s $(CURDIR)/eco/proof/ack_sync_reset.ys > /dev/null 2>&1); \
	then grep 'Equivalence successfully proven' $(ECO1_PROOF)/proof.log > /dev/null && \
	  echo "eco1-mutant-proof: PASS, acknowledge synchronizer reset tied to $(ECO1_PROOF_RESET), crossing equal"; \
	else tail -4 $(ECO1_PROOF)/proof.log; echo "eco1-mutant-proof: FAIL, see $(ECO1_PROOF)/proof.log"; exit 1; fi

# The change's own checks, as release 1.1's: Vt, floorplan and scan rules,
# keep-out, equivalence with the patched RTL, the four-state run, the scan
# shift through every chain at its new length, the stage check, every port
# within its budget under the hand-off SDC, the mutants of the touched
# modules and the proof of one survivor. Every check runs, and the target fails if any did.
eco1-checks: $(ECO1_LAYOUT)/8_eco.odb $(ECO1_LAYOUT)/stamps/eco.sha
	@status=0; \
	for check in vt-report check-keepout equiv fourstate scan-shift; do \
	  $(ECO1_SUBMAKE) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-mutants || status=1; \
	$(MAKE) --no-print-directory eco1-mutant-proof || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO1_LAYOUT)/8_eco.def --start-def $(LAYOUT)/2_scan.def \
	  --platform $(PLATFORM) --chains $(ECO1_LAYOUT)/scan_chains_tree.txt || status=1; \
	$(PYTHON) scripts/check_stage.py $(ECO1_LAYOUT)/reports/eco1_summary.txt || status=1; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	exit $$status

# The change's sign-off run and its own checks
eco1-signoff: eco1-gds
	@status=0; \
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# CI: the change through detailed routing with its stage checks, and the
# function checks of its configuration, which need no layout
eco1-ci: eco1-ci-layout eco1-ci-function

eco1-ci-layout: $(ECO1_LAYOUT)/6_eco_route.odb
	$(PYTHON) scripts/check_stage.py $(ECO1_LAYOUT)/reports/eco1_summary.txt
	$(call keepout_check,$(ECO1_LAYOUT)/6_eco_route.def)

eco1-ci-function: $(ECO1_DESIGN) $(ECO1_SYNTH)/$(TOP).synth.v
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_CORES) --only $(ECO1_CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-eco1-function

# Picture of the change's routed database with its new cells marked, and the
# list of those cells. The rule waits on the .odb checkpoint, whose stage
# writes the DEF beside it. The script needs the klayout module, which the
# Python named by PYTHON_EXE has where that is set.
ECO1_PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)

eco1-route-picture: $(ECO1_LAYOUT)/route.png

ifneq ($(LAYOUT),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/route.png: $(ECO1_LAYOUT)/8_eco.odb scripts/eco1_picture.py
	@mkdir -p $(ECO1_LAYOUT)/reports
	$(ECO1_PICTURE_PYTHON) scripts/eco1_picture.py --start $(LAYOUT)/8_eco.def --final $(ECO1_LAYOUT)/8_eco.def \
	  $(foreach lef,$(call layout_value,[concat $$flow(tech_lef) $$flow(cell_lefs)]),--lef $(PLATFORM)/lef/$(lef)) \
	  --out $@ --list $(ECO1_LAYOUT)/reports/new_cells.txt
endif
