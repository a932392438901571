# Release 2.1's accumulate bank alone against a model of coalescing, with negative runs

BANK_REVIEW_BANK ?= rtl/release-2.1/hma_bank.sv
BANK_REVIEW_FILES = rtl/hma_bank_ram.sv $(BANK_REVIEW_BANK)
BANK_REVIEW_BENCH = tb/hma_bank_review_tb.sv
BANK_REVIEW_DIR ?= $(BUILD)/lp/checks/bank_review

.PHONY: lp-bank-review lp-bank-review-negative

# A bank assertion fails the run through the simulator's exit status, and the log is searched
# for one as well
lp-bank-review:
	@mkdir -p $(BANK_REVIEW_DIR)
	@$(call rtl_sim,hma_bank_review_tb,$(SRAM_MODELS) $(BANK_REVIEW_FILES) $(BANK_REVIEW_BENCH),) \
	  > $(BANK_REVIEW_DIR)/bank_review.log 2>&1; \
	  $(call judge,$(BANK_REVIEW_DIR)/bank_review.log,bank review,lp-bank-review)
	@if grep -E 'hma_bank(_ram)?: ' $(BANK_REVIEW_DIR)/bank_review.log; then echo "lp-bank-review FAIL: a bank assertion fired"; exit 1; fi
	@echo "lp-bank-review PASS: $(BANK_REVIEW_BANK)"

# Negative runs on copies of the bank: the skip taken on any operation rather than on a
# distance-1 hit, taken on a distance-2 hit, the limit removed, and the limit lowered to four.
# The last one writes more often and is never late, so the write latency check passes it. With
# +any_schedule the bench takes the writes from the pins, and its read data, overflow and lag
# checks alone must still catch the first three and pass the fourth.
BANK_REVIEW_NEGATIVE ?= $(BUILD)/lp/checks/bank_review_negative
BANK_REVIEW_UNGATED = 's/^\(  assign skip_write = \)read_use_write\( & (skip_count != SKIP_LIMIT);\)/\1add_valid\2/'
BANK_REVIEW_DISTANCE2 = 's/^\(  assign skip_write = \)read_use_write\( & (skip_count != SKIP_LIMIT);\)/\1read_use_held\2/'
BANK_REVIEW_UNLIMITED = 's/^\(  assign skip_write = read_use_write\) & (skip_count != SKIP_LIMIT);/\1;/'
BANK_REVIEW_LIMIT4 = 's/^\(  localparam logic \[2:0\] SKIP_LIMIT = \)3\x27d5;/\13\x27d4;/'

# $(call bank_review_copy,NAME,SED SCRIPT)
define bank_review_copy
@mkdir -p $(BANK_REVIEW_NEGATIVE)
@sed $(2) $(BANK_REVIEW_BANK) > $(BANK_REVIEW_NEGATIVE)/$(1).sv
@if cmp -s $(BANK_REVIEW_BANK) $(BANK_REVIEW_NEGATIVE)/$(1).sv; then \
  echo "lp-bank-review-negative FAIL: the fault $(1) was not applied"; exit 1; fi
endef

# $(call bank_review_run,NAME,PLUSARGS,LOG): the bench on a copy
bank_review_run = $(call rtl_sim,hma_bank_review_tb,$(SRAM_MODELS) rtl/hma_bank_ram.sv \
  $(BANK_REVIEW_NEGATIVE)/$(1).sv $(BANK_REVIEW_BENCH),$(2)) > $(3) 2>&1

# $(call bank_review_fails,NAME,PLUSARGS,LOG)
define bank_review_fails
@$(call bank_review_run,$(1),$(2),$(3)); \
  if grep -q '^bank review PASS' $(3) || ! grep -q '^bank review FAIL: [1-9]' $(3); then \
    tail -n 5 $(3); echo "lp-bank-review-negative FAIL: $(1) $(2) was not caught"; exit 1; fi; \
  grep -m 1 '^bank review FAIL' $(3) | sed 's/^/$(1) $(2): /'
endef

lp-bank-review-negative:
	$(call bank_review_copy,ungated,$(BANK_REVIEW_UNGATED))
	$(call bank_review_copy,distance2,$(BANK_REVIEW_DISTANCE2))
	$(call bank_review_copy,unlimited,$(BANK_REVIEW_UNLIMITED))
	$(call bank_review_copy,limit4,$(BANK_REVIEW_LIMIT4))
	$(call bank_review_fails,ungated,,$(BANK_REVIEW_NEGATIVE)/ungated.log)
	$(call bank_review_fails,distance2,,$(BANK_REVIEW_NEGATIVE)/distance2.log)
	$(call bank_review_fails,unlimited,,$(BANK_REVIEW_NEGATIVE)/unlimited.log)
	$(call bank_review_fails,limit4,,$(BANK_REVIEW_NEGATIVE)/limit4.log)
	$(call bank_review_fails,ungated,+any_schedule,$(BANK_REVIEW_NEGATIVE)/ungated_function.log)
	$(call bank_review_fails,distance2,+any_schedule,$(BANK_REVIEW_NEGATIVE)/distance2_function.log)
	$(call bank_review_fails,unlimited,+any_schedule,$(BANK_REVIEW_NEGATIVE)/unlimited_function.log)
	@$(call bank_review_run,limit4,+any_schedule,$(BANK_REVIEW_NEGATIVE)/limit4_function.log); \
	  if ! grep -q '^bank review PASS' $(BANK_REVIEW_NEGATIVE)/limit4_function.log; then \
	    tail -n 5 $(BANK_REVIEW_NEGATIVE)/limit4_function.log; \
	    echo "lp-bank-review-negative FAIL: the function checks failed a bank that is only slower to skip"; exit 1; fi
	@echo "lp-bank-review-negative PASS: four faulty skips failed, three of them on read data, memory or lag alone"
