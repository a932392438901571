# Hand-off to chip integration: the views of both levels, their constraints as plain SDC, the
# checks of both against the routed layout, and the pass-through pin order

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SDC := $(HANDOFF)/sdc
HANDOFF_LIB := $(HANDOFF)/liberty
HANDOFF_PINS := $(HANDOFF)/pins
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

.PHONY: pin-summary pin-order pin-order-doc pin-order-check pin-order-check-test handoff-sdc handoff-sdc-check \
  handoff-sdc-test handoff-lib-check handoff-lib-test handoff

# Pass-through pin order
# One file for each neighbour, with the bus of its edge and the pass-through clock and reset.
# The committed copies in doc/pins are written by pin-order-doc from the final layout, and
# pin-order-check fails on any difference between them and the routed layout.
PIN_ORDER = $(PYTHON) flow/pt_pin_order.py $(TOP)/route/routed.def
PIN_DOCS := doc/pins/pt_north.csv doc/pins/pt_south.csv

pin-order: $(HANDOFF_PINS)/pt_north.csv

$(HANDOFF_PINS)/pt_north.csv $(HANDOFF_PINS)/pt_south.csv &: $(TOP)/route/routed.odb flow/pt_pin_order.py
	@mkdir -p $(HANDOFF_PINS)
	$(call run,$(HANDOFF_PINS)/pin_order.log,$(PIN_ORDER) --north $(HANDOFF_PINS)/pt_north.csv \
	  --south $(HANDOFF_PINS)/pt_south.csv)
	@grep '^pin order' $(HANDOFF_PINS)/pin_order.log

pin-order-doc: $(TOP)/route/routed.odb
	@mkdir -p doc/pins
	$(PIN_ORDER) --north doc/pins/pt_north.csv --south doc/pins/pt_south.csv

pin-order-check: $(TOP)/route/routed.odb
	@mkdir -p $(HANDOFF_PINS)
	@$(PIN_ORDER) --north doc/pins/pt_north.csv --south doc/pins/pt_south.csv --check \
	  > $(HANDOFF_PINS)/check.log 2>&1; $(call judge,$(HANDOFF_PINS)/check.log,pin order,pin-order-check)
	@echo "pin-order-check PASS: $(PIN_DOCS) match $(TOP)/route/routed.def"

# The check must fail when pt_in[5] of the north file stands one pin pitch (0.96 um) east of
# where the layout has it
pin-order-check-test: $(TOP)/route/routed.odb
	@mkdir -p $(HANDOFF_PINS)/moved
	@awk -F, -v OFS=, '$$1 == "pt_in[5]" { $$5 = sprintf("%.3f", $$5 + 0.96) } { print }' doc/pins/pt_north.csv \
	  > $(HANDOFF_PINS)/moved/pt_north.csv
	@if cmp -s doc/pins/pt_north.csv $(HANDOFF_PINS)/moved/pt_north.csv; then \
	  echo "pin-order-check-test FAIL: the fault was not applied"; exit 1; fi
	@if $(PIN_ORDER) --north $(HANDOFF_PINS)/moved/pt_north.csv --south doc/pins/pt_south.csv --check \
	  > $(HANDOFF_PINS)/moved/check.log 2>&1; then \
	  cat $(HANDOFF_PINS)/moved/check.log; echo "pin-order-check-test FAIL: a moved pin passed"; exit 1; \
	elif grep -q "'pt_in\[5\]," $(HANDOFF_PINS)/moved/check.log; then \
	  grep -E "pt_in\[5\]|^pin order FAIL" $(HANDOFF_PINS)/moved/check.log; \
	  echo "pin-order-check-test PASS: the moved pin failed"; \
	else tail -n 5 $(HANDOFF_PINS)/moved/check.log; echo "pin-order-check-test FAIL: not failed on pt_in[5]"; exit 1; fi

# Pins by edge of both levels' routed layouts, for the integration notes: each port or bus with
# its edge, count, layers and span along the edge
pin-summary: $(HANDOFF_PINS)/summary_hma_top.csv $(HANDOFF_PINS)/summary_hma_chan.csv
	@grep -h '^pin summary' $^

$(HANDOFF_PINS)/summary_hma_top.csv: $(TOP)/route/routed.odb flow/pin_summary.py flow/pt_pin_order.py
	@mkdir -p $(@D)
	$(call run,$@.new,$(PYTHON) flow/pin_summary.py $(TOP)/route/routed.def) && mv $@.new $@

$(HANDOFF_PINS)/summary_hma_chan.csv: $(CHAN)/route/route.odb flow/pin_summary.py flow/pt_pin_order.py
	@mkdir -p $(@D)
	$(call run,$@.new,$(PYTHON) flow/pin_summary.py $(CHAN)/route/route.def) && mv $@.new $@

# Hand-off constraints
# Each level's SDC of each mode is applied to the routed layout with the slow parasitics and
# written back by the timer. The port budgets then name the register clock pin that the
# sign-off command's procedures chose at the slow corner, and need those procedures no more.
HANDOFF_SDC_CORNER := slow_1p08V_125C
HANDOFF_SDC_FILES := $(foreach level,hma_chan hma_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(level)_$(mode).sdc))
# Views and partition views of each level
HANDOFF_VIEWS_hma_chan = $(CHAN)/views
HANDOFF_CHAN_hma_chan =
HANDOFF_VIEWS_hma_top = $(TOP_VIEWS)
HANDOFF_CHAN_hma_top = $(CHAN)/views

# Constraints that the build of each level used, by mode
HANDOFF_SOURCE_hma_chan = $(CHAN_SDC)
HANDOFF_SOURCE_hma_top = $(TOP_SDC_BASE)

# $(call sdc_write,LEVEL,MODE,DATABASE[,SOURCE SDC,OUTPUT])
sdc_write = env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_DB=$(3) \
  HANDOFF_SPEF=$(HANDOFF_VIEWS_$(1))/$(1)_$(HANDOFF_SDC_CORNER).spef HANDOFF_CHAN=$(HANDOFF_CHAN_$(1)) \
  HANDOFF_SDC=$(or $(4),$(HANDOFF_SOURCE_$(1))_$(2).sdc) HANDOFF_OUT=$(or $(5),$(HANDOFF_SDC)/$(1)_$(2).sdc) \
  $(PNR) flow/handoff_sdc.tcl

handoff-sdc: $(HANDOFF_SDC_FILES)

$(HANDOFF_SDC)/hma_chan_%.sdc: $(CHAN_SDC)_%.sdc $(CHAN)/route/route.odb $(CHAN)/views/hma_chan.lef \
  flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run,$(@D)/hma_chan_$*.log,$(call sdc_write,hma_chan,$*,$(CHAN)/route/route.odb))

$(HANDOFF_SDC)/hma_top_%.sdc: $(TOP_SDC_BASE)_%.sdc $(TOP)/route/routed.odb $(TOP_VIEWS)/hma_top.lef \
  $(CHAN)/views/hma_chan.lef flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run,$(@D)/hma_top_$*.log,$(call sdc_write,hma_top,$*,$(TOP)/route/routed.odb))

# Read-back of each hand-off SDC with the hand-off netlist and parasitics, one corner a
# session. A run fails on any warning in its log, an unconstrained endpoint among them, on a
# connected driver without parasitics, and on a clock whose period differs from the one in the
# constraints that the build used.
# $(call sdc_readback,LEVEL,SDC,CORNER,LOG,SOURCE SDC)
sdc_readback = env HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(2) HANDOFF_SOURCE=$(5) \
  HANDOFF_NETLIST=$(HANDOFF_VIEWS_$(1))/$(1).v HANDOFF_SPEF=$(HANDOFF_VIEWS_$(1))/$(1)_$(3).spef \
  HANDOFF_CHAN=$(HANDOFF_CHAN_$(1)) $(PNR) flow/handoff_sdc_check.tcl > $(4) 2>&1
# $(call readback_judge,LOG): the exit status, one PASS line and no warning or error of the timer
tool_warning = '^(Warning|Error)|\[(WARNING|ERROR)'
# One warning is waived, in the top's shift mode alone: test mode holds the synchronized core
# reset inactive, so the partitions' rst_n pins are tied, which their functional timing
# views cannot show. The partition's own shift-mode timing leaves rst_n free, which covers
# the tied case.
waived_warning = '^\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: u_chan0/rst_n, u_chan1/rst_n, u_chan2/rst_n, u_chan3/rst_n\.$$'
readback_warnings = grep -E $(tool_warning) $(1) | { if [ "$(findstring hma_top_shift,$(1))" ]; then grep -v -E $(waived_warning); else cat; fi; }
readback_judge = status=$$?; grep '^handoff sdc:' $(1); \
  if [ $$status -ne 0 ] || [ "$$(grep -c '^handoff sdc PASS' $(1))" != 1 ] || [ -n "$$($(readback_warnings))" ]; then \
    $(readback_warnings) | head -n 5; echo "handoff-sdc-check: FAIL in $(1)"; failed=1; fi

handoff-sdc-check: $(HANDOFF_SDC)/readback.txt
	@cat $<

$(HANDOFF_SDC)/readback.txt: $(HANDOFF_SDC_FILES) flow/handoff_sdc_check.tcl $(foreach level,hma_chan hma_top,\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SOURCE_$(level))_$(mode).sdc))
	@rm -f $@ && mkdir -p $(HANDOFF_SDC)/readback
	@failed=0; $(foreach level,hma_chan hma_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call sdc_readback,$(level),$(HANDOFF_SDC)/$(level)_$(mode).sdc,$(corner),$(HANDOFF_SDC)/readback/$(level)_$(mode)_$(corner).log,$(HANDOFF_SOURCE_$(level))_$(mode).sdc); \
	  $(call readback_judge,$(HANDOFF_SDC)/readback/$(level)_$(mode)_$(corner).log);))) \
	  if [ $$failed -ne 0 ]; then echo "handoff-sdc-check FAIL"; exit 1; fi
	@grep -h '^handoff sdc:' $(HANDOFF_SDC)/readback/*.log > $@.new && echo "handoff-sdc-check PASS" >> $@.new && mv $@.new $@

# The read-back must fail when the top's functional SDC lacks the output delays of smp_ready
handoff-sdc-test: $(HANDOFF_SDC)/hma_top_func.sdc flow/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_SDC)/negative
	@sed '/^set_output_delay.*{smp_ready}/d' $< > $(HANDOFF_SDC)/negative/no_output_delay.sdc
	@if cmp -s $< $(HANDOFF_SDC)/negative/no_output_delay.sdc; then \
	  echo "handoff-sdc-test FAIL: the fault was not applied"; exit 1; fi
	@failed=0; $(call sdc_readback,hma_top,$(HANDOFF_SDC)/negative/no_output_delay.sdc,typ_1p20V_25C,$(HANDOFF_SDC)/negative/no_output_delay.log,$(TOP_SDC_BASE)_func.sdc); \
	  $(call readback_judge,$(HANDOFF_SDC)/negative/no_output_delay.log); \
	  if [ $$failed -eq 0 ]; then echo "handoff-sdc-test FAIL: the SDC without them passed"; exit 1; \
	  elif grep -q '^  smp_ready$$' $(HANDOFF_SDC)/negative/no_output_delay.log; then \
	    grep -B 3 '^  smp_ready$$' $(HANDOFF_SDC)/negative/no_output_delay.log | grep '^Warning'; \
	    echo "handoff-sdc-test PASS: the SDC without them failed on smp_ready"; \
	  else tail -n 5 $(HANDOFF_SDC)/negative/no_output_delay.log; echo "handoff-sdc-test FAIL: not failed on smp_ready"; exit 1; fi

# A release whose clocks differ from release 1.0's: the read-back must fail on the top's
# functional SDC written from release 1.0's constraints, naming core_clk's period
.PHONY: handoff-sdc-period-test
handoff-sdc-period-test: OTHER_SDC = constraints/hma_top_func.sdc
handoff-sdc-period-test: OTHER_OUT = $(HANDOFF_SDC)/negative/other/hma_top_func.sdc
handoff-sdc-period-test: $(TOP)/route/routed.odb $(TOP_VIEWS)/hma_top.lef flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl
	@if cmp -s constraints/hma_top_func.sdc $(TOP_SDC_BASE)_func.sdc; then \
	  echo "handoff-sdc-period-test FAIL: this build uses release 1.0's constraints, so there is no other period"; exit 1; fi
	@mkdir -p $(HANDOFF_SDC)/negative/other
	$(call run,$(HANDOFF_SDC)/negative/other_write.log,$(call sdc_write,hma_top,func,$(TOP)/route/routed.odb,$(OTHER_SDC),$(OTHER_OUT)))
	@failed=0; $(call sdc_readback,hma_top,$(HANDOFF_SDC)/negative/other/hma_top_func.sdc,typ_1p20V_25C,$(HANDOFF_SDC)/negative/other_period.log,$(TOP_SDC_BASE)_func.sdc); \
	  $(call readback_judge,$(HANDOFF_SDC)/negative/other_period.log); \
	  if [ $$failed -eq 0 ]; then echo "handoff-sdc-period-test FAIL: the SDC from release 1.0's constraints passed"; exit 1; \
	  elif grep -q '^handoff sdc: clock core_clk period' $(HANDOFF_SDC)/negative/other_period.log; then \
	    grep '^handoff sdc: clock ' $(HANDOFF_SDC)/negative/other_period.log; \
	    echo "handoff-sdc-period-test PASS: the SDC from release 1.0's constraints failed on core_clk's period"; \
	  else tail -n 5 $(HANDOFF_SDC)/negative/other_period.log; echo "handoff-sdc-period-test FAIL: not failed on core_clk's period"; exit 1; fi

# The top's Liberty against the routed top
# At each corner the routed top (netlist, SPEF) and the Liberty cell under a wrapper with the
# same ports are timed under the same constraints, and the worst slack of every setup, hold and
# clock-to-output check at each port with a budget must agree. The limits are on the Liberty's
# slack less the routed top's: 10 ps where the Liberty is optimistic and 50 ps where it is
# pessimistic, since an optimistic error hides a miss at the chip and a pessimistic one only
# costs margin.
HANDOFF_LIB_OPTIMISTIC := 0.010
HANDOFF_LIB_PESSIMISTIC := 0.050
# Folder of the Liberty files that the comparison reads
HANDOFF_TOP_LIBS ?= $(TOP_VIEWS)

$(HANDOFF_LIB)/compare.sdc $(HANDOFF_LIB)/model.v &: $(HANDOFF_SDC)/hma_top_func.sdc $(TOP_VIEWS)/hma_top.lef \
  flow/handoff_lib.py
	@mkdir -p $(HANDOFF_LIB)
	$(PYTHON) flow/handoff_lib.py prepare $< $(TOP_VIEWS)/hma_top.v $(HANDOFF_LIB)/compare.sdc $(HANDOFF_LIB)/model.v

# $(call lib_ports,SIDE,CORNER,LIBERTY,NAME)
lib_ports = { env HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB=$(3) HANDOFF_OUT=$(HANDOFF_LIB)/$(4).csv \
  HANDOFF_SDC=$(HANDOFF_LIB)/compare.sdc HANDOFF_NETLIST=$(TOP_VIEWS)/hma_top.v HANDOFF_SPEF=$(TOP_VIEWS)/hma_top_$(2).spef \
  HANDOFF_CHAN=$(CHAN)/views HANDOFF_LEF=$(TOP_VIEWS)/hma_top.lef HANDOFF_MODEL=$(HANDOFF_LIB)/model.v \
  $(PNR) flow/handoff_lib_ports.tcl > $(HANDOFF_LIB)/$(4).log 2>&1 && ! grep -E $(tool_warning) $(HANDOFF_LIB)/$(4).log \
  || { tail -n 5 $(HANDOFF_LIB)/$(4).log; echo "handoff-lib-check: FAIL in $(HANDOFF_LIB)/$(4).log"; false; }; }
# $(call lib_compare,CORNER,LIBERTY NAME,LOG)
lib_compare = $(PYTHON) flow/handoff_lib.py compare $(HANDOFF_LIB)/compare.sdc $(HANDOFF_LIB)/routed_$(1).csv \
  $(HANDOFF_LIB)/$(2).csv --corner $(1) --optimistic $(HANDOFF_LIB_OPTIMISTIC) \
  --pessimistic $(HANDOFF_LIB_PESSIMISTIC) > $(3) 2>&1

handoff-lib-check: $(HANDOFF_LIB)/verdict.txt
	@cat $<

# The comparison takes seconds and runs every time, so that Liberty files from another folder
# are judged as well.
$(HANDOFF_LIB)/verdict.txt: $(HANDOFF_LIB)/compare.sdc flow/handoff_lib_ports.tcl FORCE
	@rm -f $@ $(HANDOFF_LIB)/compare_*.log
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  { $(call lib_ports,routed,$$corner,,routed_$$corner) && \
	    $(call lib_ports,liberty,$$corner,$(HANDOFF_TOP_LIBS)/hma_top_$$corner.lib,liberty_$$corner) && \
	    $(call lib_compare,$$corner,liberty_$$corner,$(HANDOFF_LIB)/compare_$$corner.log); } || failed=1; \
	  grep -E '^liberty compare (PASS|FAIL)' $(HANDOFF_LIB)/compare_$$corner.log; \
	done; if [ $$failed -ne 0 ]; then grep -h -E ' difference | only | one file' $(HANDOFF_LIB)/compare_*.log | head -n 10; \
	  echo "handoff-lib-check FAIL"; exit 1; fi
	@grep -h -E '^liberty compare( PASS|: .* (setup|hold|output))' $(HANDOFF_LIB)/compare_*.log > $@.new
	@echo "handoff-lib-check PASS" >> $@.new && mv $@.new $@

# The comparison must fail when the clock-to-output delays of smp_ready in the typical
# Liberty are 20 ps short
handoff-lib-test: $(HANDOFF_LIB)/compare.sdc flow/handoff_lib_ports.tcl tests/liberty_offset.py
	@mkdir -p $(HANDOFF_LIB)/negative
	@$(PYTHON) tests/liberty_offset.py $(HANDOFF_TOP_LIBS)/hma_top_typ_1p20V_25C.lib $(HANDOFF_LIB)/negative/short.lib \
	  --pin smp_ready --offset -0.020
	@$(call lib_ports,routed,typ_1p20V_25C,,routed_typ_1p20V_25C)
	@$(call lib_ports,liberty,typ_1p20V_25C,$(HANDOFF_LIB)/negative/short.lib,negative/short)
	@if $(call lib_compare,typ_1p20V_25C,negative/short,$(HANDOFF_LIB)/negative/short_compare.log); then \
	  tail -n 5 $(HANDOFF_LIB)/negative/short_compare.log; echo "handoff-lib-test FAIL: the short Liberty passed"; exit 1; \
	elif grep -q '^liberty compare: smp_ready max_.*difference' $(HANDOFF_LIB)/negative/short_compare.log; then \
	  grep -E '^liberty compare: smp_ready |^liberty compare FAIL' $(HANDOFF_LIB)/negative/short_compare.log; \
	  echo "handoff-lib-test PASS: the short Liberty failed on smp_ready"; \
	else tail -n 5 $(HANDOFF_LIB)/negative/short_compare.log; echo "handoff-lib-test FAIL: not failed on smp_ready"; exit 1; fi

# Hand-off folder
HANDOFF_CHAN_FILES = $(CHAN)/gds/hma_chan.gds $(CHAN)/views/hma_chan.lef $(CHAN)/views/hma_chan.v \
  $(foreach corner,$(CHAN_VIEW_CORNERS),$(CHAN)/views/hma_chan_$(corner).lib $(CHAN)/views/hma_chan_$(corner).spef) \
  $(HANDOFF_SDC)/hma_chan_func.sdc $(HANDOFF_SDC)/hma_chan_shift.sdc
HANDOFF_TOP_FILES = $(TOP)/gds/hma_top.gds $(TOP_VIEWS)/hma_top.lef $(TOP_VIEWS)/hma_top.v \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/hma_top_$(corner).lib $(TOP_VIEWS)/hma_top_$(corner).spef) \
  $(HANDOFF_SDC)/hma_top_func.sdc $(HANDOFF_SDC)/hma_top_shift.sdc $(HANDOFF_PINS)/pt_north.csv $(HANDOFF_PINS)/pt_south.csv

$(HANDOFF)/inputs.hash: $(CHAN)/gds/hma_chan.gds $(CHAN)/views/hma_chan.lef $(TOP)/gds/hma_top.gds \
  $(TOP_VIEWS)/hma_top.lef $(HANDOFF_SDC_FILES) $(HANDOFF_PINS)/pt_north.csv $(HANDOFF_SDC)/readback.txt \
  $(HANDOFF_LIB)/verdict.txt FORCE
	@$(STAMP) $@ $(HANDOFF_CHAN_FILES) $(HANDOFF_TOP_FILES)

$(HANDOFF)/manifest.sha256: $(HANDOFF)/inputs.hash
	@rm -rf $(HANDOFF)/hma_chan $(HANDOFF)/hma_top && mkdir -p $(HANDOFF)/hma_chan $(HANDOFF)/hma_top
	cp $(HANDOFF_CHAN_FILES) $(HANDOFF)/hma_chan/
	cp $(HANDOFF_TOP_FILES) $(HANDOFF)/hma_top/
	@cd $(HANDOFF) && sha256sum hma_chan/* hma_top/* > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF)"

handoff: $(HANDOFF)/manifest.sha256
