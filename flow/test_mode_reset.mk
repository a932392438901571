# Release 2.1's write latency check from arbitrary register states, as scan shift leaves them,
# each followed by the core reset that the integration notes require after test_mode, with
# negative runs that keep a skip count of 6 or 7 without one

include tools/test_mode_reset.mk

TEST_MODE_RESET_DIR ?= $(BUILD)/lp/test_mode_reset
TEST_MODE_RESET_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
TEST_MODE_RESET_BENCH = tb/hma_test_mode_reset_tb.sv
TEST_MODE_RESET_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(WRITE_LATENCY_FILES) $(WRITE_LATENCY_BENCH) \
  $(TEST_MODE_RESET_BENCH)
# Seconds of one run; a run takes a few
TEST_MODE_RESET_TIMEOUT ?= 600

.PHONY: lp-test-mode-reset lp-test-mode-reset-negative

# $(call test_mode_reset_inputs,NAME)
define test_mode_reset_inputs
@if [ -z "$(WRITE_LATENCY_FILES)" ] || [ -z "$(CELL_MODELS)" ] || [ -z "$(TEST_MODE_RESET_SEEDS)" ]; then \
  echo "$(1) FAIL: no file list or no seeds"; exit 1; fi
@if [ $(words $(TEST_MODE_RESET_SEEDS)) -ne $(words $(sort $(TEST_MODE_RESET_SEEDS))) ]; then \
  echo "$(1) FAIL: a seed given twice"; exit 1; fi
@case " $(WRITE_LATENCY_FILES) " in *" rtl/release-2.1/hma_bank.sv "*) ;; \
  *) echo "$(1) FAIL: release 2.1's bank is not in the file list"; exit 1;; esac
@for file in $(TEST_MODE_RESET_FILES); do \
  [ -f $$file ] || { echo "$(1) FAIL: no file $$file"; exit 1; }; done
endef

# Figures of a run without its clear and sweep writes. Writes of zero made while the first reset
# is held depend on the start state, and the sweep overwrites them.
test_mode_reset_figures = grep -E '^write latency: (partition banks|coverage banks|[0-9]+ samples)' $(1) \
  | sed 's/, [0-9]* clear and sweep writes$$//'

# A run counts only with an exit status of 0, one PASS line, a random start in all 20 banks and
# the figures of the four-state run
lp-test-mode-reset:
	$(call test_mode_reset_inputs,lp-test-mode-reset)
	@mkdir -p $(TEST_MODE_RESET_DIR) && rm -f $(TEST_MODE_RESET_DIR)/seed_*.log $(TEST_MODE_RESET_DIR)/four_state.*

	@timeout $(TEST_MODE_RESET_TIMEOUT) $(call test_mode_reset_four_state,$(TEST_MODE_RESET_FILES),) \
	  > $(TEST_MODE_RESET_DIR)/four_state.log 2>&1; status=$$?; log=$(TEST_MODE_RESET_DIR)/four_state.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^write latency PASS' $$log)" != 1 ] || grep -q '^write latency FAIL' $$log; then \
	    tail -n 5 $$log; echo "lp-test-mode-reset FAIL: the four-state run failed"; exit 1; fi
	@$(call test_mode_reset_figures,$(TEST_MODE_RESET_DIR)/four_state.log) > $(TEST_MODE_RESET_DIR)/four_state.figures; \
	  if [ "$$(wc -l < $(TEST_MODE_RESET_DIR)/four_state.figures)" != 3 ]; then \
	    echo "lp-test-mode-reset FAIL: the four-state run has no figures"; exit 1; fi

	@for seed in $(TEST_MODE_RESET_SEEDS); do \
	  log=$(TEST_MODE_RESET_DIR)/seed_$$seed.log; \
	  timeout $(TEST_MODE_RESET_TIMEOUT) $(call test_mode_reset_random,$(TEST_MODE_RESET_FILES),$$seed,+core_reset_only) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^write latency PASS' $$log)" != 1 ] || grep -q '^write latency FAIL' $$log; then \
	    grep -E '^write latency' $$log | tail -n 5; tail -n 3 $$log; echo "lp-test-mode-reset FAIL: seed $$seed"; exit 1; fi; \
	  if ! grep -q -E '^test mode reset: start skip counts( [0-7]){20}$$' $$log; then \
	    echo "lp-test-mode-reset FAIL: seed $$seed did not start from a random state"; exit 1; fi; \
	  if ! $(call test_mode_reset_figures,$$log) | diff $(TEST_MODE_RESET_DIR)/four_state.figures - > /dev/null; then \
	    $(call test_mode_reset_figures,$$log); echo "lp-test-mode-reset FAIL: seed $$seed differs from the four-state run"; exit 1; fi; \
	  echo "seed $$seed: $$(sed -n 's/^test mode reset: \([0-9]*\) banks start at 6 or 7, 0 unknown$$/\1/p' $$log) of 20 banks started at 6 or 7"; \
	done

	@if [ $$(grep -h '^test mode reset: start skip counts' $(TEST_MODE_RESET_DIR)/seed_*.log | sort -u | wc -l) \
	  -ne $(words $(TEST_MODE_RESET_SEEDS)) ]; then \
	  echo "lp-test-mode-reset FAIL: two seeds gave the same start state"; exit 1; fi
	@sed 's/^/four-state run and every seed: /' $(TEST_MODE_RESET_DIR)/four_state.figures
	@above=$$(sed -n 's/^test mode reset: \([0-9]*\) banks start at 6 or 7, 0 unknown$$/\1/p' $(TEST_MODE_RESET_DIR)/seed_*.log \
	  | awk '{ total += $$1 } END { print total + 0 }'); banks=$$(( 20 * $(words $(TEST_MODE_RESET_SEEDS)) )); \
	  echo "lp-test-mode-reset PASS: $(words $(TEST_MODE_RESET_SEEDS)) random starts, $$above of $$banks skip counts at 6 or 7, each followed by a core reset alone"

# Negative runs: the first seed's start, and each bank's count set to 6 and to 7 at its first
# run after start-up, with no core reset after it. Each must fail on late terms alone.
# $(call test_mode_reset_kept,COUNT)
define test_mode_reset_kept
@log=$(TEST_MODE_RESET_DIR)/negative/skip_count_$(1).log; \
  timeout $(TEST_MODE_RESET_TIMEOUT) $(call test_mode_reset_random,$(TEST_MODE_RESET_FILES),$(firstword $(TEST_MODE_RESET_SEEDS)),+core_reset_only +skip_count=$(1)) \
  > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || grep -q '^write latency PASS' $$log; then \
    tail -n 5 $$log; echo "lp-test-mode-reset-negative FAIL: a skip count of $(1) passed"; exit 1; fi; \
  if ! grep -q '^write latency FAIL: [1-9][0-9]* terms later than 20 cycles, 0 never written, 0 unknown addresses' $$log \
    || ! grep -q '^test mode reset: skip_count set to $(1) in 20 banks$$' $$log \
    || ! grep -q -E '^test mode reset: start skip counts( [0-7]){20}$$' $$log; then \
    tail -n 5 $$log; echo "lp-test-mode-reset-negative FAIL: a skip count of $(1) failed for another reason"; exit 1; fi; \
  grep -E '^write latency(: partition banks|: coverage banks| FAIL)' $$log | sed 's/^/skip count $(1): /'
endef

lp-test-mode-reset-negative:
	$(call test_mode_reset_inputs,lp-test-mode-reset-negative)
	@mkdir -p $(TEST_MODE_RESET_DIR)/negative && rm -f $(TEST_MODE_RESET_DIR)/negative/skip_count_*.log
	$(call test_mode_reset_kept,6)
	$(call test_mode_reset_kept,7)
	@echo "lp-test-mode-reset-negative PASS: skip counts of 6 and 7 kept without a core reset gave late terms"
