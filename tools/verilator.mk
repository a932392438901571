# Commands of the simulator's Verilator front end for the project's own benches

VERILATE ?= poppy verilate
VERILATOR_SEED ?= 1

# $(call verilator_build,BENCH,FILES,FOLDER): a two-state build of BENCH in FOLDER, with the
# SRAM's functional model and assertions on. Bits that the design leaves unset are drawn at
# random, not set to zero. The SRAM model sets no time unit of its own.
verilator_build = $(VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -DFUNCTIONAL --top-module $(1) --Mdir $(3) $(2)

# $(call verilator_run,BENCH,FOLDER,PLUSARGS): the bench built in FOLDER, every register
# starting at a value drawn from the seed
verilator_run = $(2)/V$(1) +verilator+rand+reset+2 +verilator+seed+$(VERILATOR_SEED) $(3)

# $(call verilator_run_zero,BENCH,FOLDER,PLUSARGS): the bench built in FOLDER from a zero start,
# as the sign-off command runs benches on RTL
verilator_run_zero = $(2)/V$(1) +verilator+rand+reset+0 +verilator+seed+$(VERILATOR_SEED) $(3)
