# Simulator runs of the test_mode reset check

POPPY ?= poppy

# $(call test_mode_reset_four_state,FILES,PLUSARGS): every register and memory word starting at X
test_mode_reset_four_state = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(THREADS) \
  --top hma_test_mode_reset_tb $(1) $(2)

# $(call test_mode_reset_random,FILES,SEED,PLUSARGS): every register and memory word of hma_top
# starting at 0 or 1, drawn from SEED
test_mode_reset_random = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(THREADS) \
  --top hma_test_mode_reset_tb --two-state=random:$(2) --two-state-module hma_top $(1) $(3)
