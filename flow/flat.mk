# Flat timing across the hierarchy

FLAT := $(BUILD)/flat_timing

.PHONY: flat-timing flat-timing-negative

# Flat timing
# The top's routed netlist with the partition's final netlist linked under each copy and each
# level's own parasitics, in both modes at both corners, with setup and hold in each. Every
# slack must be at least zero, and so must the worst on paths and scan chains into and out of
# the partitions. In shift mode the chains cross the partition edge at the scan ports, so hold
# is judged first there.
FLAT_SLOW = slow_1p08V_125C
FLAT_FAST = fast_1p32V_m40C
FLAT_CORNERS = $(FLAT_SLOW) $(FLAT_FAST)
FLAT_MODES = func shift
FLAT_CHECKS_func = max min
FLAT_CHECKS_shift = min max
# Periods of the functional constraints and of their faulty copies below
FLAT_CORE_PERIOD ?= 9.7087
FLAT_LITE_PERIOD ?= 19.4174
FLAT_CORE_SHORT ?= 8.7087
FLAT_LITE_SHORT ?= 17.4174
FLAT_CORE_HALF ?= 4.85435
flat_dots = $(subst .,\.,$(1))

# One session for each mode and corner, since the timer mixes corners loaded together
# $(call flat_run,MODE,CORNER,CHECKS,SDC,LOG[,PARTITION SPEF])
flat_run = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(3)" FLAT_SDC=$(4) \
  FLAT_TOP_NETLIST=$(TOP_VIEWS)/hma_top.v FLAT_TOP_SPEF=$(TOP_VIEWS)/hma_top_$(2).spef \
  FLAT_CHAN_NETLIST=$(CHAN)/views/hma_chan.v FLAT_CHAN_SPEF=$(or $(6),$(CHAN)/views/hma_chan_$(2).spef) \
  $(PNR) flow/flat_timing.tcl > $(5) 2>&1

# $(call flat_judge,LOG,MODE): the session's exit status and one PASS line for each check decide
flat_judge = status=$$?; \
  if [ $$status -ne 0 ] $(foreach check,$(FLAT_CHECKS_$(2)),|| [ "$$(grep -c '^flat timing $(2) $(check) PASS' $(1))" != 1 ]) \
    || grep -q '^flat timing .*FAIL' $(1); then \
    grep -E '^flat (timing|path):' $(1); tail -n 5 $(1); echo "flat-timing FAIL: see $(1)"; exit 1; fi

$(FLAT)/inputs.hash: $(TOP_VIEWS)/hma_top.lef $(CHAN)/views/hma_chan.lef FORCE
	@$(STAMP) $@ $(TOP_VIEWS)/hma_top.v $(CHAN)/views/hma_chan.v $(foreach mode,$(FLAT_MODES),$(TOP_SDC_BASE)_$(mode).sdc) \
	  flow/flat.mk flow/flat_timing.tcl flow/flat_clocks.tcl \
	  $(foreach corner,$(FLAT_CORNERS),$(TOP_VIEWS)/hma_top_$(corner).spef $(CHAN)/views/hma_chan_$(corner).spef)

FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).log))

$(FLAT)/verdict.txt: $(FLAT)/inputs.hash
	@rm -f $@ $(FLAT_LOGS)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(FLAT_CHECKS_$(mode)),$(TOP_SDC_BASE)_$(mode).sdc,$(FLAT)/$(mode)_$(corner).log); \
	  $(call flat_judge,$(FLAT)/$(mode)_$(corner).log,$(mode));))
	@grep -h -E '^flat (timing|path|clock|crossing):.* at ' $(FLAT_LOGS) > $@
	@echo "flat-timing PASS" >> $@

flat-timing: $(FLAT)/verdict.txt
	@cat $<

# Negative runs
# Each check must fail on its own fault, and the faults at the partition edge must show in
# the figures across it.
# $(call flat_expect_fail,MODE CHECK,LOG,WHAT[,FIGURE]): the check fails, and FIGURE, where
# given, is negative
flat_expect_fail = if grep -q '^flat timing $(1) FAIL' $(2) $(if $(4),&& grep -q -E '^flat timing: $(1) at .*$(4) -[0-9]' $(2)); then \
    grep -h -E '^flat (timing|path): $(1) ' $(2); \
  else tail -n 5 $(2); echo "flat-timing-negative FAIL: $(3) passed"; exit 1; fi
# $(call flat_fault,SDC,SED SCRIPT,FAULTY SDC)
flat_fault = sed $(2) $(1) > $(3); \
  if cmp -s $(1) $(3); then echo "flat-timing-negative FAIL: the fault in $(3) was not applied"; exit 1; fi

flat-timing-negative: $(FLAT)/inputs.hash
	@mkdir -p $(FLAT)/negative

# Functional setup at the slow corner: the core clock 1 ns shorter and the lite clock with it
	@$(call flat_fault,$(TOP_SDC_BASE)_func.sdc,'/^create_clock/{s/$(call flat_dots,$(FLAT_LITE_PERIOD))/$(FLAT_LITE_SHORT)/;s/$(call flat_dots,$(FLAT_CORE_PERIOD))/$(FLAT_CORE_SHORT)/g}',$(FLAT)/negative/short_clock.sdc)
	@$(call flat_run,func,$(FLAT_SLOW),max,$(FLAT)/negative/short_clock.sdc,$(FLAT)/negative/short_clock.log); \
	  $(call flat_expect_fail,func max,$(FLAT)/negative/short_clock.log,a short clock)

# Functional setup at the fast corner: every clock at half its period
	@$(call flat_fault,$(TOP_SDC_BASE)_func.sdc,'/^create_clock/{s/$(call flat_dots,$(FLAT_CORE_PERIOD))/$(FLAT_CORE_HALF)/g;s/$(call flat_dots,$(FLAT_LITE_PERIOD))/$(FLAT_CORE_PERIOD)/;s/-period 8\.0/-period 4.0/}',$(FLAT)/negative/half_clock.sdc)
	@$(call flat_run,func,$(FLAT_FAST),max,$(FLAT)/negative/half_clock.sdc,$(FLAT)/negative/half_clock.log); \
	  $(call flat_expect_fail,func max,$(FLAT)/negative/half_clock.log,clocks at half their period)

# Functional hold at both corners: 1 ns of hold uncertainty on every clock
	@$(call flat_fault,$(TOP_SDC_BASE)_func.sdc,'/^set_clock_uncertainty -hold/s/0\.05/1.0/',$(FLAT)/negative/hold_margin.sdc)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,func,$(corner),min,$(FLAT)/negative/hold_margin.sdc,$(FLAT)/negative/hold_margin_$(corner).log); \
	  $(call flat_expect_fail,func min,$(FLAT)/negative/hold_margin_$(corner).log,a hold uncertainty of 1 ns at $(corner));)

# Shift hold at both corners: scan data 2 ns ahead of the clock at the core ports, which
# must fail the chains into the partitions
	@$(call flat_fault,$(TOP_SDC_BASE)_shift.sdc,'/-min 0\.0 \$$core_inputs/s/-min 0\.0/-min -2.0/',$(FLAT)/negative/early_scan.sdc)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,shift,$(corner),min,$(FLAT)/negative/early_scan.sdc,$(FLAT)/negative/early_scan_$(corner).log); \
	  $(call flat_expect_fail,shift min,$(FLAT)/negative/early_scan_$(corner).log,early scan data at $(corner),scan chains in);)

# Shift setup at both corners: 48 ns of the 50 ns shift period taken outside the core
# outputs, which must fail the chains out of the partitions
	@$(call flat_fault,$(TOP_SDC_BASE)_shift.sdc,'/-max 10\.0 \$$core_outputs/s/-max 10\.0/-max 48.0/',$(FLAT)/negative/late_scan.sdc)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,shift,$(corner),max,$(FLAT)/negative/late_scan.sdc,$(FLAT)/negative/late_scan_$(corner).log); \
	  $(call flat_expect_fail,shift max,$(FLAT)/negative/late_scan_$(corner).log,a late scan output budget at $(corner),and out);)

# Missing parasitics: the partitions with those of one net alone
	@awk '{ print } /^\*END/ { exit }' $(CHAN)/views/hma_chan_$(FLAT_SLOW).spef > $(FLAT)/negative/one_net.spef
	@$(call flat_run,func,$(FLAT_SLOW),max,$(TOP_SDC_BASE)_func.sdc,$(FLAT)/negative/one_net.log,$(FLAT)/negative/one_net.spef); \
	  if grep -q '^flat timing func max FAIL' $(FLAT)/negative/one_net.log; then \
	    grep '^flat timing: [0-9]* connected' $(FLAT)/negative/one_net.log; \
	  else tail -n 5 $(FLAT)/negative/one_net.log; echo "flat-timing-negative FAIL: missing parasitics passed"; exit 1; fi

# A clock that reaches no clock pin
	@{ cat $(TOP_SDC_BASE)_func.sdc; echo 'create_clock -name ghost_clk -period 10.0 [get_ports smp_valid]'; } \
	  > $(FLAT)/negative/ghost_clock.sdc
	@$(call flat_run,func,$(FLAT_SLOW),max,$(FLAT)/negative/ghost_clock.sdc,$(FLAT)/negative/ghost_clock.log); \
	  if grep -q '^flat timing func max FAIL' $(FLAT)/negative/ghost_clock.log \
	    && grep -q '^flat clock: ghost_clk.* 0 clock pins' $(FLAT)/negative/ghost_clock.log; then \
	    grep '^flat clock: ghost_clk' $(FLAT)/negative/ghost_clock.log; \
	  else tail -n 5 $(FLAT)/negative/ghost_clock.log; echo "flat-timing-negative FAIL: a clock without sinks passed"; exit 1; fi
	@echo "flat-timing-negative PASS: short clocks, hold margins, early and late scan data, missing parasitics and a clock without sinks failed"
