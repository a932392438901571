# Power of both levels on the full-load, two-channel and idle runs, and their ratios

.PHONY: signoff-power power-ratios power-ratios-test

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

# Power ratios from the sign-off power runs of both levels, given as their output folders:
# POWER_WORKLOAD, POWER_TWO_CHANNEL and POWER_IDLE of the top, and POWER_CHAN_WORKLOAD,
# POWER_CHAN_TWO_CHANNEL and POWER_CHAN_IDLE of the partition
POWER_FOLDERS = POWER_WORKLOAD POWER_TWO_CHANNEL POWER_IDLE POWER_CHAN_WORKLOAD POWER_CHAN_TWO_CHANNEL POWER_CHAN_IDLE
POWER_UNSET = $(strip $(foreach folder,$(POWER_FOLDERS),$(if $($(folder)),,$(folder))))
power-ratios:
	@if [ -n "$(POWER_UNSET)" ]; then echo "power ratios FAIL: $(POWER_UNSET) must name the runs"; exit 2; fi
	@$(PYTHON) flow/power_ratios.py --workload "$(POWER_WORKLOAD)" --two-channel "$(POWER_TWO_CHANNEL)" \
	  --idle "$(POWER_IDLE)" --chan-workload "$(POWER_CHAN_WORKLOAD)" \
	  --chan-two-channel "$(POWER_CHAN_TWO_CHANNEL)" --chan-idle "$(POWER_CHAN_IDLE)"

power-ratios-test:
	@$(PYTHON) tests/power_ratios_test.py
