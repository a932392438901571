# Release 1.1: the project's checks and the hand-off views on the ECO's routed top

ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_FILES ?= $(if $(wildcard $(ECO_SRC)/design.json),$(addprefix $(ECO_SRC)/,$(shell $(PYTHON) flow/design_files.py $(ECO_SRC)/design.json)))
ECO_DB ?= $(ECO)/route/routed.odb
ECO_DEF ?= $(ECO)/route/routed.def
ECO_GDS ?= $(ECO)/gds/hma_top.gds
ECO_SIGNOFF ?= signoff/hma_top_eco.toml
ECO_RUN ?= hma_top_eco
ECO_VIEWS ?= $(ECO)/views
ECO_CHECKS ?= $(ECO)/checks
ECO_FLAT ?= $(ECO)/flat_timing
ECO_HANDOFF ?= $(HANDOFF)/release-1.1
ECO_FROZEN_START ?= $(TOP)/route/routed.def

ECO_NEGATIVE := $(ECO_CHECKS)/negative
ECO_POWER := $(ECO_CHECKS)/power
ECO_SDC := $(ECO_HANDOFF)/sdc
ECO_LIB := $(ECO_HANDOFF)/liberty
ECO_PINS := $(ECO_HANDOFF)/pins

.PHONY: eco-views eco-checks eco-negative eco-scan eco-scan-negative eco-xreset eco-xreset-negative eco-latency \
  eco-latency-negative eco-coverage-wrap eco-coverage-wrap-negative eco-flat-timing eco-flat-timing-negative \
  eco-power eco-power-ratios-test eco-power-macro eco-power-macro-test eco-tap-current eco-tap-current-test \
  eco-pin-order-check eco-pin-order-check-test eco-handoff-sdc-check eco-handoff-sdc-test eco-handoff-lib-check \
  eco-handoff-lib-test eco-handoff-pins-test handoff-eco

# The partition is release 1.0's and is never rebuilt here: its views, netlist, GDS and power
# runs are read as they stand, and a missing one fails the step that reads it.

eco-checks: eco-scan eco-xreset eco-latency eco-coverage-wrap eco-flat-timing eco-power eco-power-macro eco-tap-current \
  eco-pin-order-check eco-handoff-sdc-check eco-handoff-lib-check

eco-negative: eco-scan-negative eco-xreset-negative eco-latency-negative eco-coverage-wrap-negative eco-flat-timing-negative \
  power-ratios-test eco-power-ratios-test power-macro-test eco-power-macro-test tap-current-test eco-tap-current-test \
  eco-pin-order-check-test eco-handoff-pins-test eco-handoff-sdc-test eco-handoff-lib-test

# $(call eco_rtl,NAME): the patched RTL must be there, file by file
eco_rtl = if [ -z "$(strip $(ECO_FILES))" ]; then echo "$(1) FAIL: no RTL files from $(ECO_SRC)/design.json"; exit 1; fi; \
  for file in $(ECO_FILES); do if [ ! -f $$file ]; then echo "$(1) FAIL: no file $$file"; exit 1; fi; done

# Views
eco-views: $(ECO_VIEWS)/hma_top.lef

$(ECO_VIEWS)/inputs.hash: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DB) constraints/hma_top_func.sdc flow/views_top.tcl flow/spef_scale.tcl flow/wire_rc.tcl $(CHAN_VIEWS)/hma_chan.lef \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(CHAN_VIEWS)/hma_chan_$(corner).lib)

$(ECO_VIEWS)/hma_top.lef: $(ECO_VIEWS)/inputs.hash
	@rm -f $@
	sed '/set_driving_cell/d' constraints/hma_top_func.sdc > $(ECO_VIEWS)/views.sdc
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(call run,$(ECO_VIEWS)/$$corner.log,env VIEWS_CORNER=$$corner VIEWS_OUT=$(ECO_VIEWS) CHAN_VIEWS=$(CHAN_VIEWS) \
	    VIEWS_DB=$(ECO_DB) VIEWS_SDC=$(ECO_VIEWS)/views.sdc $(PNR) flow/views_top.tcl) || exit 1; \
	  grep -E '^(top view|worst slack)' $(ECO_VIEWS)/$$corner.log | tr '\n' ' '; echo; \
	done

# Scan shift
# The top's chains are traced in a netlist written from the ECO's routed DEF; the partition's
# chains are checked in its own placed netlist, as for release 1.0.
eco-scan: $(ECO_DB)
	@$(MAKE) --no-print-directory scan-chan scan-top SCAN_CHAN_DEPS= SCAN_TOP_DEF=$(ECO_DEF) CHECKS=$(ECO_CHECKS)

eco-scan-negative: $(ECO_DB)
	@$(MAKE) --no-print-directory scan-negative SCAN_CHAN_DEPS= SCAN_TOP_DEF=$(ECO_DEF) CHECKS=$(ECO_CHECKS)

# Four-state reset, latency and coverage wrap on the patched RTL
eco-xreset: $(ECO_SRC)/design_eco.json
	@$(call eco_rtl,eco-xreset)
	@$(MAKE) --no-print-directory xreset XRESET_TOP_FILES="$(ECO_FILES)" XRESET_CHAN_DEPS= XRESET_DIR=$(ECO_CHECKS)/xreset
	@echo "eco-xreset PASS: the RTL of $(ECO_SRC) and the partition's netlist"

eco-latency: $(ECO_SRC)/design_eco.json
	@$(call eco_rtl,eco-latency)
	@$(MAKE) --no-print-directory latency LATENCY_FILES="$(ECO_FILES)" LATENCY_DIR=$(ECO_CHECKS)/latency
	@echo "eco-latency PASS: the RTL of $(ECO_SRC)"

eco-coverage-wrap: $(ECO_SRC)/design_eco.json
	@$(call eco_rtl,eco-coverage-wrap)
	@$(MAKE) --no-print-directory coverage-wrap COVERAGE_WRAP_FILES="$(ECO_FILES)" COVERAGE_WRAP_DIR=$(ECO_CHECKS)/coverage_wrap
	@echo "eco-coverage-wrap PASS: the RTL of $(ECO_SRC)"

# Negative runs on the patched RTL
# Release 1.0's negative targets expect the RTL under rtl/, so the faulty copies are made here
# with the same faults. Each run must also fail for its fault, not for a file it could not read.
eco_xreset_fault = "/^ *smp_ready <= 1'b0;$$/d"
eco_latency_fault = 's/^\( *\.footprint_valid  *\)(stage_valid\[9\]),$$/\1(stage_valid[10]),/'
eco_coverage_wrap_fault = 's/^\( *assign wrapped = \)sum\[32\];$$/\11\x27b0;/'
# $(call eco_fault_copy,FOLDER,FILE,SED SCRIPT,NAME)
eco_fault_copy = rm -rf $(1) && mkdir -p $(1) && cp $(ECO_FILES) $(1)/ && sed -i $(3) $(1)/$(2); \
  if cmp -s $(ECO_SRC)/rtl/$(2) $(1)/$(2); then echo "$(4) FAIL: the fault was not applied"; exit 1; fi
# $(call eco_fault_seen,LOG,PATTERN,NAME)
eco_fault_seen = if ! grep -q -E $(2) $(1); then tail -n 5 $(1); echo "$(3) FAIL: not failed on the fault"; exit 1; fi

eco-xreset-negative: $(ECO_SRC)/design_eco.json
	@$(call eco_rtl,eco-xreset-negative)
	@$(call eco_fault_copy,$(ECO_NEGATIVE)/xreset_rtl/rtl,hma_sample_input.sv,$(eco_xreset_fault),eco-xreset-negative)
	@$(call expect_fail,eco-xreset-negative,xreset \
	  XRESET_TOP_FILES="$(addprefix $(ECO_NEGATIVE)/xreset_rtl/rtl/,$(notdir $(ECO_FILES)))" XRESET_CHAN_DEPS= \
	  XRESET_DIR=$(ECO_NEGATIVE)/xreset_rtl,$(ECO_NEGATIVE)/xreset_rtl.log)
	@$(call eco_fault_seen,$(ECO_NEGATIVE)/xreset_rtl.log,'^xreset: at .* unknown: smp_ready',eco-xreset-negative)
	@$(PYTHON) tests/netlist_faults.py $(XRESET_CHAN_NETLIST) $(ECO_NEGATIVE)/chan_lost_reset.v --fault lost-reset \
	  --instance 'g_bank[0].u_bank.sweep_addr[0]$$'
	@mkdir -p $(ECO_NEGATIVE)/xreset_chan
	@$(call rtl_sim,hma_chan_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(ECO_NEGATIVE)/chan_lost_reset.v tb/hma_chan_reset_x_tb.sv,) \
	  > $(ECO_NEGATIVE)/xreset_chan/chan_netlist.log 2>&1; \
	  if grep -q '^xreset FAIL' $(ECO_NEGATIVE)/xreset_chan/chan_netlist.log; then grep -E '^xreset' $(ECO_NEGATIVE)/xreset_chan/chan_netlist.log | tail -n 3; \
	  else tail -n 5 $(ECO_NEGATIVE)/xreset_chan/chan_netlist.log; echo "eco-xreset-negative FAIL: a lost reset passed"; exit 1; fi
	@echo "eco-xreset-negative PASS: both lost resets failed"

eco-latency-negative: $(ECO_SRC)/design_eco.json
	@$(call eco_rtl,eco-latency-negative)
	@$(call eco_fault_copy,$(ECO_NEGATIVE)/latency_rtl/rtl,hma_top.sv,$(eco_latency_fault),eco-latency-negative)
	@$(call expect_fail,eco-latency-negative,latency \
	  LATENCY_FILES="$(addprefix $(ECO_NEGATIVE)/latency_rtl/rtl/,$(notdir $(ECO_FILES)))" \
	  LATENCY_DIR=$(ECO_NEGATIVE)/latency_rtl,$(ECO_NEGATIVE)/latency_rtl.log)
	@$(call eco_fault_seen,$(ECO_NEGATIVE)/latency_rtl/latency.log,'^latency FAIL: [0-9]+ faults',eco-latency-negative)
	@echo "eco-latency-negative PASS: a late write failed"

eco-coverage-wrap-negative: $(ECO_SRC)/design_eco.json
	@$(call eco_rtl,eco-coverage-wrap-negative)
	@$(call eco_fault_copy,$(ECO_NEGATIVE)/coverage_wrap_rtl/rtl,hma_bank.sv,$(eco_coverage_wrap_fault),eco-coverage-wrap-negative)
	@$(call expect_fail,eco-coverage-wrap-negative,coverage-wrap \
	  COVERAGE_WRAP_FILES="$(addprefix $(ECO_NEGATIVE)/coverage_wrap_rtl/rtl/,$(notdir $(ECO_FILES)))" \
	  COVERAGE_WRAP_DIR=$(ECO_NEGATIVE)/coverage_wrap_rtl,$(ECO_NEGATIVE)/coverage_wrap_rtl.log)
	@$(call eco_fault_seen,$(ECO_NEGATIVE)/coverage_wrap_rtl/coverage_wrap.log,'^coverage wrap FAIL: coverage bank',eco-coverage-wrap-negative)
	@echo "eco-coverage-wrap-negative PASS: a lost carry failed"

# Flat timing
# The ECO's views with the partition's own, in both modes at both corners. flat_run takes the
# top's views from TOP_VIEWS, which these targets alone set to the ECO's.
ECO_FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT)/$(mode)_$(corner).log))

eco-flat-timing: $(ECO_FLAT)/verdict.txt
	@cat $<

$(ECO_FLAT)/inputs.hash: $(ECO_VIEWS)/hma_top.lef FORCE
	@$(STAMP) $@ $(ECO_VIEWS)/hma_top.v $(CHAN)/views/hma_chan.v $(foreach mode,$(FLAT_MODES),constraints/hma_top_$(mode).sdc) \
	  flow/flat.mk flow/eco_checks.mk flow/flat_timing.tcl flow/flat_clocks.tcl \
	  $(foreach corner,$(FLAT_CORNERS),$(ECO_VIEWS)/hma_top_$(corner).spef $(CHAN)/views/hma_chan_$(corner).spef)

$(ECO_FLAT)/verdict.txt eco-flat-timing-negative: private TOP_VIEWS = $(ECO_VIEWS)

$(ECO_FLAT)/verdict.txt: $(ECO_FLAT)/inputs.hash
	@rm -f $@ $(ECO_FLAT_LOGS)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(FLAT_CHECKS_$(mode)),constraints/hma_top_$(mode).sdc,$(ECO_FLAT)/$(mode)_$(corner).log); \
	  $(call flat_judge,$(ECO_FLAT)/$(mode)_$(corner).log,$(mode));))
	@grep -h -E '^flat (timing|path|clock|crossing):.* at ' $(ECO_FLAT_LOGS) > $@
	@echo "eco-flat-timing PASS: $(ECO_VIEWS) with $(CHAN)/views" >> $@

# Release 1.0's faults, on the ECO's views
eco-flat-timing-negative: $(ECO_FLAT)/inputs.hash
	@mkdir -p $(ECO_FLAT)/negative

# Functional setup at the slow corner: the core clock 1 ns shorter and the lite clock with it
	@$(call flat_fault,constraints/hma_top_func.sdc,'/^create_clock/{s/19\.4174/17.4174/;s/9\.7087/8.7087/g}',$(ECO_FLAT)/negative/short_clock.sdc)
	@$(call flat_run,func,$(FLAT_SLOW),max,$(ECO_FLAT)/negative/short_clock.sdc,$(ECO_FLAT)/negative/short_clock.log); \
	  $(call flat_expect_fail,func max,$(ECO_FLAT)/negative/short_clock.log,a short clock)

# Functional setup at the fast corner: every clock at half its period
	@$(call flat_fault,constraints/hma_top_func.sdc,'/^create_clock/{s/9\.7087/4.85435/g;s/19\.4174/9.7087/;s/-period 8\.0/-period 4.0/}',$(ECO_FLAT)/negative/half_clock.sdc)
	@$(call flat_run,func,$(FLAT_FAST),max,$(ECO_FLAT)/negative/half_clock.sdc,$(ECO_FLAT)/negative/half_clock.log); \
	  $(call flat_expect_fail,func max,$(ECO_FLAT)/negative/half_clock.log,clocks at half their period)

# Functional hold at both corners: 1 ns of hold uncertainty on every clock
	@$(call flat_fault,constraints/hma_top_func.sdc,'/^set_clock_uncertainty -hold/s/0\.05/1.0/',$(ECO_FLAT)/negative/hold_margin.sdc)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,func,$(corner),min,$(ECO_FLAT)/negative/hold_margin.sdc,$(ECO_FLAT)/negative/hold_margin_$(corner).log); \
	  $(call flat_expect_fail,func min,$(ECO_FLAT)/negative/hold_margin_$(corner).log,a hold uncertainty of 1 ns at $(corner));)

# Shift hold at both corners: scan data 2 ns ahead of the clock at the core ports
	@$(call flat_fault,constraints/hma_top_shift.sdc,'/-min 0\.0 \$$core_inputs/s/-min 0\.0/-min -2.0/',$(ECO_FLAT)/negative/early_scan.sdc)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,shift,$(corner),min,$(ECO_FLAT)/negative/early_scan.sdc,$(ECO_FLAT)/negative/early_scan_$(corner).log); \
	  $(call flat_expect_fail,shift min,$(ECO_FLAT)/negative/early_scan_$(corner).log,early scan data at $(corner),scan chains in);)

# Shift setup at both corners: 48 ns of the 50 ns shift period taken outside the core outputs
	@$(call flat_fault,constraints/hma_top_shift.sdc,'/-max 10\.0 \$$core_outputs/s/-max 10\.0/-max 48.0/',$(ECO_FLAT)/negative/late_scan.sdc)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,shift,$(corner),max,$(ECO_FLAT)/negative/late_scan.sdc,$(ECO_FLAT)/negative/late_scan_$(corner).log); \
	  $(call flat_expect_fail,shift max,$(ECO_FLAT)/negative/late_scan_$(corner).log,a late scan output budget at $(corner),and out);)

# Missing parasitics: the partitions with those of one net alone
	@awk '{ print } /^\*END/ { exit }' $(CHAN)/views/hma_chan_$(FLAT_SLOW).spef > $(ECO_FLAT)/negative/one_net.spef
	@$(call flat_run,func,$(FLAT_SLOW),max,constraints/hma_top_func.sdc,$(ECO_FLAT)/negative/one_net.log,$(ECO_FLAT)/negative/one_net.spef); \
	  if grep -q '^flat timing func max FAIL' $(ECO_FLAT)/negative/one_net.log; then \
	    grep '^flat timing: [0-9]* connected' $(ECO_FLAT)/negative/one_net.log; \
	  else tail -n 5 $(ECO_FLAT)/negative/one_net.log; echo "eco-flat-timing-negative FAIL: missing parasitics passed"; exit 1; fi

# A clock that reaches no clock pin
	@{ cat constraints/hma_top_func.sdc; echo 'create_clock -name ghost_clk -period 10.0 [get_ports smp_valid]'; } \
	  > $(ECO_FLAT)/negative/ghost_clock.sdc
	@$(call flat_run,func,$(FLAT_SLOW),max,$(ECO_FLAT)/negative/ghost_clock.sdc,$(ECO_FLAT)/negative/ghost_clock.log); \
	  if grep -q '^flat timing func max FAIL' $(ECO_FLAT)/negative/ghost_clock.log \
	    && grep -q '^flat clock: ghost_clk.* 0 clock pins' $(ECO_FLAT)/negative/ghost_clock.log; then \
	    grep '^flat clock: ghost_clk' $(ECO_FLAT)/negative/ghost_clock.log; \
	  else tail -n 5 $(ECO_FLAT)/negative/ghost_clock.log; echo "eco-flat-timing-negative FAIL: a clock without sinks passed"; exit 1; fi
	@echo "eco-flat-timing-negative PASS: short clocks, hold margins, early and late scan data, missing parasitics and a clock without sinks failed"

# Power and IR drop
# The top's full-load power and drop come from the ECO's whole sign-off run, and its idle and
# two-channel runs repeat the power check alone, as for release 1.0. The partition's runs in
# place are release 1.0's (power.mk), on release 1.0's top RTL. They stand for the ECO only
# while it changes nothing that drives the partitions; an ECO that does must rerun them.
ECO_POWER_RUNS := $(ECO_RUN) $(addprefix $(ECO_RUN)-,$(POWER_RUNS)) $(addprefix hma_chan-,workload $(POWER_RUNS)) \
  $(addprefix hma_chan-two_channel-,$(TWO_CHANNEL_DISABLED))
ECO_POWER_REPORT ?= $(ECO_HANDOFF)/power.rst

$(foreach run,$(POWER_RUNS),$(SIGNOFF_OUT)/$(ECO_RUN)-$(run).verdict): $(SIGNOFF_OUT)/$(ECO_RUN)-%.verdict: \
  $(SIGNOFF_OUT)/$(ECO_RUN).verdict FORCE
	@$(call signoff_run,$(ECO_SIGNOFF),$(ECO_RUN)-$*,--only power -D power_run=test=$* $(power_window_$*))

eco-power eco-power-ratios-test: private POWER_WORKLOAD = $(SIGNOFF_OUT)/$(ECO_RUN)
eco-power eco-power-ratios-test: private POWER_TWO_CHANNEL = $(SIGNOFF_OUT)/$(ECO_RUN)-two_channel

eco-power: private POWER_IDLE = $(SIGNOFF_OUT)/$(ECO_RUN)-idle
eco-power: $(foreach run,$(POWER_RUNS),$(SIGNOFF_OUT)/$(ECO_RUN)-$(run).verdict)
	@for run in $(ECO_POWER_RUNS); do \
	  if ! grep -s -q -E '^PASS +power ' $(SIGNOFF_OUT)/$$run.log || [ ! -f $(SIGNOFF_OUT)/$$run/power/instances.tsv ]; then \
	    grep -s -E 'power' $(SIGNOFF_OUT)/$$run.log | head -n 5; \
	    echo "eco-power FAIL: the power check of $$run did not pass or gave no power/instances.tsv" \
	      "(see $(SIGNOFF_OUT)/$$run.log)"; exit 1; fi; \
	done
	@$(call power_ratios,--rtl $(ECO_SRC)/rtl/hma_top.sv --frozen-start $(ECO_FROZEN_START) --report $(ECO_POWER_REPORT))

# The idle run with five times its power must fail the idle ratio
eco-power-ratios-test: private POWER_IDLE = $(ECO_POWER)/idle_high
eco-power-ratios-test:
	@rm -rf $(ECO_POWER)/idle_high && mkdir -p $(ECO_POWER)/idle_high/power
	@cp $(SIGNOFF_OUT)/$(ECO_RUN)-idle/report.json $(ECO_POWER)/idle_high/
	@awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i ~ /^total/) column = i; print; next } \
	  { $$column = 5 * $$column; print }' $(SIGNOFF_OUT)/$(ECO_RUN)-idle/power/instances.tsv > $(ECO_POWER)/idle_high/power/instances.tsv
	@if cmp -s $(SIGNOFF_OUT)/$(ECO_RUN)-idle/power/instances.tsv $(ECO_POWER)/idle_high/power/instances.tsv; then \
	  echo "eco-power-ratios-test FAIL: the fault was not applied"; exit 1; fi
	@if ( $(call power_ratios,--rtl $(ECO_SRC)/rtl/hma_top.sv --frozen-start $(ECO_FROZEN_START)) ) > $(ECO_POWER)/idle_high.log 2>&1; then \
	  cat $(ECO_POWER)/idle_high.log; echo "eco-power-ratios-test FAIL: five times the idle power passed"; exit 1; \
	elif grep -q '^power: idle / workload = .* FAIL$$' $(ECO_POWER)/idle_high.log; then \
	  grep -E '^power: idle / workload|^power ratios' $(ECO_POWER)/idle_high.log; \
	  echo "eco-power-ratios-test PASS: five times the idle power failed"; \
	else tail -n 5 $(ECO_POWER)/idle_high.log; echo "eco-power-ratios-test FAIL: not failed on the idle ratio"; exit 1; fi

# The partition's figure in the ECO's configuration against its full-load run in place
eco-power-macro:
	@$(PYTHON) flow/power_macro.py $(ECO_SIGNOFF) hma_chan $(SIGNOFF_OUT)/hma_chan-workload/report.json

# The check must fail when the figure is 0.01 mW low
eco-power-macro-test:
	@mkdir -p $(ECO_POWER)
	@awk '/^macro_mw\.hma_chan *=/ { printf "macro_mw.hma_chan = %.2f\n", $$3 - 0.01; next } { print }' $(ECO_SIGNOFF) \
	  > $(ECO_POWER)/macro_low.toml
	@if cmp -s $(ECO_SIGNOFF) $(ECO_POWER)/macro_low.toml; then echo "eco-power-macro-test FAIL: the fault was not applied"; exit 1; fi
	@if $(PYTHON) flow/power_macro.py $(ECO_POWER)/macro_low.toml hma_chan $(SIGNOFF_OUT)/hma_chan-workload/report.json \
	  > $(ECO_POWER)/macro_low.log 2>&1; then \
	  cat $(ECO_POWER)/macro_low.log; echo "eco-power-macro-test FAIL: a low figure passed"; exit 1; \
	elif grep -q '^macro power FAIL: set macro_mw' $(ECO_POWER)/macro_low.log; then \
	  cat $(ECO_POWER)/macro_low.log; echo "eco-power-macro-test PASS: a low figure failed"; \
	else cat $(ECO_POWER)/macro_low.log; echo "eco-power-macro-test FAIL: not failed on the figure"; exit 1; fi

# Current of each supply tap, from the ECO's IR analysis
eco-tap-current: $(SIGNOFF_OUT)/$(ECO_RUN).verdict
	@$(PYTHON) flow/tap_current.py $(ECO_SIGNOFF) $(SIGNOFF_OUT)/$(ECO_RUN)

# The count must fail when the first VDD tap of the configuration lies 100 um north of the drawn one
eco-tap-current-test: $(SIGNOFF_OUT)/$(ECO_RUN).verdict
	@mkdir -p $(ECO_POWER)
	@sed '/^sources.VDD/s/\["TopMetal2", \([0-9.]*\), \([0-9]*\)\./["TopMetal2", \1, 1\2./' $(ECO_SIGNOFF) > $(ECO_POWER)/taps_moved.toml
	@if cmp -s $(ECO_SIGNOFF) $(ECO_POWER)/taps_moved.toml; then echo "eco-tap-current-test FAIL: the fault was not applied"; exit 1; fi
	@if $(PYTHON) flow/tap_current.py $(ECO_POWER)/taps_moved.toml $(SIGNOFF_OUT)/$(ECO_RUN) > $(ECO_POWER)/taps_moved.log 2>&1; then \
	  cat $(ECO_POWER)/taps_moved.log; echo "eco-tap-current-test FAIL: a moved tap passed"; exit 1; \
	elif grep -q '^tap current VDD: .* FAIL$$' $(ECO_POWER)/taps_moved.log; then \
	  grep -E '^tap current' $(ECO_POWER)/taps_moved.log; echo "eco-tap-current-test PASS: a moved tap failed"; \
	else tail -n 5 $(ECO_POWER)/taps_moved.log; echo "eco-tap-current-test FAIL: not failed on the VDD taps"; exit 1; fi

# Pass-through pin order
# The ECO must leave every pin where release 1.0 has it, so the committed files in doc/pins
# are checked against its layout unchanged.
ECO_PIN_ORDER = $(PYTHON) flow/pt_pin_order.py $(ECO_DEF)

eco-pin-order-check: $(ECO_DB)
	@mkdir -p $(ECO_PINS)
	@$(ECO_PIN_ORDER) --north doc/pins/pt_north.csv --south doc/pins/pt_south.csv --check \
	  > $(ECO_PINS)/check.log 2>&1; $(call judge,$(ECO_PINS)/check.log,pin order,eco-pin-order-check)
	@echo "eco-pin-order-check PASS: $(PIN_DOCS) match $(ECO_DEF)"

# The check must fail when pt_in[5] of the north file stands one pin pitch (0.96 um) east of
# where the layout has it
eco-pin-order-check-test: $(ECO_DB)
	@mkdir -p $(ECO_PINS)/moved
	@awk -F, -v OFS=, '$$1 == "pt_in[5]" { $$5 = sprintf("%.3f", $$5 + 0.96) } { print }' doc/pins/pt_north.csv \
	  > $(ECO_PINS)/moved/pt_north.csv
	@if cmp -s doc/pins/pt_north.csv $(ECO_PINS)/moved/pt_north.csv; then \
	  echo "eco-pin-order-check-test FAIL: the fault was not applied"; exit 1; fi
	@if $(ECO_PIN_ORDER) --north $(ECO_PINS)/moved/pt_north.csv --south doc/pins/pt_south.csv --check \
	  > $(ECO_PINS)/moved/check.log 2>&1; then \
	  cat $(ECO_PINS)/moved/check.log; echo "eco-pin-order-check-test FAIL: a moved pin passed"; exit 1; \
	elif grep -q "'pt_in\[5\]," $(ECO_PINS)/moved/check.log; then \
	  grep -E "pt_in\[5\]|^pin order FAIL" $(ECO_PINS)/moved/check.log; \
	  echo "eco-pin-order-check-test PASS: the moved pin failed"; \
	else tail -n 5 $(ECO_PINS)/moved/check.log; echo "eco-pin-order-check-test FAIL: not failed on pt_in[5]"; exit 1; fi

# Pin files for hand-off, written from the ECO's layout, which must give doc/pins byte for byte
$(ECO_PINS)/pt_north.csv $(ECO_PINS)/pt_south.csv &: $(ECO_DB) flow/pt_pin_order.py
	@mkdir -p $(ECO_PINS) && rm -f $(ECO_PINS)/pt_north.csv $(ECO_PINS)/pt_south.csv
	$(call run,$(ECO_PINS)/pin_order.log,$(ECO_PIN_ORDER) --north $(ECO_PINS)/written_north.csv \
	  --south $(ECO_PINS)/written_south.csv)
	@grep '^pin order' $(ECO_PINS)/pin_order.log
	@for edge in north south; do \
	  if ! cmp -s doc/pins/pt_$$edge.csv $(ECO_PINS)/written_$$edge.csv; then \
	    diff doc/pins/pt_$$edge.csv $(ECO_PINS)/written_$$edge.csv | head -n 10; \
	    echo "handoff-eco FAIL: the ECO moved a pass-through pin of the $$edge neighbour"; exit 1; fi; \
	done
	@mv $(ECO_PINS)/written_north.csv $(ECO_PINS)/pt_north.csv && mv $(ECO_PINS)/written_south.csv $(ECO_PINS)/pt_south.csv

# The pin files must fail when the layout has pt_in[191], the last of the north bus, one pin
# pitch (0.96 um) further east. A pin moved within the bus would already fail its order.
eco-handoff-pins-test: $(ECO_DB)
	@rm -rf $(ECO_NEGATIVE)/pins && mkdir -p $(ECO_NEGATIVE)/pins
	@awk '/^ *- pt_in\[191\] \+ NET/ { pin = 1 } \
	  pin && /\+ (FIXED|PLACED) \(/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 960; break }; pin = 0 } \
	  { print }' $(ECO_DEF) > $(ECO_NEGATIVE)/pins/moved.def
	@if cmp -s $(ECO_DEF) $(ECO_NEGATIVE)/pins/moved.def; then echo "eco-handoff-pins-test FAIL: the fault was not applied"; exit 1; fi
	@$(call expect_fail,eco-handoff-pins-test,$(ECO_NEGATIVE)/pins/pt_north.csv ECO_DEF=$(ECO_NEGATIVE)/pins/moved.def \
	  ECO_PINS=$(ECO_NEGATIVE)/pins,$(ECO_NEGATIVE)/pins/moved.log)
	@$(call eco_fault_seen,$(ECO_NEGATIVE)/pins/moved.log,'^> pt_in\[191\]',eco-handoff-pins-test)
	@echo "eco-handoff-pins-test PASS: a moved pin failed"

# Hand-off constraints
# The top's SDC of each mode applied to the ECO's layout with its slow parasitics, and read
# back at every corner with the ECO's netlist. The partition's SDC stays release 1.0's.
ECO_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(ECO_SDC)/hma_top_$(mode).sdc)

$(ECO_SDC)/hma_top_%.sdc: private HANDOFF_SDC = $(ECO_SDC)
$(ECO_SDC)/hma_top_%.sdc: private HANDOFF_VIEWS_hma_top = $(ECO_VIEWS)
$(ECO_SDC)/hma_top_%.sdc: constraints/hma_top_%.sdc $(ECO_DB) $(ECO_VIEWS)/hma_top.lef flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run,$(@D)/hma_top_$*.log,$(call sdc_write,hma_top,$*,$(ECO_DB)))

eco-handoff-sdc-check: $(ECO_SDC)/readback.txt
	@cat $<

$(ECO_SDC)/readback.txt eco-handoff-sdc-test: private HANDOFF_VIEWS_hma_top = $(ECO_VIEWS)

$(ECO_SDC)/readback.txt: $(ECO_SDC_FILES) flow/handoff_sdc_check.tcl
	@rm -f $@ && mkdir -p $(ECO_SDC)/readback
	@failed=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call sdc_readback,hma_top,$(ECO_SDC)/hma_top_$(mode).sdc,$(corner),$(ECO_SDC)/readback/hma_top_$(mode)_$(corner).log,constraints/hma_top_$(mode).sdc); \
	  $(call readback_judge,$(ECO_SDC)/readback/hma_top_$(mode)_$(corner).log);)) \
	  if [ $$failed -ne 0 ]; then echo "eco-handoff-sdc-check FAIL"; exit 1; fi
	@grep -h '^handoff sdc:' $(ECO_SDC)/readback/*.log > $@.new && echo "eco-handoff-sdc-check PASS" >> $@.new && mv $@.new $@

# The read-back must fail when the top's functional SDC lacks the output delays of smp_ready
eco-handoff-sdc-test: $(ECO_SDC)/hma_top_func.sdc flow/handoff_sdc_check.tcl
	@mkdir -p $(ECO_SDC)/negative
	@sed '/^set_output_delay.*{smp_ready}/d' $< > $(ECO_SDC)/negative/no_output_delay.sdc
	@if cmp -s $< $(ECO_SDC)/negative/no_output_delay.sdc; then \
	  echo "eco-handoff-sdc-test FAIL: the fault was not applied"; exit 1; fi
	@failed=0; $(call sdc_readback,hma_top,$(ECO_SDC)/negative/no_output_delay.sdc,typ_1p20V_25C,$(ECO_SDC)/negative/no_output_delay.log,constraints/hma_top_func.sdc); \
	  $(call readback_judge,$(ECO_SDC)/negative/no_output_delay.log); \
	  if [ $$failed -eq 0 ]; then echo "eco-handoff-sdc-test FAIL: the SDC without them passed"; exit 1; \
	  elif grep -q '^  smp_ready$$' $(ECO_SDC)/negative/no_output_delay.log; then \
	    grep -B 3 '^  smp_ready$$' $(ECO_SDC)/negative/no_output_delay.log | grep '^Warning'; \
	    echo "eco-handoff-sdc-test PASS: the SDC without them failed on smp_ready"; \
	  else tail -n 5 $(ECO_SDC)/negative/no_output_delay.log; echo "eco-handoff-sdc-test FAIL: not failed on smp_ready"; exit 1; fi

# The ECO's Liberty against its routed top, with release 1.0's limits
ECO_TOP_LIBS ?= $(ECO_VIEWS)

$(ECO_LIB)/compare.sdc $(ECO_LIB)/model.v &: $(ECO_SDC)/hma_top_func.sdc $(ECO_VIEWS)/hma_top.lef flow/handoff_lib.py
	@mkdir -p $(ECO_LIB)
	$(PYTHON) flow/handoff_lib.py prepare $< $(ECO_VIEWS)/hma_top.v $(ECO_LIB)/compare.sdc $(ECO_LIB)/model.v

eco-handoff-lib-check: $(ECO_LIB)/verdict.txt
	@cat $<

$(ECO_LIB)/verdict.txt eco-handoff-lib-test: private HANDOFF_LIB = $(ECO_LIB)
$(ECO_LIB)/verdict.txt eco-handoff-lib-test: private TOP_VIEWS = $(ECO_VIEWS)

$(ECO_LIB)/verdict.txt: $(ECO_LIB)/compare.sdc flow/handoff_lib_ports.tcl FORCE
	@rm -f $@ $(ECO_LIB)/compare_*.log
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  { $(call lib_ports,routed,$$corner,,routed_$$corner) && \
	    $(call lib_ports,liberty,$$corner,$(ECO_TOP_LIBS)/hma_top_$$corner.lib,liberty_$$corner) && \
	    $(call lib_compare,$$corner,liberty_$$corner,$(ECO_LIB)/compare_$$corner.log); } || failed=1; \
	  grep -E '^liberty compare (PASS|FAIL)' $(ECO_LIB)/compare_$$corner.log; \
	done; if [ $$failed -ne 0 ]; then grep -h -E ' difference | only | one file' $(ECO_LIB)/compare_*.log | head -n 10; \
	  echo "eco-handoff-lib-check FAIL"; exit 1; fi
	@grep -h -E '^liberty compare( PASS|: .* (setup|hold|output))' $(ECO_LIB)/compare_*.log > $@.new
	@echo "eco-handoff-lib-check PASS" >> $@.new && mv $@.new $@

# The comparison must fail when the clock-to-output delays of smp_ready in the typical
# Liberty are 20 ps short
eco-handoff-lib-test: $(ECO_LIB)/compare.sdc flow/handoff_lib_ports.tcl tests/liberty_offset.py
	@mkdir -p $(ECO_LIB)/negative
	@$(PYTHON) tests/liberty_offset.py $(ECO_TOP_LIBS)/hma_top_typ_1p20V_25C.lib $(ECO_LIB)/negative/short.lib \
	  --pin smp_ready --offset -0.020
	@$(call lib_ports,routed,typ_1p20V_25C,,routed_typ_1p20V_25C)
	@$(call lib_ports,liberty,typ_1p20V_25C,$(ECO_LIB)/negative/short.lib,negative/short)
	@if $(call lib_compare,typ_1p20V_25C,negative/short,$(ECO_LIB)/negative/short_compare.log); then \
	  tail -n 5 $(ECO_LIB)/negative/short_compare.log; echo "eco-handoff-lib-test FAIL: the short Liberty passed"; exit 1; \
	elif grep -q '^liberty compare: smp_ready max_.*difference' $(ECO_LIB)/negative/short_compare.log; then \
	  grep -E '^liberty compare: smp_ready |^liberty compare FAIL' $(ECO_LIB)/negative/short_compare.log; \
	  echo "eco-handoff-lib-test PASS: the short Liberty failed on smp_ready"; \
	else tail -n 5 $(ECO_LIB)/negative/short_compare.log; echo "eco-handoff-lib-test FAIL: not failed on smp_ready"; exit 1; fi

# Hand-off folder of release 1.1: the ECO's top with release 1.0's partition
ECO_HANDOFF_TOP_FILES = $(ECO_GDS) $(ECO_VIEWS)/hma_top.lef $(ECO_VIEWS)/hma_top.v \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_VIEWS)/hma_top_$(corner).lib $(ECO_VIEWS)/hma_top_$(corner).spef) \
  $(ECO_SDC_FILES) $(ECO_PINS)/pt_north.csv $(ECO_PINS)/pt_south.csv

$(ECO_HANDOFF)/inputs.hash: $(ECO_GDS) $(ECO_VIEWS)/hma_top.lef $(ECO_SDC_FILES) $(ECO_PINS)/pt_north.csv \
  $(ECO_SDC)/readback.txt $(ECO_LIB)/verdict.txt FORCE
	@$(STAMP) $@ $(HANDOFF_CHAN_FILES) $(ECO_HANDOFF_TOP_FILES)

$(ECO_HANDOFF)/manifest.sha256: $(ECO_HANDOFF)/inputs.hash
	@rm -rf $(ECO_HANDOFF)/hma_chan $(ECO_HANDOFF)/hma_top && mkdir -p $(ECO_HANDOFF)/hma_chan $(ECO_HANDOFF)/hma_top
	cp $(HANDOFF_CHAN_FILES) $(ECO_HANDOFF)/hma_chan/
	cp $(ECO_HANDOFF_TOP_FILES) $(ECO_HANDOFF)/hma_top/
	@cd $(ECO_HANDOFF) && sha256sum hma_chan/* hma_top/* > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	@echo "handoff-eco: $$(wc -l < $@) files in $(ECO_HANDOFF)"

handoff-eco: $(ECO_HANDOFF)/manifest.sha256
