# Flat timing across the hierarchy

FLAT := $(BUILD)/flat_timing

.PHONY: flat-timing flat-timing-negative

# Flat timing
# The top's routed netlist with the partition's final netlist linked under each copy, each
# level's own parasitics and the top's functional constraints, setup at the slow corner and
# hold at the fast one. Every slack, and the worst on paths into and out of the partitions,
# must be at least zero.
FLAT_SLOW = slow_1p08V_125C
FLAT_FAST = fast_1p32V_m40C
# $(call flat_run,CORNER,CHECK,SDC,LOG[,PARTITION SPEF])
flat_run = env FLAT_CORNER=$(1) FLAT_CHECK=$(2) FLAT_SDC=$(3) FLAT_TOP_NETLIST=$(TOP_VIEWS)/hma_top.v \
  FLAT_TOP_SPEF=$(TOP_VIEWS)/hma_top_$(1).spef FLAT_CHAN_NETLIST=$(CHAN)/views/hma_chan.v \
  FLAT_CHAN_SPEF=$(or $(5),$(CHAN)/views/hma_chan_$(1).spef) $(PNR) flow/flat_timing.tcl > $(4) 2>&1

$(FLAT)/inputs.hash: $(TOP_VIEWS)/hma_top.lef $(CHAN)/views/hma_chan.lef FORCE
	@$(STAMP) $@ $(TOP_VIEWS)/hma_top.v $(CHAN)/views/hma_chan.v constraints/hma_top_func.sdc flow/flat_timing.tcl flow/flat_clocks.tcl \
	  $(foreach corner,$(FLAT_SLOW) $(FLAT_FAST),$(TOP_VIEWS)/hma_top_$(corner).spef $(CHAN)/views/hma_chan_$(corner).spef)

$(FLAT)/verdict.txt: $(FLAT)/inputs.hash
	@rm -f $@
	@$(call flat_run,$(FLAT_SLOW),max,constraints/hma_top_func.sdc,$(FLAT)/setup_slow.log); \
	  $(call judge,$(FLAT)/setup_slow.log,flat timing max,flat-timing)
	@$(call flat_run,$(FLAT_FAST),min,constraints/hma_top_func.sdc,$(FLAT)/hold_fast.log); \
	  $(call judge,$(FLAT)/hold_fast.log,flat timing min,flat-timing)
	@grep -h -E '^flat (timing|clock):.* at ' $(FLAT)/setup_slow.log $(FLAT)/hold_fast.log > $@
	@echo "flat-timing PASS" >> $@

flat-timing: $(FLAT)/verdict.txt
	@cat $<

# Negative runs: the core clock 1 ns shorter, and the lite clock with it, must fail setup, and
# so must the partitions with the parasitics of one net alone, and a clock that reaches no
# clock pin
flat-timing-negative: $(FLAT)/inputs.hash
	@mkdir -p $(FLAT)/negative
	@sed '/^create_clock/{s/19\.4174/17.4174/;s/9\.7087/8.7087/g}' constraints/hma_top_func.sdc > $(FLAT)/negative/short_clock.sdc
	@if cmp -s constraints/hma_top_func.sdc $(FLAT)/negative/short_clock.sdc; then \
	  echo "flat-timing-negative FAIL: the fault was not applied"; exit 1; fi
	@$(call flat_run,$(FLAT_SLOW),max,$(FLAT)/negative/short_clock.sdc,$(FLAT)/negative/setup_slow.log); \
	  if grep -q '^flat timing max FAIL' $(FLAT)/negative/setup_slow.log; then \
	    grep '^flat timing:.* at ' $(FLAT)/negative/setup_slow.log; \
	  else tail -n 5 $(FLAT)/negative/setup_slow.log; echo "flat-timing-negative FAIL: a short clock passed"; exit 1; fi
	@awk '{ print } /^\*END/ { exit }' $(CHAN)/views/hma_chan_$(FLAT_SLOW).spef > $(FLAT)/negative/one_net.spef
	@$(call flat_run,$(FLAT_SLOW),max,constraints/hma_top_func.sdc,$(FLAT)/negative/one_net.log,$(FLAT)/negative/one_net.spef); \
	  if grep -q '^flat timing max FAIL' $(FLAT)/negative/one_net.log; then \
	    grep '^flat timing: [0-9]* connected' $(FLAT)/negative/one_net.log; \
	  else tail -n 5 $(FLAT)/negative/one_net.log; echo "flat-timing-negative FAIL: missing parasitics passed"; exit 1; fi
	@{ cat constraints/hma_top_func.sdc; echo 'create_clock -name ghost_clk -period 10.0 [get_ports smp_valid]'; } \
	  > $(FLAT)/negative/ghost_clock.sdc
	@$(call flat_run,$(FLAT_SLOW),max,$(FLAT)/negative/ghost_clock.sdc,$(FLAT)/negative/ghost_clock.log); \
	  if grep -q '^flat timing max FAIL' $(FLAT)/negative/ghost_clock.log && grep -q '^flat clock: ghost_clk.* 0 clock pins' $(FLAT)/negative/ghost_clock.log; then \
	    grep '^flat clock: ghost_clk' $(FLAT)/negative/ghost_clock.log; \
	  else tail -n 5 $(FLAT)/negative/ghost_clock.log; echo "flat-timing-negative FAIL: a clock without sinks passed"; exit 1; fi
	@echo "flat-timing-negative PASS: a short clock, missing parasitics and a clock without sinks failed"
