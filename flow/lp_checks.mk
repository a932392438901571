# Release 2.1's write latency check on its RTL, with a negative run that must fail
#
# The RTL is TOP_FILES with the files of the folders in WRITE_LATENCY_RELEASES in place of
# their namesakes, the first folder first, and their other files added. With
# WRITE_LATENCY_RELEASES=rtl/release-2.0 the same bench runs on release 2.0's RTL.

WRITE_LATENCY_RELEASES ?= rtl/release-2.1 rtl/release-2.0
WRITE_LATENCY_DIR ?= $(BUILD)/lp/checks/write_latency
WRITE_LATENCY_NEGATIVE ?= $(BUILD)/lp/checks/negative
WRITE_LATENCY_BENCH = tb/hma_write_latency_tb.sv

write_latency_pick = $(firstword $(wildcard $(addsuffix /$(notdir $(1)),$(WRITE_LATENCY_RELEASES))) $(1))
WRITE_LATENCY_NAMES = $(sort $(notdir $(wildcard $(addsuffix /*.sv,$(WRITE_LATENCY_RELEASES)))))
WRITE_LATENCY_EXTRA = $(filter-out $(notdir $(TOP_FILES)),$(WRITE_LATENCY_NAMES))
WRITE_LATENCY_FILES ?= $(foreach file,$(TOP_FILES) $(WRITE_LATENCY_EXTRA),$(call write_latency_pick,$(file)))
WRITE_LATENCY_OWN = $(wildcard $(firstword $(WRITE_LATENCY_RELEASES))/*.sv)

.PHONY: lp-write-latency lp-write-latency-negative

lp-write-latency:
	@if [ -z "$(TOP_FILES)" ] || [ -z "$(WRITE_LATENCY_OWN)" ]; then \
	  echo "lp-write-latency FAIL: no top files or none in $(firstword $(WRITE_LATENCY_RELEASES))"; exit 1; fi
	@for file in $(WRITE_LATENCY_OWN); do \
	  case " $(WRITE_LATENCY_FILES) " in *" $$file "*) ;; \
	    *) echo "lp-write-latency FAIL: $$file is not in the file list"; exit 1;; esac; \
	done
	@mkdir -p $(WRITE_LATENCY_DIR)
	@$(call rtl_sim,hma_write_latency_tb,$(CELL_MODELS) $(SRAM_MODELS) $(WRITE_LATENCY_FILES) $(WRITE_LATENCY_BENCH),) \
	  > $(WRITE_LATENCY_DIR)/write_latency.log 2>&1; \
	  $(call judge,$(WRITE_LATENCY_DIR)/write_latency.log,write latency,lp-write-latency)
	@echo "lp-write-latency PASS: $(filter %/hma_bank.sv,$(WRITE_LATENCY_FILES))"

# Negative runs: the bank's run of skipped writes raised from five to six and to seven, and
# no limit at all. Each must fail on late terms alone.
WRITE_LATENCY_LIMIT6 = 's/^\(  localparam logic \[2:0\] SKIP_LIMIT = \)3\x27d5;/\13\x27d6;/'
WRITE_LATENCY_LIMIT7 = 's/^\(  localparam logic \[2:0\] SKIP_LIMIT = \)3\x27d5;/\13\x27d7;/'
WRITE_LATENCY_UNLIMITED = 's/^\(  assign skip_write = read_use_write\) & (skip_count != SKIP_LIMIT);/\1;/'

# $(call write_latency_fault,NAME,SED SCRIPT): the check on a copy of the RTL whose bank the
# script changes
define write_latency_fault
@rm -rf $(WRITE_LATENCY_NEGATIVE)/$(1) && mkdir -p $(WRITE_LATENCY_NEGATIVE)/$(1)/rtl
@cp $(WRITE_LATENCY_FILES) $(WRITE_LATENCY_NEGATIVE)/$(1)/rtl/
@sed -i $(2) $(WRITE_LATENCY_NEGATIVE)/$(1)/rtl/hma_bank.sv
@if cmp -s $(filter %/hma_bank.sv,$(WRITE_LATENCY_FILES)) $(WRITE_LATENCY_NEGATIVE)/$(1)/rtl/hma_bank.sv; then \
  echo "lp-write-latency-negative FAIL: the fault $(1) was not applied"; exit 1; fi
@$(call rtl_sim,hma_write_latency_tb,$(CELL_MODELS) $(SRAM_MODELS) \
  $(addprefix $(WRITE_LATENCY_NEGATIVE)/$(1)/rtl/,$(notdir $(WRITE_LATENCY_FILES))) $(WRITE_LATENCY_BENCH),) \
  > $(WRITE_LATENCY_NEGATIVE)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || grep -q '^write latency PASS' $(WRITE_LATENCY_NEGATIVE)/$(1).log; then \
    tail -n 5 $(WRITE_LATENCY_NEGATIVE)/$(1).log; echo "lp-write-latency-negative FAIL: $(1) passed"; exit 1; fi; \
  if ! grep -q '^write latency FAIL: [1-9][0-9]* terms later than 20 cycles, 0 never written, 0 unknown addresses' \
    $(WRITE_LATENCY_NEGATIVE)/$(1).log; then tail -n 5 $(WRITE_LATENCY_NEGATIVE)/$(1).log; \
    echo "lp-write-latency-negative FAIL: $(1) failed for another reason"; exit 1; fi; \
  grep -E '^write latency(: partition banks| FAIL)' $(WRITE_LATENCY_NEGATIVE)/$(1).log | sed 's/^/$(1): /'
endef

lp-write-latency-negative:
	@if [ $$(echo $(notdir $(WRITE_LATENCY_FILES)) | tr ' ' '\n' | sort | uniq -d | wc -l) -ne 0 ]; then \
	  echo "lp-write-latency-negative FAIL: two files of one name in the list"; exit 1; fi
	$(call write_latency_fault,limit6,$(WRITE_LATENCY_LIMIT6))
	$(call write_latency_fault,limit7,$(WRITE_LATENCY_LIMIT7))
	$(call write_latency_fault,unlimited,$(WRITE_LATENCY_UNLIMITED))
	@echo "lp-write-latency-negative PASS: skip limits of 6 and 7 and no limit failed on late terms"
