# Pin contract of the hand-off abstract. Included by the Makefile.

LEF_CONTRACT = contract/jhelum_fsb.release_1.3.lef
LEF_CONTRACT_DIGEST = contract/jhelum_fsb.release_1.3.sha256
LEF_CONTRACT_LEF ?=
LEF_CONTRACT_REPORT ?= $(BUILD)/checks/lef_contract.txt
LEF_CONTRACT_CASES = $(BUILD)/checks/lef_contract_cases

.PHONY: check-lef-contract check-lef-contract-cases lef-contract-digest

# The contract is verified against its recorded digest before any use, so an
# edited copy can never become the reference.
lef-contract-digest:
	@cd $(dir $(LEF_CONTRACT_DIGEST)) && sha256sum --check --quiet $(notdir $(LEF_CONTRACT_DIGEST)) || \
	  { echo 'check-lef-contract: $(LEF_CONTRACT) does not match $(LEF_CONTRACT_DIGEST)'; exit 1; }

# No default LEF: an unset LEF_CONTRACT_LEF fails instead of judging nothing.
check-lef-contract: lef-contract-digest
	@test -n '$(LEF_CONTRACT_LEF)' || { echo 'check-lef-contract: set LEF_CONTRACT_LEF to the LEF to judge'; exit 1; }
	@$(PYTHON) scripts/check_lef_contract.py $(LEF_CONTRACT) $(LEF_CONTRACT_LEF) --out $(LEF_CONTRACT_REPORT)

# Each case must end with its exit code and hold its line in the report.
check-lef-contract-cases: lef-contract-digest
	@$(PYTHON) tests/cases/lef_contract/gen_cases.py --contract $(LEF_CONTRACT) --out $(LEF_CONTRACT_CASES)
	@passed=0; failed=0; \
	while IFS="$$(printf '\t')" read -r name status expected; do \
	  case "$$name" in '#'*|'') continue ;; esac; \
	  $(PYTHON) scripts/check_lef_contract.py $(LEF_CONTRACT) $(LEF_CONTRACT_CASES)/$$name.lef \
	    --out $(LEF_CONTRACT_CASES)/$$name.report > /dev/null; \
	  result=$$?; \
	  if [ $$result = $$status ] && grep -qF -- "$$expected" $(LEF_CONTRACT_CASES)/$$name.report; then \
	    echo "lef-contract case $$name: exit $$result, $$expected"; passed=$$((passed + 1)); \
	  else \
	    echo "lef-contract case $$name: FAIL, exit $$result where $$status was expected, report $(LEF_CONTRACT_CASES)/$$name.report"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(LEF_CONTRACT_CASES)/cases.txt; \
	echo "lef-contract cases: $$passed passed, $$failed failed"; \
	test $$failed = 0 -a $$passed -gt 0
