# Release 2.1's write latency, bank review and bank counts benches in Verilator, with the files,
# plusargs and verdicts of their runs in the simulator, whose result lines they must repeat.
# Those runs come first: make lp-write-latency lp-bank-review lp-bank-counts lp-benches-verilator

include tools/verilator.mk

LP_VERILATOR ?= $(BUILD)/lp/verilator
LP_VERILATOR_NEGATIVE ?= $(LP_VERILATOR)/negative

.PHONY: lp-benches-verilator lp-benches-verilator-negative

# $(call lp_verilator_build,FOLDER,BENCH,FILES): a fresh build of BENCH in FOLDER/obj
lp_verilator_build = rm -rf $(1) && mkdir -p $(1) && \
  { $(call verilator_build,$(2),$(3),$(1)/obj) > $(1)/build.log 2>&1 || \
    { tail -n 20 $(1)/build.log; echo "$@ FAIL: $(2) does not build in Verilator"; exit 1; }; }

# $(call lp_verilator_same,NAME,PATTERN,SIMULATOR LOG,VERILATOR LOG,SED OPTIONS): the lines that
# match PATTERN, with runs of blanks squeezed, edited and sorted, must be the same in both logs
lp_verilator_same = grep -E '$(2)' $(3) | sed -e 's/  */ /g' $(5) | sort > $(4).simulator; \
  grep -E '$(2)' $(4) | sed -e 's/  */ /g' $(5) | sort > $(4).verilator; \
  if [ ! -s $(4).verilator ] || ! diff $(4).simulator $(4).verilator > $(4).diff; then head -n 6 $(4).diff; \
    echo "$@ FAIL: the $(1) lines differ from those of $(3)"; exit 1; fi; \
  echo "$(1): $$(wc -l < $(4).verilator) lines as in $(3)"

# Result lines
# Write latency: every line but the count of clear and sweep writes, which takes in the sweep's
# writes during the first reset. In the simulator the reset falls from unknown at 1 ns and every
# bank writes from the first edge on. In Verilator the synchronized reset may start low, with no
# falling edge, so a bank takes it at its first clock edges and makes up to two writes fewer.
# Verilator also prints "coverage", the shorter of the two bank class names, with a leading
# blank, which the squeeze takes out.
LP_VERILATOR_SWEEP_WRITES = -e 's/, [0-9]* clear and sweep writes$$//'
LP_VERILATOR_LOGS = $(WRITE_LATENCY_DIR)/write_latency.log $(BANK_REVIEW_DIR)/bank_review.log \
  $(POWER_BUDGET)/counts-2.0.log $(POWER_BUDGET)/counts-2.1.log
LP_VERILATOR_WRITE_LATENCY = $(LP_VERILATOR)/write_latency
LP_VERILATOR_BANK_REVIEW = $(LP_VERILATOR)/bank_review
LP_VERILATOR_BANK_COUNTS = $(LP_VERILATOR)/bank_counts

lp-benches-verilator:
	@for log in $(LP_VERILATOR_LOGS); do if [ ! -f $$log ]; then \
	  echo "$@ FAIL: no simulator log $$log (make lp-write-latency lp-bank-review lp-bank-counts)"; exit 1; fi; done
	@if [ -z "$(WRITE_LATENCY_OWN)" ]; then echo "$@ FAIL: no files in $(firstword $(WRITE_LATENCY_RELEASES))"; exit 1; fi
	@for file in $(WRITE_LATENCY_OWN); do case " $(WRITE_LATENCY_FILES) " in *" $$file "*) ;; \
	  *) echo "$@ FAIL: $$file is not in the write latency file list"; exit 1;; esac; done

	@$(call lp_verilator_build,$(LP_VERILATOR_WRITE_LATENCY),hma_write_latency_tb,$(CELL_MODELS) $(SRAM_MODELS) $(WRITE_LATENCY_FILES) $(WRITE_LATENCY_BENCH))
	@$(call verilator_run,hma_write_latency_tb,$(LP_VERILATOR_WRITE_LATENCY)/obj,) > $(LP_VERILATOR_WRITE_LATENCY)/write_latency.log 2>&1; \
	  $(call judge,$(LP_VERILATOR_WRITE_LATENCY)/write_latency.log,write latency,$@)
	@$(call lp_verilator_same,write latency,^write latency,$(WRITE_LATENCY_DIR)/write_latency.log,$(LP_VERILATOR_WRITE_LATENCY)/write_latency.log,$(LP_VERILATOR_SWEEP_WRITES))

	@$(call lp_verilator_build,$(LP_VERILATOR_BANK_REVIEW),hma_bank_review_tb,$(SRAM_MODELS) $(BANK_REVIEW_FILES) $(BANK_REVIEW_BENCH))
	@$(call verilator_run,hma_bank_review_tb,$(LP_VERILATOR_BANK_REVIEW)/obj,) > $(LP_VERILATOR_BANK_REVIEW)/bank_review.log 2>&1; \
	  $(call judge,$(LP_VERILATOR_BANK_REVIEW)/bank_review.log,bank review,$@)
	@if grep -E 'hma_bank(_ram)?: ' $(LP_VERILATOR_BANK_REVIEW)/bank_review.log; then echo "$@ FAIL: a bank assertion fired"; exit 1; fi
	@$(call lp_verilator_same,bank review,^bank review,$(BANK_REVIEW_DIR)/bank_review.log,$(LP_VERILATOR_BANK_REVIEW)/bank_review.log,)

	@files=$$($(PYTHON) flow/bank_counts.py files $(LP_SRC)/design_top.json) || { echo "$$files"; exit 1; }; \
	  $(call lp_verilator_build,$(LP_VERILATOR_BANK_COUNTS),hma_tb,$(CELL_MODELS) $(SRAM_MODELS) $$files tb/hma_bank_counts.sv)
	@$(call verilator_run,hma_tb,$(LP_VERILATOR_BANK_COUNTS)/obj,$(BANK_COUNTS_RUN)) > $(LP_VERILATOR_BANK_COUNTS)/counts-2.1.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE accumulate|BENCH)' $(LP_VERILATOR_BANK_COUNTS)/counts-2.1.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(LP_VERILATOR_BANK_COUNTS)/counts-2.1.log; echo "$@ FAIL: the run of release 2.1 failed"; exit 1; fi
	@$(PYTHON) flow/bank_counts.py table 2.0=$(POWER_BUDGET)/counts-2.0.log 2.1=$(LP_VERILATOR_BANK_COUNTS)/counts-2.1.log \
	  --tsv $(LP_VERILATOR_BANK_COUNTS)/bank_counts.tsv --out $(LP_VERILATOR_BANK_COUNTS)/bank_counts.rst \
	  > $(LP_VERILATOR_BANK_COUNTS)/table.log 2>&1; status=$$?; tail -n 1 $(LP_VERILATOR_BANK_COUNTS)/table.log; \
	  [ $$status -eq 0 ] || { head -n 3 $(LP_VERILATOR_BANK_COUNTS)/table.log; echo "$@ FAIL: bank counts table"; exit 1; }
	@$(call lp_verilator_same,bank counts,^(BANK|FIGURE|BENCH) ,$(POWER_BUDGET)/counts-2.1.log,$(LP_VERILATOR_BANK_COUNTS)/counts-2.1.log,)

	@echo "$@ PASS: write latency, bank review and bank counts of release 2.1 as in the simulator"

# Negative runs
# The write latency bench on the copy whose skip limit is six, which must fail on late terms
# alone, and the whole target against a copy of the simulator's write latency log whose
# partition banks' worst latency reads 19 cycles, which must fail on that line.
LP_VERILATOR_LIMIT6 = $(LP_VERILATOR_NEGATIVE)/limit6
LP_VERILATOR_LIMIT6_FILES = $(CELL_MODELS) $(SRAM_MODELS) \
  $(addprefix $(LP_VERILATOR_LIMIT6)/rtl/,$(notdir $(WRITE_LATENCY_FILES))) $(WRITE_LATENCY_BENCH)
LP_VERILATOR_WORST = $(LP_VERILATOR_NEGATIVE)/worst

lp-benches-verilator-negative:
	@if [ $$(echo $(notdir $(WRITE_LATENCY_FILES)) | tr ' ' '\n' | sort | uniq -d | wc -l) -ne 0 ]; then \
	  echo "$@ FAIL: two files of one name in the write latency list"; exit 1; fi
	@rm -rf $(LP_VERILATOR_LIMIT6) && mkdir -p $(LP_VERILATOR_LIMIT6)/rtl
	@cp $(WRITE_LATENCY_FILES) $(LP_VERILATOR_LIMIT6)/rtl/
	@sed -i $(WRITE_LATENCY_LIMIT6) $(LP_VERILATOR_LIMIT6)/rtl/hma_bank.sv
	@if cmp -s $(filter %/hma_bank.sv,$(WRITE_LATENCY_FILES)) $(LP_VERILATOR_LIMIT6)/rtl/hma_bank.sv; then \
	  echo "$@ FAIL: the skip limit of six was not applied"; exit 1; fi
	@$(call lp_verilator_build,$(LP_VERILATOR_LIMIT6)/bench,hma_write_latency_tb,$(LP_VERILATOR_LIMIT6_FILES))
	@$(call verilator_run,hma_write_latency_tb,$(LP_VERILATOR_LIMIT6)/bench/obj,) > $(LP_VERILATOR_LIMIT6)/limit6.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ] || grep -q '^write latency PASS' $(LP_VERILATOR_LIMIT6)/limit6.log; then \
	    tail -n 5 $(LP_VERILATOR_LIMIT6)/limit6.log; echo "$@ FAIL: the skip limit of six passed"; exit 1; fi; \
	  if ! grep -q '^write latency FAIL: [1-9][0-9]* terms later than 20 cycles, 0 never written, 0 unknown addresses' \
	    $(LP_VERILATOR_LIMIT6)/limit6.log; then tail -n 5 $(LP_VERILATOR_LIMIT6)/limit6.log; \
	    echo "$@ FAIL: the skip limit of six failed for another reason"; exit 1; fi; \
	  grep -E '^write latency(: partition banks| FAIL)' $(LP_VERILATOR_LIMIT6)/limit6.log | sed 's/^/limit6: /'

	@rm -rf $(LP_VERILATOR_WORST) && mkdir -p $(LP_VERILATOR_WORST)/simulator
	@sed 's/^\(write latency: partition banks: worst \)20 cycles/\119 cycles/' $(WRITE_LATENCY_DIR)/write_latency.log \
	  > $(LP_VERILATOR_WORST)/simulator/write_latency.log
	@if cmp -s $(WRITE_LATENCY_DIR)/write_latency.log $(LP_VERILATOR_WORST)/simulator/write_latency.log; then \
	  echo "$@ FAIL: the simulator's log was not changed"; exit 1; fi
	@$(call expect_fail,$@,lp-benches-verilator WRITE_LATENCY_DIR=$(LP_VERILATOR_WORST)/simulator LP_VERILATOR=$(LP_VERILATOR_WORST),$(LP_VERILATOR_WORST)/target.log)
	@grep -q 'FAIL: the write latency lines differ' $(LP_VERILATOR_WORST)/target.log || { \
	  echo "$@ FAIL: the changed worst latency failed for another reason"; exit 1; }

	@echo "$@ PASS: a skip limit of six and a changed worst latency failed"
