# Hand-off views of both levels, flat timing across the hierarchy, and the whole sign-off

HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(TOP)/views
FLAT := $(BUILD)/flat_timing
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
# Slow last, since that session also writes the abstract and the netlist that mark the stage done
TOP_VIEW_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C

.PHONY: views-top pin-order handoff flat-timing flat-timing-negative signoff signoff-chan signoff-top \
  signoff-power signoff-negative

views-top: $(TOP_VIEWS)/hma_top.lef
pin-order: $(TOP_VIEWS)/pt_pin_order.csv

# Top-level views
# Abstract, timing view and SPEF for each corner from the routed top, each corner in a
# session of its own with the partition's view of that corner, from the constraints
# without their driving cells, and the final netlist
$(TOP_VIEWS)/inputs.hash: $(TOP)/route/routed.odb $(CHAN_VIEWS)/hma_chan.lef FORCE
	@$(STAMP) $@ $(TOP)/route/routed.odb constraints/hma_top_func.sdc flow/views_top.tcl flow/spef_scale.tcl $(CHAN_VIEWS)/hma_chan.lef \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(CHAN_VIEWS)/hma_chan_$(corner).lib)

$(TOP_VIEWS)/hma_top.lef: $(TOP_VIEWS)/inputs.hash
	@rm -f $@
	sed '/set_driving_cell/d' constraints/hma_top_func.sdc > $(TOP_VIEWS)/views.sdc
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(call run,$(TOP_VIEWS)/$$corner.log,env VIEWS_CORNER=$$corner VIEWS_OUT=$(TOP_VIEWS) CHAN_VIEWS=$(CHAN_VIEWS) \
	    VIEWS_DB=$(TOP)/route/routed.odb VIEWS_SDC=$(TOP_VIEWS)/views.sdc $(PNR) flow/views_top.tcl) || exit 1; \
	  grep -E '^(top view|worst slack)' $(TOP_VIEWS)/$$corner.log | tr '\n' ' '; echo; \
	done

# Pass-through pin order for the neighbours north and south
$(TOP_VIEWS)/pins.hash: $(TOP)/route/routed.odb FORCE
	@$(STAMP) $@ $(TOP)/route/routed.def flow/pt_pin_order.py

$(TOP_VIEWS)/pt_pin_order.csv: $(TOP_VIEWS)/pins.hash
	$(call run,$(TOP_VIEWS)/pin_order.log,$(PYTHON) flow/pt_pin_order.py $(TOP)/route/routed.def $@.new)
	@mv $@.new $@ && grep '^pin order' $(TOP_VIEWS)/pin_order.log

# Hand-off folder
HANDOFF_CHAN_FILES = $(CHAN)/gds/hma_chan.gds $(CHAN)/views/hma_chan.lef $(CHAN)/views/hma_chan.v \
  $(foreach corner,$(CHAN_VIEW_CORNERS),$(CHAN)/views/hma_chan_$(corner).lib $(CHAN)/views/hma_chan_$(corner).spef) \
  constraints/hma_chan_func.sdc constraints/hma_chan_shift.sdc
HANDOFF_TOP_FILES = $(TOP)/gds/hma_top.gds $(TOP_VIEWS)/hma_top.lef $(TOP_VIEWS)/hma_top.v \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/hma_top_$(corner).lib $(TOP_VIEWS)/hma_top_$(corner).spef) \
  constraints/hma_top_func.sdc constraints/hma_top_shift.sdc $(TOP_VIEWS)/pt_pin_order.csv

$(HANDOFF)/inputs.hash: $(CHAN)/gds/hma_chan.gds $(CHAN)/views/hma_chan.lef $(TOP)/gds/hma_top.gds \
  $(TOP_VIEWS)/hma_top.lef $(TOP_VIEWS)/pt_pin_order.csv FORCE
	@$(STAMP) $@ $(HANDOFF_CHAN_FILES) $(HANDOFF_TOP_FILES)

$(HANDOFF)/manifest.sha256: $(HANDOFF)/inputs.hash
	@rm -rf $(HANDOFF)/hma_chan $(HANDOFF)/hma_top && mkdir -p $(HANDOFF)/hma_chan $(HANDOFF)/hma_top
	cp $(HANDOFF_CHAN_FILES) $(HANDOFF)/hma_chan/
	cp $(HANDOFF_TOP_FILES) $(HANDOFF)/hma_top/
	@cd $(HANDOFF) && sha256sum hma_chan/* hma_top/* > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF)"

handoff: $(HANDOFF)/manifest.sha256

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

# Sign-off
# Every level is rebuilt to GDS through the dependencies, then the sign-off command runs on
# the partition and on the top, whole and one after the other, then the project's own
# checks. The top's levels check reads the partition's run at $(SIGNOFF_OUT)/hma_chan,
# where its configuration points. A run's record is written whatever its verdict, so that
# the top still runs when the partition fails; signoff-chan and signoff-top judge them.
# $(call signoff_run,CONFIG,NAME,OPTIONS)
signoff_run = mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(2).verdict; \
  signoff run $(1) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(2) $(3) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
  status=$$?; { tail -n 1 $(SIGNOFF_OUT)/$(2).log; echo "exit $$status"; } > $(SIGNOFF_OUT)/$(2).verdict

# $(call signoff_judge,NAME,TARGET): SIGNOFF PASS alone passes
signoff_judge = grep -E 'FAIL|ERROR|OPEN' $(SIGNOFF_OUT)/$(1).log | head -n 40; head -n 1 $(SIGNOFF_OUT)/$(1).verdict; \
  if ! grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(1).verdict || ! grep -q '^exit 0$$' $(SIGNOFF_OUT)/$(1).verdict; then \
    echo "$(2) FAIL: $$(head -n 1 $(SIGNOFF_OUT)/$(1).verdict), see $(SIGNOFF_OUT)/$(1).log"; exit 1; fi

$(SIGNOFF_OUT)/hma_chan.verdict: $(CHAN)/gds/hma_chan.gds FORCE
	@$(call signoff_run,signoff/hma_chan.toml,hma_chan,)

$(SIGNOFF_OUT)/hma_top.verdict: $(SIGNOFF_OUT)/hma_chan.verdict $(TOP)/gds/hma_top.gds $(CHAN_VIEWS)/hma_chan.spice FORCE
	@$(call signoff_run,signoff/hma_top.toml,hma_top,)

signoff-chan: $(SIGNOFF_OUT)/hma_chan.verdict
	@$(call signoff_judge,hma_chan,signoff-chan)

signoff-top: $(SIGNOFF_OUT)/hma_top.verdict
	@$(call signoff_judge,hma_top,signoff-top)

# Power on the two-channel and idle runs
# Each level's whole run gives full-load power on its workload. The two other runs repeat
# only the power check, with the run and its window set through the configuration's
# variables: two_channel while it accumulates, idle between the times it prints.
POWER_RUNS := two_channel idle
power_window_two_channel := -D power_from=accumulate_start_ns -D power_to=accumulate_end_ns
power_window_idle := -D power_from=idle_start_ns -D power_to=idle_end_ns

$(SIGNOFF_OUT)/hma_chan-%.verdict: $(SIGNOFF_OUT)/hma_chan.verdict FORCE
	@$(call signoff_run,signoff/hma_chan.toml,hma_chan-$*,--only power -D power_run=test=$* $(power_window_$*))

$(SIGNOFF_OUT)/hma_top-%.verdict: $(SIGNOFF_OUT)/hma_top.verdict FORCE
	@$(call signoff_run,signoff/hma_top.toml,hma_top-$*,--only power -D power_run=test=$* $(power_window_$*))

POWER_LEVEL_RUNS := $(foreach level,hma_chan hma_top,$(level) $(addprefix $(level)-,$(POWER_RUNS)))

signoff-power: $(foreach level,hma_chan hma_top,$(foreach run,$(POWER_RUNS),$(SIGNOFF_OUT)/$(level)-$(run).verdict))
	@for run in $(POWER_LEVEL_RUNS); do \
	  if ! grep -s -q -E '^PASS +power ' $(SIGNOFF_OUT)/$$run.log || [ ! -f $(SIGNOFF_OUT)/$$run/power/instances.tsv ]; then \
	    grep -s -E 'power' $(SIGNOFF_OUT)/$$run.log | head -n 5; \
	    echo "power ratios FAIL: the power check of $$run did not pass or gave no power/instances.tsv" \
	      "(see $(SIGNOFF_OUT)/$$run.log)"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory power-ratios POWER_WORKLOAD=$(SIGNOFF_OUT)/hma_top \
	  POWER_TWO_CHANNEL=$(SIGNOFF_OUT)/hma_top-two_channel POWER_IDLE=$(SIGNOFF_OUT)/hma_top-idle \
	  POWER_CHAN_WORKLOAD=$(SIGNOFF_OUT)/hma_chan POWER_CHAN_TWO_CHANNEL=$(SIGNOFF_OUT)/hma_chan-two_channel \
	  POWER_CHAN_IDLE=$(SIGNOFF_OUT)/hma_chan-idle

# The project's own checks follow the two runs in this order when make runs one job at a time,
# then the negative cases that each must fail.
signoff: signoff-chan signoff-top scan-chan scan-top xreset latency checks-chan lane-top taps-top flat-timing signoff-power \
  signoff-negative

signoff-negative: scan-negative xreset-negative latency-negative lane-top-test taps-top-test flat-timing-negative \
  power-ratios-test
