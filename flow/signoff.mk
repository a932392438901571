# Views of the routed top and the whole sign-off

TOP_VIEWS := $(TOP)/views
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
# Slow last, since that session also writes the abstract and the netlist that mark the stage done
TOP_VIEW_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C

.PHONY: views-top signoff signoff-chan signoff-top signoff-negative

views-top: $(TOP_VIEWS)/hma_top.lef

# Top-level views
# Abstract, timing view and SPEF for each corner from the routed top, each corner in a
# session of its own with the partition's view of that corner, from the constraints
# without their driving cells, and the final netlist
$(TOP_VIEWS)/inputs.hash: $(TOP)/route/routed.odb $(CHAN_VIEWS)/hma_chan.lef FORCE
	@$(STAMP) $@ $(TOP)/route/routed.odb $(TOP_SDC_BASE)_func.sdc flow/views_top.tcl flow/spef_scale.tcl flow/wire_rc.tcl $(CHAN_VIEWS)/hma_chan.lef \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(CHAN_VIEWS)/hma_chan_$(corner).lib)

$(TOP_VIEWS)/hma_top.lef: $(TOP_VIEWS)/inputs.hash
	@rm -f $@
	sed '/set_driving_cell/d' $(TOP_SDC_BASE)_func.sdc > $(TOP_VIEWS)/views.sdc
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(call run,$(TOP_VIEWS)/$$corner.log,env VIEWS_CORNER=$$corner VIEWS_OUT=$(TOP_VIEWS) CHAN_VIEWS=$(CHAN_VIEWS) \
	    VIEWS_DB=$(TOP)/route/routed.odb VIEWS_SDC=$(TOP_VIEWS)/views.sdc $(PNR) flow/views_top.tcl) || exit 1; \
	  grep -E '^(top view|worst slack)' $(TOP_VIEWS)/$$corner.log | tr '\n' ' '; echo; \
	done

# Sign-off
# Every level is rebuilt to GDS through the dependencies, then the sign-off command runs on
# the partition and on the top, whole and one after the other, then the project's own
# checks. The top's levels check reads the partition's run at $(SIGNOFF_OUT)/hma_chan,
# where its configuration points. A run's record is written whatever its verdict, so that
# the top still runs when the partition fails; signoff-chan and signoff-top judge them. Both
# runs apply the release bars.
SIGNOFF_OPTIONS ?= --release
CHAN_SIGNOFF_OPTIONS ?= --release
# $(call signoff_run,CONFIG,NAME,OPTIONS)
signoff_run = mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(2).verdict; \
  signoff run $(1) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(2) $(3) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
  status=$$?; { tail -n 1 $(SIGNOFF_OUT)/$(2).log; echo "exit $$status"; } > $(SIGNOFF_OUT)/$(2).verdict

# $(call signoff_judge,NAME,TARGET): SIGNOFF PASS alone passes
signoff_judge = grep -E 'FAIL|ERROR|OPEN' $(SIGNOFF_OUT)/$(1).log | head -n 40; head -n 1 $(SIGNOFF_OUT)/$(1).verdict; \
  if ! grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(1).verdict || ! grep -q '^exit 0$$' $(SIGNOFF_OUT)/$(1).verdict; then \
    echo "$(2) FAIL: $$(head -n 1 $(SIGNOFF_OUT)/$(1).verdict), see $(SIGNOFF_OUT)/$(1).log"; exit 1; fi

$(SIGNOFF_OUT)/hma_chan.verdict: $(CHAN)/gds/hma_chan.gds FORCE
	@$(call signoff_run,$(CHAN_SIGNOFF),hma_chan,$(CHAN_SIGNOFF_OPTIONS))

$(SIGNOFF_OUT)/hma_top.verdict: $(SIGNOFF_OUT)/hma_chan.verdict power-macro $(TOP)/gds/hma_top.gds FORCE
	@$(call signoff_run,$(TOP_SIGNOFF),hma_top,$(SIGNOFF_OPTIONS))

signoff-chan: $(SIGNOFF_OUT)/hma_chan.verdict
	@$(call signoff_judge,hma_chan,signoff-chan)

signoff-top: $(SIGNOFF_OUT)/hma_top.verdict
	@$(call signoff_judge,hma_top,signoff-top)

# The project's own checks follow the two runs in this order when make runs one job at a time,
# then the negative cases that each must fail.
signoff: signoff-chan signoff-top scan-chan scan-top xreset latency coverage-wrap checks-chan lane-top taps-top flat-timing signoff-power \
  tap-current \
  pin-order-check handoff-sdc-check handoff-lib-check signoff-negative

signoff-negative: scan-negative xreset-negative latency-negative coverage-wrap-negative lane-top-test taps-top-test flat-timing-negative \
  power-ratios-test power-macro-test tap-current-test pin-order-check-test handoff-sdc-test handoff-lib-test
