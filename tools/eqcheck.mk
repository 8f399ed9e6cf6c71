# Equivalence of the newest netlist of the flow with the RTL, in eqcheck.
# Included by the Makefile after tools/tools.mk. `make equiv` takes the
# latest layout checkpoint after scan stitching (placed, clock tree, routed,
# finished, engineering change), written out as Verilog, or else the
# synthesized netlist; EQUIV_NETLIST=FILE.v checks another netlist.

EQCHECK ?= eqcheck
LAYOUT ?= $(BUILD)/layout
LAYOUT_TOOL ?= laypnr
LAYOUT_CHECKPOINTS ?= 4_place 5_cts 6_route 7_finish 8_eco
EQUIV_DIR ?= $(BUILD)/checks/equiv
EQUIV_NETLIST ?=
EQUIV_BUDGET ?= 3600
EQUIV_THREADS ?= $(THREADS)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path of EQUIV_DIR with its inputs in in/.
EQUIV_CMD = set -e; \
  run=`mkdir -p $(EQUIV_DIR) && cd $(EQUIV_DIR) && pwd -P`; \
  rm -rf $$run/in $$run/job.yaml $$run/report.json $$run/eqcheck.log; mkdir -p $$run/in; \
  netlist='$(EQUIV_NETLIST)'; \
  if [ -z "$$netlist" ]; then \
    checkpoint=`sh scripts/newest_checkpoint.sh $(foreach stage,$(LAYOUT_CHECKPOINTS),$(LAYOUT)/$(stage).odb)`; \
    if [ -n "$$checkpoint" ]; then \
      echo "equivalence: layout checkpoint $$checkpoint against the RTL"; \
      netlist=$$run/layout.v; \
      NETLIST_ODB=$$checkpoint NETLIST_VERILOG=$$netlist \
        $(LAYOUT_TOOL) -no_splash -exit scripts/write_netlist.tcl > $$run/write_netlist.log 2>&1 || \
        { tail -20 $$run/write_netlist.log; exit 1; }; \
      grep '^netlist:' $$run/write_netlist.log || true; \
    elif [ -f $(SYNTH_DIR)/$(TOP).synth.v ]; then \
      echo "equivalence: synthesized netlist $(SYNTH_DIR)/$(TOP).synth.v against the RTL"; \
      netlist=$(SYNTH_DIR)/$(TOP).synth.v; \
    else \
      echo "equivalence: no netlist, neither $(SYNTH_DIR)/$(TOP).synth.v nor a layout checkpoint in $(LAYOUT)"; exit 1; \
    fi; \
  else \
    echo "equivalence: $$netlist against the RTL"; \
  fi; \
  test -f "$$netlist" || { echo "equivalence: $$netlist is missing"; exit 1; }; \
  if [ -d $(SYNTH_STAGES) ]; then \
    cp -r $(SYNTH_STAGES) $$run/in/stages; stages=--stages=in/stages; \
  else \
    echo "equivalence: no synthesis stages in $(SYNTH_STAGES), so eqcheck runs without hints"; stages=; \
  fi; \
  $(PYTHON) tools/eqcheck_job.py --design $(DESIGN) --netlist $$netlist --run $$run $$stages \
    $(addprefix --lib ,$(SYNTH_LIBS)) --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS); \
  $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
    `sed 's/^/--remove-port /' $$run/in/removed_ports.txt` \
    -o $$run/in/ref.v --findings $$run/in/ref.findings --threads $(EQUIV_THREADS) $(DESIGN_FILES) \
    > $$run/ref.log 2>&1 || { tail -20 $$run/ref.log; exit 1; }; \
  status=0; \
  ( cd $$run && $(TIME) -f 'eqcheck: %e s, %M KB' -o time.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) || status=$$?; \
  grep -h 'Verdict' $$run/eqcheck.out || tail -20 $$run/eqcheck.out; \
  cat $$run/time.txt; \
  case $$status in \
    0) echo "equivalence: PASSED" ;; \
    1) $(PYTHON) -c 'import json, sys; print("equivalence:", json.load(open(sys.argv[1]))["why"])' $$run/report.json || true; \
       echo "equivalence: FAILED, not equivalent (differences in $$run/report.json)"; exit 1 ;; \
    2) echo "equivalence: FAILED, no answer within the budget of $(EQUIV_BUDGET) s"; exit 1 ;; \
    *) echo "equivalence: FAILED, eqcheck exit $$status (see $$run/eqcheck.out)"; exit 1 ;; \
  esac

.PHONY: equiv

equiv:
	@$(EQUIV_CMD)
