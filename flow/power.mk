# Power of both levels on the full-load, two-channel and idle runs, their ratios and the power report

.PHONY: signoff-power power-ratios power-ratios-test power-report power-macro power-macro-test tap-current \
  tap-current-test

# Power on the full-load, two-channel and idle runs
# The partition's own sign-off runs its own testbench at its ports. Its power at each level
# is taken in place instead, from the top's testbench through the copy of its design
# description that names channel 0 (designs/hma_chan_in_top.json), so that the partition's
# figures and the top's come from the same activity. Each run repeats only the power check
# (and the drop, at full load), with the run and its window set through the configuration's
# variables: the workload and
# two_channel while they accumulate, idle between the times it prints. The top's own
# full-load power and drop come from its whole run.
POWER_RUNS := two_channel idle
CHAN_IN_TOP ?= designs/hma_chan_in_top.json
# The full-load run in place also gives the partition's static drop
power_checks_workload := power,ir
power_checks_two_channel := power
power_checks_idle := power
power_window_workload := -D power_from=accumulate_start_ns -D power_to=accumulate_end_ns
power_window_two_channel := -D power_from=accumulate_start_ns -D power_to=accumulate_end_ns
power_window_idle := -D power_from=idle_start_ns -D power_to=idle_end_ns

$(foreach run,workload $(POWER_RUNS),$(SIGNOFF_OUT)/hma_chan-$(run).verdict): $(SIGNOFF_OUT)/hma_chan-%.verdict: \
  $(SIGNOFF_OUT)/hma_chan.verdict $(CHAN_IN_TOP) FORCE
	@$(call signoff_run,$(CHAN_SIGNOFF),hma_chan-$*,--only $(power_checks_$*) -D power_run=test=$* \
	  $(power_window_$*) -D chan_design=$(CHAN_IN_TOP))

$(foreach run,$(POWER_RUNS),$(SIGNOFF_OUT)/hma_top-$(run).verdict): $(SIGNOFF_OUT)/hma_top-%.verdict: \
  $(SIGNOFF_OUT)/hma_top.verdict FORCE
	@$(call signoff_run,$(TOP_SIGNOFF),hma_top-$*,--only power -D power_run=test=$* $(power_window_$*))

# Disabled channels of the two-channel run
# The partition's power is that of the bench instance that its design description names
# (channel 0), so each disabled channel gets a copy of the description with its own instance,
# which the partition's configuration takes through chan_design.
TWO_CHANNEL_DISABLED := u_chan1 u_chan3
POWER_DESIGNS := $(SIGNOFF_OUT)/designs

$(POWER_DESIGNS)/hma_chan-%.json: $(CHAN_IN_TOP) rtl/hma_top.sv flow/bench_instance.py
	$(PYTHON) flow/bench_instance.py $(CHAN_IN_TOP) dut.$* $@

$(foreach name,$(TWO_CHANNEL_DISABLED),$(SIGNOFF_OUT)/hma_chan-two_channel-$(name).verdict): \
  $(SIGNOFF_OUT)/hma_chan-two_channel-%.verdict: $(SIGNOFF_OUT)/hma_chan.verdict $(POWER_DESIGNS)/hma_chan-%.json FORCE
	@$(call signoff_run,$(CHAN_SIGNOFF),hma_chan-two_channel-$*,--only power -D power_run=test=two_channel \
	  $(power_window_two_channel) -D chan_design=$(POWER_DESIGNS)/hma_chan-$*.json)

POWER_LEVEL_RUNS := hma_top $(addprefix hma_top-,$(POWER_RUNS)) $(addprefix hma_chan-,workload $(POWER_RUNS)) \
  $(addprefix hma_chan-two_channel-,$(TWO_CHANNEL_DISABLED))

signoff-power: $(foreach run,$(filter-out hma_top,$(POWER_LEVEL_RUNS)),$(SIGNOFF_OUT)/$(run).verdict)
	@for run in $(POWER_LEVEL_RUNS); do \
	  if ! grep -s -q -E '^PASS +power ' $(SIGNOFF_OUT)/$$run.log || [ ! -f $(SIGNOFF_OUT)/$$run/power/instances.tsv ]; then \
	    grep -s -E 'power' $(SIGNOFF_OUT)/$$run.log | head -n 5; \
	    echo "power ratios FAIL: the power check of $$run did not pass or gave no power/instances.tsv" \
	      "(see $(SIGNOFF_OUT)/$$run.log)"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory power-report

# Power ratios from the sign-off power runs of both levels, given as their output folders:
# POWER_WORKLOAD, POWER_TWO_CHANNEL and POWER_IDLE of the top, POWER_CHAN_WORKLOAD,
# POWER_CHAN_TWO_CHANNEL and POWER_CHAN_IDLE of the partition as channel 0, and
# POWER_CHAN_DISABLED, INSTANCE=FOLDER for each disabled channel. They default to the runs
# of make signoff.
POWER_WORKLOAD ?= $(SIGNOFF_OUT)/hma_top
POWER_TWO_CHANNEL ?= $(SIGNOFF_OUT)/hma_top-two_channel
POWER_IDLE ?= $(SIGNOFF_OUT)/hma_top-idle
POWER_CHAN_WORKLOAD ?= $(SIGNOFF_OUT)/hma_chan-workload
POWER_CHAN_TWO_CHANNEL ?= $(SIGNOFF_OUT)/hma_chan-two_channel
POWER_CHAN_IDLE ?= $(SIGNOFF_OUT)/hma_chan-idle
POWER_CHAN_DISABLED ?= $(foreach name,$(TWO_CHANNEL_DISABLED),$(name)=$(SIGNOFF_OUT)/hma_chan-two_channel-$(name))
POWER_FOLDERS = POWER_WORKLOAD POWER_TWO_CHANNEL POWER_IDLE POWER_CHAN_WORKLOAD POWER_CHAN_TWO_CHANNEL POWER_CHAN_IDLE \
  POWER_CHAN_DISABLED
POWER_UNSET = $(strip $(foreach folder,$(POWER_FOLDERS),$(if $($(folder)),,$(folder))))
# $(call power_ratios,OPTIONS)
power_ratios = if [ -n "$(POWER_UNSET)" ]; then echo "power ratios FAIL: $(POWER_UNSET) must name the runs"; exit 2; fi; \
  $(PYTHON) flow/power_ratios.py --workload "$(POWER_WORKLOAD)" --two-channel "$(POWER_TWO_CHANNEL)" \
    --idle "$(POWER_IDLE)" --chan-workload "$(POWER_CHAN_WORKLOAD)" --chan-two-channel "$(POWER_CHAN_TWO_CHANNEL)" \
    --chan-idle "$(POWER_CHAN_IDLE)" $(foreach entry,$(POWER_CHAN_DISABLED),--chan-disabled "$(entry)") $(1)

power-ratios:
	@$(call power_ratios,)

power-ratios-test:
	@$(PYTHON) tests/power_ratios_test.py

# Power report for hand-off
# Power of every case at each level and combined, split into cells and SRAMs, and the static
# drop at 1.25 times full load, from the runs above as they stand
POWER_REPORT ?= $(BUILD)/handoff/power.rst

power-report:
	@$(call power_ratios,--report $(POWER_REPORT))

# Partition's power at the top
# macro_mw.hma_chan of the top's configuration is copied by hand from the partition's
# full-load run in place, so the top's run starts only when it is that run's power_mw rounded
# to 0.01 mW.
power-macro: $(SIGNOFF_OUT)/hma_chan-workload.verdict
	@$(PYTHON) flow/power_macro.py $(TOP_SIGNOFF) hma_chan $(SIGNOFF_OUT)/hma_chan-workload/report.json \
	  $(if $(CHAN_RUN_NAME),--run $(CHAN_RUN_NAME))

power-macro-test:
	@$(PYTHON) tests/power_macro_test.py

# Current of each supply tap
# Counted from the segment currents of the top's IR analysis at full load, across a box
# around each tap, and checked against the rail's total current
tap-current: $(SIGNOFF_OUT)/hma_top.verdict
	@$(PYTHON) flow/tap_current.py $(TOP_SIGNOFF) $(SIGNOFF_OUT)/hma_top

tap-current-test:
	@$(PYTHON) tests/tap_current_test.py
