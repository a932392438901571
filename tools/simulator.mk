# Commands of the simulator for the project's own checks

POPPY ?= poppy

# $(call gate_sim,BENCH,FILES,PLUSARG_FILE): a netlist run in four states from X, with the
# kit's cell models untimed and the SRAM's functional model
gate_sim = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(THREADS) --top $(1) $(2) -f $(3)

# $(call rtl_sim,BENCH,FILES,PLUSARGS): an RTL run in four states, every register and memory
# word starting at X
rtl_sim = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(THREADS) --top $(1) $(2) $(3)
