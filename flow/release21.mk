# Release 2.1: release 2.0 with less power at full load, a layout of its own at both levels
#
# Release 2.1 builds in $(LP) with release 1.0's stages, run by a make of their own with release
# 2.1's sources and sign-off configurations: `make lp-TARGET` runs TARGET there (lp-place-chan,
# lp-route-top, lp-signoff-chan and so on). The RTL is rtl/ with the whole files of
# rtl/release-2.0/ in place of their namesakes, and those of rtl/release-2.1/ in place of both.
# The testbench, model and cases are release 2.0's patched copy with the patches of
# eco/release-2.1/ on top, in $(LP_SRC). Constraints are release 2.0's, since the clocks and
# limits are the same.

LP ?= $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard eco/release-2.1/*.patch))
LP_RTL := $(sort $(wildcard rtl/release-2.1/*.sv))
LP_RTL_FOLDERS := --rtl rtl/release-2.1 --rtl rtl/release-2.0
# Every run of release 2.1's layouts keeps to eight threads, so that they repeat
LP_THREADS ?= 8
LP_VARS = BUILD=$(LP) R2=$(LP) CHECKS_LAYOUT=release-2.1 THREADS=$(LP_THREADS) TOP_SPARES=1 \
  CHAN_DESIGN=$(LP_SRC)/design_chan.json TOP_DESIGN=$(LP_SRC)/design_top.json \
  CHAN_IN_TOP=$(LP_SRC)/design_chan_in_top.json \
  CHAN_SDC=constraints/hma_chan_fast TOP_SDC_BASE=constraints/hma_top_fast \
  CHAN_SIGNOFF=signoff/hma_chan_lp.toml TOP_SIGNOFF=signoff/hma_top_lp.toml CHAN_RUN_NAME=hma_chan-lp \
  FLAT_CORE_PERIOD=8.6956 FLAT_LITE_PERIOD=17.3912 FLAT_CORE_SHORT=7.6956 FLAT_LITE_SHORT=15.3912 FLAT_CORE_HALF=4.3478 \
  $(R2_CLOSURE) $(LP_CLOSURE)
# Closure of the partition as release 2.0's, with hold margins of 0.13 ns on the port
# registers and 0.14 ns at the SRAMs, so that the partition keeps 0.1 ns of hold at sign-off
LP_CLOSURE = CHAN_PORT_HOLD_MARGIN=0.13 CHAN_SRAM_HOLD_MARGIN=0.14

.PHONY: lp-src lp-function

lp-src: $(LP_SRC)/design_top.json

# Patched copy and descriptions. Release 2.0's stamp stands for the content of its copy.
$(LP_SRC)/inputs.hash: $(R2_SRC)/design_top.json FORCE
	@$(STAMP) $@ $(R2_SRC)/inputs.hash $(LP_PATCHES) $(LP_RTL) $(R2_RTL) flow/release2_design.py designs/hma_chan.json \
	  designs/hma_chan_in_top.json designs/tie_cells.sv

$(LP_SRC)/design_top.json: $(LP_SRC)/inputs.hash
	@rm -rf $@ $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/*.json
	@mkdir -p $(LP_SRC) && cp -r $(R2_SRC)/tb $(R2_SRC)/model $(R2_SRC)/tests $(R2_SRC)/design.json $(LP_SRC)/
	@if [ -z "$(LP_PATCHES)" ]; then echo "lp-src FAIL: no patches in eco/release-2.1"; exit 1; fi
	@for patch in $(LP_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch > $(LP_SRC)/patch.log 2>&1; then \
	    cat $(LP_SRC)/patch.log; echo "lp-src FAIL: $$patch does not apply"; exit 1; fi; \
	  echo "applied $$patch"; \
	done
	@if find $(LP_SRC) -name '*.rej' | grep -q .; then echo "lp-src FAIL: rejected hunks"; exit 1; fi
	@sed -i 's|^\(  string case_folder = "\)$(R2_SRC)/tests/cases";|\1$(LP_SRC)/tests/cases";|' $(LP_SRC)/tb/hma_tb.sv
	@grep -q 'case_folder = "$(LP_SRC)/tests/cases"' $(LP_SRC)/tb/hma_tb.sv || { echo "lp-src FAIL: case folder not moved"; exit 1; }
	@if grep -rlF '$(R2_SRC)/' $(LP_SRC)/tb; then echo "lp-src FAIL: the files above still read release 2.0's copy"; exit 1; fi
	@found=$$(sed -n "s/^ *parameter logic \[15:0\] NUMBER = 16'h\([0-9A-Fa-f]\{4\}\)\$$/\1/p" rtl/release-2.1/hma_release.sv); \
	  if [ "$$found" != "0201" ]; then echo "lp-src FAIL: rtl/release-2.1/hma_release.sv holds release number '$$found', not 0201"; exit 1; fi
	$(PYTHON) flow/release2_design.py designs/hma_chan.json $(LP_SRC)/design_chan.json --copy $(LP_SRC) $(LP_RTL_FOLDERS) \
	  --sdc constraints/hma_chan_fast_func.sdc --sdc constraints/hma_chan_fast_shift.sdc
	$(PYTHON) flow/release2_design.py designs/hma_chan_in_top.json $(LP_SRC)/design_chan_in_top.json --copy $(LP_SRC) \
	  $(LP_RTL_FOLDERS) --sdc constraints/hma_chan_fast_func.sdc --sdc constraints/hma_chan_fast_shift.sdc \
	  --bench-first designs/tie_cells.sv --bench-first rtl/release-2.1/hma_release.sv
	$(PYTHON) flow/release2_design.py $(LP_SRC)/design.json $@ --copy $(LP_SRC) $(LP_RTL_FOLDERS) \
	  --sdc constraints/hma_top_fast_func.sdc --sdc constraints/hma_top_fast_shift.sdc

# The patched model's tests and both testbenches at 115 MHz, for continuous integration
lp-function: $(LP_SRC)/design_top.json
	$(PYTHON) -m pytest $(LP_SRC)/tests/test_model.py -q -p no:cacheprovider
	signoff run signoff/hma_chan_lp.toml --only lock,design,bench -j $(THREADS) -D build=$(LP) --out $(LP)/function-chan
	signoff run signoff/hma_top_lp.toml --only lock,design,bench -j $(THREADS) -D build=$(LP) --out $(LP)/function-top

# Any stage of release 1.0's flow, run for release 2.1
lp-%: $(LP_SRC)/design_top.json FORCE
	@$(MAKE) --no-print-directory $(LP_VARS) $*

# Release ties and spares of the routed top, one a bit, giving 0x0201
LP_TOP := $(LP)/hma_top
LP_CHAN := $(LP)/hma_chan
.PHONY: lp-spares lp-spares-test lp-dropin lp-dropin-test lp-signoff lp-negative release-2.1

lp-spares: lp-route-top
	@$(ECO_SPARES) --def $(LP_TOP)/route/routed.def --netlist $(LP_TOP)/route/routed.v --number 0x0201 \
	  > $(LP_TOP)/route/spares.log 2>&1; status=$$?; tail -n 1 $(LP_TOP)/route/spares.log; \
	  [ $$status -eq 0 ] || { cat $(LP_TOP)/route/spares.log; exit 1; }

# The check must fail on a spare moved one site away and on a spare that drives a net
lp-spares-test: lp-route-top
	@mkdir -p $(LP)/negative
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[3\\].u_spare" { $$7 += 480 } { print }' \
	  $(LP_TOP)/route/routed.def > $(LP)/negative/spare_moved.def
	@if cmp -s $(LP_TOP)/route/routed.def $(LP)/negative/spare_moved.def; then echo "lp-spares-test FAIL: the move was not applied"; exit 1; fi
	@sed 's/^\( *sg13g2_tie\w* \\u_lite_slave.u_release.g_bit\[5\].u_spare *\)();/\1(.L_HI(lp_fault_net));/' \
	  $(LP_TOP)/route/routed.v > $(LP)/negative/spare_connected.v
	@if cmp -s $(LP_TOP)/route/routed.v $(LP)/negative/spare_connected.v; then echo "lp-spares-test FAIL: the connection was not applied"; exit 1; fi
	@if $(ECO_SPARES) --def $(LP)/negative/spare_moved.def --netlist $(LP)/negative/spare_connected.v --number 0x0201 \
	  > $(LP)/negative/spares.log 2>&1; then cat $(LP)/negative/spares.log; echo "lp-spares-test FAIL: a bad pairing passed"; exit 1; fi
	@if grep -q '^release ties: bit 3: .*abutting' $(LP)/negative/spares.log && grep -q '^release ties: bit 5: .*connected' $(LP)/negative/spares.log; then \
	  grep '^release ties' $(LP)/negative/spares.log; echo "lp-spares-test PASS: a moved and a connected spare failed"; \
	else cat $(LP)/negative/spares.log; echo "lp-spares-test FAIL: not failed on both faults"; exit 1; fi

# Drop-in: outlines, pins, pin order, the partitions' and the SRAMs' places and the supply taps
# of release 1.0, as for release 2.0
lp-dropin: lp-route-top $(CHAN)/route/route.odb $(TOP)/route/routed.odb
	@$(DROPIN) $(CHAN)/route/route.def $(LP_CHAN)/route/route.def --instances 'g_bank*u_macro' | sed 's/^/partition: /'
	@$(DROPIN) $(TOP)/route/routed.def $(LP_TOP)/route/routed.def --instances 'u_chan*' 'u_coverage.g_bank*u_macro' \
	  --taps $(TOP)/floorplan/taps.toml $(LP_TOP)/floorplan/taps.toml | sed 's/^/top: /'
	@$(DROPIN) $(CHAN)/route/route.def $(LP_CHAN)/route/route.def --instances 'g_bank*u_macro' > /dev/null
	@$(DROPIN) $(TOP)/route/routed.def $(LP_TOP)/route/routed.def --instances 'u_chan*' 'u_coverage.g_bank*u_macro' \
	  --taps $(TOP)/floorplan/taps.toml $(LP_TOP)/floorplan/taps.toml > /dev/null

# The check must fail on a top pin moved by one site and on a partition placed one site away
lp-dropin-test: lp-route-top $(TOP)/route/routed.odb
	@mkdir -p $(LP)/negative
	@awk '/^    - smp_valid / { pin = 1 } pin && /FIXED/ { $$3 += 480; pin = 0 } { print }' \
	  $(LP_TOP)/route/routed.def > $(LP)/negative/pin_moved.def
	@awk '$$2 == "u_chan2" { $$7 += 480 } { print }' $(LP_TOP)/route/routed.def > $(LP)/negative/chan_moved.def
	@for fault in pin_moved chan_moved; do \
	  if cmp -s $(LP_TOP)/route/routed.def $(LP)/negative/$$fault.def; then echo "lp-dropin-test FAIL: $$fault was not applied"; exit 1; fi; \
	  if $(DROPIN) $(TOP)/route/routed.def $(LP)/negative/$$fault.def --instances 'u_chan*' > $(LP)/negative/$$fault.log; then \
	    cat $(LP)/negative/$$fault.log; echo "lp-dropin-test FAIL: $$fault passed"; exit 1; fi; \
	  grep -m 1 '^dropin: ' $(LP)/negative/$$fault.log; \
	done
	@echo "lp-dropin-test PASS: a moved pin and a moved partition failed"

# Sign-off of release 2.1: both levels and every project check of release 1.0 on release 2.1's
# layouts, the release ties, the drop-in, the write latency bound and the bank's write schedule,
# each with its negative case
lp-signoff: lp-spares lp-dropin lp-write-latency lp-bank-review
	@$(MAKE) --no-print-directory $(LP_VARS) signoff class-slack

lp-negative: lp-spares-test lp-dropin-test lp-write-latency-negative lp-bank-review-negative lp-handoff-sdc-period-test

release-2.1: lp-signoff lp-negative

# Hand-off views of release 2.1, in $(LP)/handoff, with its power report at 115 MHz and its
# comparison with release 2.0's by unit and class
.PHONY: lp-handoff-all
lp-handoff-all:
	@$(MAKE) --no-print-directory $(LP_VARS) handoff power-report
	@$(MAKE) --no-print-directory lp-power-compare

# The kit's extra DRC rules on release 2.1's top GDS, at the ordinary bars, as for release 1.2
.PHONY: lp-drc-extra
lp-drc-extra: lp-gds-top
	@$(MAKE) --no-print-directory drc-extra DRC_EXTRA_CONFIG=signoff/hma_top_lp.toml DRC_EXTRA_RUN=hma_top-lp \
	  DRC_EXTRA_BUILD=$(LP) DRC_EXTRA_GDS=$(LP_TOP)/gds/hma_top.gds DRC_EXTRA_CHAN=$(LP)/signoff/hma_chan/report.json \
	  DRC_EXTRA=$(LP)/signoff/hma_top_lp_extra

# Release 2.1's layouts join the released ones that every checkout must rebuild exactly
layouts-identical layouts-identical-test: lp-route-top

# make signoff and make handoff cover release 2.1 too, unless WITHOUT_LP is set
ifndef WITHOUT_LP
signoff: release-2.1
handoff: lp-handoff-all
endif
