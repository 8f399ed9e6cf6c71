# Simulation checks in poppy: the four-state reset check (`make fourstate`)
# on the RTL, the synthesized netlist and the newest layout checkpoint, and the scan shift through every
# chain of the stitched netlist (`make scan-shift`). Included by the Makefile
# after tools/tools.mk.

POPPY ?= poppy
POPPY_THREADS ?= $(THREADS)
CHECKS_DIR ?= $(BUILD)/checks
LAYOUT ?= $(BUILD)/layout
LAYOUT_TOOL ?= laypnr
LAYOUT_CHECKPOINTS ?= 4_place 5_cts 6_route 7_finish 8_eco

# Netlists run from X on the kit's cell models without specify blocks. The
# kit models RVT cells only; the LVT ones are the same cells under another
# suffix, so a renamed copy is made at build time.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CHECKS_DIR)/cells
SRAM_MODEL = tests/models/fakeregfile_128x64.sv
RTL_CLOCK_GATE_MODEL = tests/models/ICGx1_ASAP7_75t_R.sv

# $(call poppy_run,LIST,LOG,OPTIONS): compile and run the bench named tb
poppy_run = $(TIME) -f '%e s, %M KB' -o $(2).time \
  $(POPPY) sim -f $(1) --top tb --threads $(POPPY_THREADS) $(3) > $(2) 2>&1

# $(call poppy_result,NAME,LOG): the bench's summary. A run that ends
# without the bench's PASSED line fails, whatever the exit code.
poppy_result = grep -h '^$(1):' $(2) | grep -v ' 0 mismatches' || true; echo "$(1) run: `cat $(2).time`"; \
  grep -q '^$(1): PASSED' $(2) || { echo '$(1): no PASSED line in $(2)'; exit 1; }

$(CELL_MODELS)/cells.f: $(wildcard $(CELL_MODEL_DIR)/*.v)
	@rm -rf $(CELL_MODELS) && mkdir -p $(CELL_MODELS)
	@test -n "$(wildcard $(CELL_MODEL_DIR)/*_RVT_*.v)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@for model in $(CELL_MODEL_DIR)/*_RVT_*.v; do \
	  name=`basename $$model`; \
	  cp $$model $(CELL_MODELS)/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODELS)/`echo $$name | sed 's/_RVT_/_LVT_/'`; \
	done
	@cp $(CELL_MODEL_DIR)/empty.v $(CELL_MODELS)/
	@ls $(CELL_MODELS)/*.v > $@

# four-state reset check
FOURSTATE_DIR = $(CHECKS_DIR)/fourstate
FOURSTATE_BENCH = tests/fourstate/fourstate_tb.sv
FOURSTATE_RTL ?= $(DESIGN_FILES)
FOURSTATE_NETLIST ?= $(SYNTH_DIR)/$(TOP).synth.v
FOURSTATE_SEED ?= 1

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-layout scan-shift

fourstate: fourstate-rtl fourstate-netlist fourstate-layout

fourstate-rtl:
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_RTL) $(RTL_CLOCK_GATE_MODEL) $(SRAM_MODEL) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/rtl.f
	@echo 'fourstate: RTL from an all-X start'
	@$(call poppy_run,$(FOURSTATE_DIR)/rtl.f,$(FOURSTATE_DIR)/rtl.log,--seed $(FOURSTATE_SEED) --timescale 1ns/1ps) || \
	  { tail -30 $(FOURSTATE_DIR)/rtl.log; exit 1; }
	@$(call poppy_result,fourstate,$(FOURSTATE_DIR)/rtl.log)

fourstate-netlist: $(CELL_MODELS)/cells.f
	@test -f $(FOURSTATE_NETLIST) || { echo "fourstate: no netlist $(FOURSTATE_NETLIST); run make synth"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@{ cat $<; printf '%s\n' $(FOURSTATE_NETLIST) $(SRAM_MODEL) $(FOURSTATE_BENCH); } > $(FOURSTATE_DIR)/netlist.f
	@echo 'fourstate: $(FOURSTATE_NETLIST) from an all-X start'
	@$(call poppy_run,$(FOURSTATE_DIR)/netlist.f,$(FOURSTATE_DIR)/netlist.log,--seed $(FOURSTATE_SEED) -nospecify) || \
	  { tail -30 $(FOURSTATE_DIR)/netlist.log; exit 1; }
	@$(call poppy_result,fourstate,$(FOURSTATE_DIR)/netlist.log)

# The layout's netlist carries what synthesis does not: scan muxes, the
# clock tree, hold and repair buffers, and a change's rewired spares.
fourstate-layout: $(CELL_MODELS)/cells.f
	@set -e; mkdir -p $(FOURSTATE_DIR); \
	checkpoint=`sh scripts/newest_checkpoint.sh $(foreach stage,$(LAYOUT_CHECKPOINTS),$(LAYOUT)/$(stage).odb)`; \
	test -n "$$checkpoint" || { echo "fourstate: no layout checkpoint after stitching in $(LAYOUT); run make place"; exit 1; }; \
	echo "fourstate: $$checkpoint from an all-X start"; \
	NETLIST_ODB=$$checkpoint NETLIST_VERILOG=$(FOURSTATE_DIR)/layout.v \
	  $(LAYOUT_TOOL) -no_splash -exit scripts/write_netlist.tcl > $(FOURSTATE_DIR)/write_netlist.log 2>&1 || \
	  { tail -20 $(FOURSTATE_DIR)/write_netlist.log; exit 1; }; \
	{ cat $<; printf '%s\n' $(FOURSTATE_DIR)/layout.v $(SRAM_MODEL) $(FOURSTATE_BENCH); } > $(FOURSTATE_DIR)/layout.f; \
	$(call poppy_run,$(FOURSTATE_DIR)/layout.f,$(FOURSTATE_DIR)/layout.log,--seed $(FOURSTATE_SEED) -nospecify) || \
	  { tail -30 $(FOURSTATE_DIR)/layout.log; exit 1; }; \
	$(call poppy_result,fourstate,$(FOURSTATE_DIR)/layout.log)

# scan shift through every chain
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_BENCH = tests/scan/scan_shift_tb.sv
# Chains are stitched by location after placement and again in tree order
# with the tree; the list follows the checkpoint.
SCAN_CHAINS ?=
SCAN_SEED ?= 1

scan-shift: $(CELL_MODELS)/cells.f
	@set -e; mkdir -p $(SCAN_DIR); \
	checkpoint=`sh scripts/newest_checkpoint.sh $(foreach stage,$(LAYOUT_CHECKPOINTS),$(LAYOUT)/$(stage).odb)`; \
	test -n "$$checkpoint" || { echo "scan shift: no layout checkpoint after stitching in $(LAYOUT); run make place"; exit 1; }; \
	chains='$(SCAN_CHAINS)'; \
	if [ -z "$$chains" ]; then \
	  case $$checkpoint in */4_place.odb) chains=$(LAYOUT)/scan_chains.txt ;; *) chains=$(LAYOUT)/scan_chains_tree.txt ;; esac; \
	fi; \
	test -f $$chains || { echo "scan shift: no chain list $$chains"; exit 1; }; \
	echo "scan shift: $$checkpoint with the chains of $$chains"; \
	NETLIST_ODB=$$checkpoint NETLIST_VERILOG=$(SCAN_DIR)/netlist.v \
	  $(LAYOUT_TOOL) -no_splash -exit scripts/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 || \
	  { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }; \
	$(PYTHON) scripts/scan_bench.py --chains $$chains --netlist $(SCAN_DIR)/netlist.v \
	  --out $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/scan_bench.log; \
	grep 'on the scan paths' $(SCAN_DIR)/scan_bench.log; \
	{ cat $<; printf '%s\n' $(SCAN_DIR)/netlist.v $(SRAM_MODEL) +incdir+$(SCAN_DIR) $(SCAN_BENCH); } > $(SCAN_DIR)/sim.f; \
	$(call poppy_run,$(SCAN_DIR)/sim.f,$(SCAN_DIR)/sim.log,--seed $(SCAN_SEED) -nospecify) || \
	  { grep -v ' 0 mismatches' $(SCAN_DIR)/sim.log | tail -30; exit 1; }; \
	$(call poppy_result,scan shift,$(SCAN_DIR)/sim.log)
