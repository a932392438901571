# Release 2.1 power budget: the breakdown of release 2.0's full load and the operation counts
# of every accumulate bank on the full-load run, release 2.0 against release 2.1

.PHONY: lp-bank-counts lp-power-breakdown power-breakdown-test bank-counts-test

POWER_BUDGET ?= $(BUILD)/power_budget
BANK_COUNTS_RUN := +test=workload +period_ns=8.6956

# Bank counts
# One testbench run of each release's RTL with the monitor bound into every hma_bank. Each run
# prints BENCH PASS and one line a bank and scope, which the table checks.
# $(call bank_counts,RELEASE,DESIGN): rtl_sim, CELL_MODELS and SRAM_MODELS are those of flow/checks.mk
define bank_counts
$(POWER_BUDGET)/counts-$(1).log: $(2) tb/hma_bank_counts.sv FORCE
	@mkdir -p $$(@D)
	@files=$$$$($(PYTHON) flow/bank_counts.py files $(2)) || { echo "$$$$files"; exit 1; }; \
	  $$(call rtl_sim,hma_tb,$$(CELL_MODELS) $$(SRAM_MODELS) $$$$files tb/hma_bank_counts.sv,$$(BANK_COUNTS_RUN)) \
	  > $$@.new 2>&1; status=$$$$?; grep -E '^(FIGURE accumulate|BENCH)' $$@.new; \
	  if [ $$$$status -ne 0 ]; then tail -n 5 $$@.new; echo "lp-bank-counts FAIL: the run of release $(1) failed"; exit 1; fi
	@mv $$@.new $$@
endef

$(eval $(call bank_counts,2.0,$(R2_SRC)/design_top.json))
$(eval $(call bank_counts,2.1,$(LP_SRC)/design_top.json))

lp-bank-counts: $(POWER_BUDGET)/counts-2.0.log $(POWER_BUDGET)/counts-2.1.log
	@$(PYTHON) flow/bank_counts.py table 2.0=$(POWER_BUDGET)/counts-2.0.log 2.1=$(POWER_BUDGET)/counts-2.1.log \
	  --tsv $(POWER_BUDGET)/bank_counts.tsv --out $(POWER_BUDGET)/bank_counts.rst

# Breakdown of release 2.0's full load
# The partition's full-load run in place and the top's full-load run of release 2.0's sign-off,
# with the SRAMs estimated again on release 2.1's counts
BREAKDOWN_RUNS ?= $(R2)/signoff/hma_chan-workload $(R2)/signoff/hma_top

lp-power-breakdown: lp-bank-counts
	@$(PYTHON) flow/power_breakdown.py $(BREAKDOWN_RUNS) --counts $(POWER_BUDGET)/bank_counts.tsv \
	  --out $(POWER_BUDGET)/breakdown.rst --tsv $(POWER_BUDGET)/breakdown.tsv > $(POWER_BUDGET)/breakdown.log; \
	  status=$$?; tail -n 1 $(POWER_BUDGET)/breakdown.log; \
	  [ $$status -eq 0 ] || { head -n 3 $(POWER_BUDGET)/breakdown.log; exit 1; }

power-breakdown-test:
	@$(PYTHON) tests/power_breakdown_test.py

bank-counts-test:
	@$(PYTHON) tests/bank_counts_test.py
