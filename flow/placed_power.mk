# Power of the placed partition, release 2.0 against release 2.1, with the routed partition
# as the calibration against sign-off's figure

include tools/placed_power.mk

# $(call power_report,STAGE,DEF,SDC,SAIF,SCOPE,SPEF): OpenROAD's report on the layout tool's DEF,
# with the layout tool's SPEF where the stage is route
power_report = env POWER_STAGE=$(1) POWER_DEF=$(2) POWER_SDC=$(3) POWER_SAIF=$(4) POWER_SCOPE=$(5) \
  POWER_SPEF=$(6) THREADS=$(THREADS) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/placed_power.tcl

.PHONY: placed-power placed-power-test

PLACED_POWER ?= $(BUILD)/placed_power
PLACED_POWER_CASES := fast_place fast_route lp_place lp_route
PLACED_POWER_PERIOD := 8.6956
PLACED_POWER_SCOPE := hma_chan_tb.dut
PLACED_POWER_SDC := constraints/hma_chan_fast_func.sdc
PLACED_POWER_BENCH := $(abspath rtl/hma_clock_gate.sv tb/hma_chan_tb.sv)
PLACED_POWER_RECORD := runs/signoff.csv

# Unannotated pins
# Every connected pin of the flat netlist lies on a net that the simulation records, and
# neither release's sign-off power run left a pin unannotated, so a pin without activity is a
# fault of names or scope. Such pins take the timer's default activity, which is far from the
# workload's: release 2.0's placed partition read under the bench's scope gives about three
# times its power (make placed-power-test). 0.1% is about 80 pins.
PLACED_POWER_LIMIT := 0.1

# Releases
placed_power_build_fast = $(R2)
placed_power_build_lp = $(LP)
placed_power_src_fast = $(R2_SRC)
placed_power_src_lp = $(LP_SRC)
placed_power_number_fast = 2.0
placed_power_number_lp = 2.1
placed_power_run_fast = hma_chan-fast
placed_power_run_lp = hma_chan-lp

# $(call placed_power_*,CASE) for a case named RELEASE_STAGE
placed_power_release = $(word 1,$(subst _, ,$(1)))
placed_power_stage = $(word 2,$(subst _, ,$(1)))
placed_power_database = $(placed_power_build_$(call placed_power_release,$(1)))/hma_chan/$(call \
  placed_power_stage,$(1))/$(call placed_power_stage,$(1)).odb
placed_power_cases = $(abspath $(placed_power_src_$(call placed_power_release,$(1)))/tests/chan_cases)
placed_power_verdict = $(PYTHON) flow/placed_power.py case $(2) --label $(1) \
  --release $(placed_power_number_$(call placed_power_release,$(1))) --stage $(call placed_power_stage,$(1)) \
  --database $(call placed_power_database,$(1)) --limit $(PLACED_POWER_LIMIT)

PLACED_POWER_LOGS := $(PLACED_POWER_CASES:%=$(PLACED_POWER)/%/power.log)
$(PLACED_POWER)/%/power.log: CASE_DATABASE = $(call placed_power_database,$*)
$(PLACED_POWER)/%/power.log: CASE_STAGE = $(call placed_power_stage,$*)
$(PLACED_POWER)/%/power.log: CASE_SPEF = $(if $(filter route,$(call placed_power_stage,$*)),$(PLACED_POWER)/$*/typ_1p20V_25C.spef)
$(PLACED_POWER)/%/power.log: CASE_FILES = $(PLACED_POWER_BENCH) $(CELL_MODELS) $(SRAM_MODELS) hma_chan.v

# One case
# The layout tool writes the netlist and the DEF from the one database, and for a routed case
# extracts its parasitics as well. The bench prints its window only once the workload has
# ended, so a first run gives the window and a second records the activity in it, stopped at
# its end. The second run is the first again with recording on, so it reaches the window at
# the same times; its recorded length and its stop are checked against the window.
$(PLACED_POWER_LOGS): $(PLACED_POWER)/%/power.log: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/tests
	@for file in $(CASE_DATABASE) $(call placed_power_cases,$*)/workload.hex; do \
	  if [ ! -f $$file ]; then echo "placed-power FAIL: $* has no $$file"; exit 1; fi; \
	done
	@ln -s $(call placed_power_cases,$*) $(@D)/tests/chan_cases
	@printf '+test=workload\n+period_ns=$(PLACED_POWER_PERIOD)\n' > $(@D)/plusargs.f

	@$(call run,$(@D)/netlist.log,$(call power_netlist,$(CASE_DATABASE),$(@D)/hma_chan.v,$(@D)/hma_chan.def))
	@$(if $(CASE_SPEF),$(call run,$(@D)/parasitics.log,$(call power_parasitics,$(CASE_DATABASE),$(@D))),true)

	@(cd $(@D) && $(call power_bench,$(CASE_FILES),plusargs.f,window.status)) > $(@D)/window.log 2>&1; \
	  $(call judge,$(@D)/window.log,BENCH,placed-power $*)
	@$(PYTHON) flow/placed_power.py window $(@D)/window.log $(@D)/window.txt

	@read start end from to < $(@D)/window.txt; \
	  (cd $(@D) && $(call power_activity,$(CASE_FILES),plusargs.f,activity.status,activity.saif,$(PLACED_POWER_SCOPE),$$from,$$to)) \
	    > $(@D)/activity.log 2>&1; \
	  $(call power_stop,$(@D)/activity.status) > $(@D)/stop.txt; \
	  $(PYTHON) flow/saif_pins.py $(@D)/hma_chan.v $(@D)/activity.saif $(@D)/pins.saif --scope $(PLACED_POWER_SCOPE) \
	    --window $$start $$end > $(@D)/pins.log 2>&1; \
	  if ! grep -q '^saif pins PASS$$' $(@D)/pins.log; then tail -n 5 $(@D)/activity.log $(@D)/pins.log; \
	    echo "placed-power FAIL: no activity of $*"; exit 1; fi

	@$(call run,$(@D)/power.log,$(call power_report,$(CASE_STAGE),$(@D)/hma_chan.def,$(PLACED_POWER_SDC),$(@D)/pins.saif,$(subst .,/,$(PLACED_POWER_SCOPE)),$(CASE_SPEF)))
	@$(call placed_power_verdict,$*,$(@D))

# Table of the four cases
# The routed cases are the calibration against sign-off's figures, which OpenROAD's timer
# computes. On the same routed netlist, parasitics and activity the layout tool's own report
# gave release 2.0's registers 8.92 mW against that timer's 14.45 mW, with the other groups
# within 0.1 mW (run placed-power-1), so the report runs in OpenROAD. The parasitics still
# come from the layout tool's extraction, not from sign-off's.
PLACED_POWER_SIGNOFF = $(foreach release,fast lp,--signoff $(placed_power_number_$(release)),$(placed_power_run_$(release)),$(placed_power_build_$(release))/signoff/hma_chan/report.json)

placed-power: $(PLACED_POWER_LOGS)
	@$(PYTHON) flow/placed_power.py report $(foreach case,$(PLACED_POWER_CASES),--case $(case)=$(PLACED_POWER)/$(case)) \
	  --record $(PLACED_POWER_RECORD) $(PLACED_POWER_SIGNOFF) --period $(PLACED_POWER_PERIOD) --limit $(PLACED_POWER_LIMIT) \
	  --rst $(PLACED_POWER)/placed_power.rst --tsv $(PLACED_POWER)/placed_power.tsv
	@echo "placed-power PASS: $(PLACED_POWER)/placed_power.rst and placed_power.tsv"

# Negative run: release 2.0's placed activity read under the bench's scope instead of the
# partition's, which names no pin of the partition
PLACED_POWER_NEGATIVE = $(PLACED_POWER)/negative/wrong_scope
PLACED_POWER_NEGATIVE_SCOPE = $(firstword $(subst ., ,$(PLACED_POWER_SCOPE)))

placed-power-test: $(PLACED_POWER)/fast_place/power.log
	@rm -rf $(PLACED_POWER_NEGATIVE) && mkdir -p $(PLACED_POWER_NEGATIVE)
	@cp $(addprefix $(PLACED_POWER)/fast_place/,window.txt stop.txt activity.log pins.log pins.saif) $(PLACED_POWER_NEGATIVE)/
	@$(call run,$(PLACED_POWER_NEGATIVE)/power.log,$(call power_report,place,$(PLACED_POWER)/fast_place/hma_chan.def,$(PLACED_POWER_SDC),$(PLACED_POWER)/fast_place/pins.saif,$(PLACED_POWER_NEGATIVE_SCOPE),))
	@if $(call placed_power_verdict,fast_place,$(PLACED_POWER_NEGATIVE)) > $(PLACED_POWER_NEGATIVE)/verdict.log; then \
	  cat $(PLACED_POWER_NEGATIVE)/verdict.log; echo "placed-power-test FAIL: a wrong scope passed"; exit 1; fi
	@if ! grep -q 'pins have no activity of their own' $(PLACED_POWER_NEGATIVE)/verdict.log; then \
	  cat $(PLACED_POWER_NEGATIVE)/verdict.log; echo "placed-power-test FAIL: failed for another reason"; exit 1; fi
	@grep -v FAIL $(PLACED_POWER_NEGATIVE)/verdict.log
	@echo "placed-power-test PASS: the wrong scope failed the annotation limit"
