# Release 2.0: the 115 MHz speed grade of release 1.2, a layout of its own at both levels
#
# Release 2.0 builds in $(R2) with release 1.0's stages, run by a make of their own with
# release 2.0's sources, constraints and sign-off configurations in place of release 1.0's:
# `make r2-TARGET` runs TARGET there (r2-place-chan, r2-route-top, r2-signoff-chan and so on).
# The RTL is rtl/ with the whole files of rtl/release-2.0/ in place of their namesakes. The
# testbench, model and cases are release 1.2's patched copy with the patches of
# eco/release-2.0/ on top, in $(R2_SRC).

R2 ?= $(BUILD)/fast
R2_SRC := $(R2)/src
R2_PATCHES := $(sort $(wildcard eco/release-2.0/*.patch))
R2_RTL := $(sort $(wildcard rtl/release-2.0/*.sv))
# Release 2.0's layouts were made with eight threads, which every run must keep to repeat them
R2_THREADS ?= 8
R2_VARS = BUILD=$(R2) R2=$(R2) CHECKS_LAYOUT=release-2.0 THREADS=$(R2_THREADS) TOP_SPARES=1 \
  CHAN_DESIGN=$(R2_SRC)/design_chan.json TOP_DESIGN=$(R2_SRC)/design_top.json \
  CHAN_IN_TOP=$(R2_SRC)/design_chan_in_top.json \
  CHAN_SDC=constraints/hma_chan_fast TOP_SDC_BASE=constraints/hma_top_fast \
  CHAN_SIGNOFF=signoff/hma_chan_fast.toml TOP_SIGNOFF=signoff/hma_top_fast.toml CHAN_RUN_NAME=hma_chan-fast \
  FLAT_CORE_PERIOD=8.6956 FLAT_LITE_PERIOD=17.3912 FLAT_CORE_SHORT=7.6956 FLAT_LITE_SHORT=15.3912 FLAT_CORE_HALF=4.3478 \
  $(R2_CLOSURE)
# Closure of the partition (release 2.0 timing budget, section Closure): synthesis maps against
# 0.5 ns more setup uncertainty, and repair after the tree and on the global routes keeps 0.4 ns
R2_CLOSURE = CHAN_SYNTH_SDC=constraints/hma_chan_fast_synth.sdc CHAN_SETUP_MARGIN=0.4

.PHONY: r2-src r2-function

r2-src: $(R2_SRC)/design_top.json

# Patched copy and descriptions. Release 1.2's stamp stands for the content of its copy.
$(R2_SRC)/inputs.hash: $(METAL_SRC)/design_eco.json FORCE
	@$(STAMP) $@ $(METAL_SRC)/inputs.hash $(R2_PATCHES) $(R2_RTL) flow/release2_design.py designs/hma_chan.json \
	  designs/hma_chan_in_top.json designs/tie_cells.sv

$(R2_SRC)/design_top.json: $(R2_SRC)/inputs.hash
	@rm -rf $@ $(R2_SRC)/tb $(R2_SRC)/model $(R2_SRC)/tests $(R2_SRC)/*.json
	@mkdir -p $(R2_SRC) && cp -r $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(METAL_SRC)/design.json $(R2_SRC)/
	@if [ -z "$(R2_PATCHES)" ]; then echo "r2-src FAIL: no patches in eco/release-2.0"; exit 1; fi
	@for patch in $(R2_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R2_SRC) < $$patch > $(R2_SRC)/patch.log 2>&1; then \
	    cat $(R2_SRC)/patch.log; echo "r2-src FAIL: $$patch does not apply"; exit 1; fi; \
	  echo "applied $$patch"; \
	done
	@if find $(R2_SRC) -name '*.rej' | grep -q .; then echo "r2-src FAIL: rejected hunks"; exit 1; fi
	@sed -i 's|^\(  string case_folder = "\)$(METAL_SRC)/tests/cases";|\1$(R2_SRC)/tests/cases";|' $(R2_SRC)/tb/hma_tb.sv
	@grep -q 'case_folder = "$(R2_SRC)/tests/cases"' $(R2_SRC)/tb/hma_tb.sv || { echo "r2-src FAIL: case folder not moved"; exit 1; }
	@if grep -rlF '$(METAL_SRC)/' $(R2_SRC)/tb; then echo "r2-src FAIL: the files above still read release 1.2's copy"; exit 1; fi
	@found=$$(sed -n "s/^ *parameter logic \[15:0\] NUMBER = 16'h\([0-9A-Fa-f]\{4\}\)\$$/\1/p" rtl/release-2.0/hma_release.sv); \
	  if [ "$$found" != "0200" ]; then echo "r2-src FAIL: rtl/release-2.0/hma_release.sv holds release number '$$found', not 0200"; exit 1; fi
	$(PYTHON) flow/release2_design.py designs/hma_chan.json $(R2_SRC)/design_chan.json --copy $(R2_SRC) \
	  --sdc constraints/hma_chan_fast_func.sdc --sdc constraints/hma_chan_fast_shift.sdc
	$(PYTHON) flow/release2_design.py designs/hma_chan_in_top.json $(R2_SRC)/design_chan_in_top.json --copy $(R2_SRC) \
	  --sdc constraints/hma_chan_fast_func.sdc --sdc constraints/hma_chan_fast_shift.sdc \
	  --bench-first designs/tie_cells.sv --bench-first rtl/release-2.0/hma_release.sv
	$(PYTHON) flow/release2_design.py $(R2_SRC)/design.json $@ --copy $(R2_SRC) \
	  --sdc constraints/hma_top_fast_func.sdc --sdc constraints/hma_top_fast_shift.sdc

# The patched model's tests and both testbenches at 115 MHz, for continuous integration
r2-function: $(R2_SRC)/design_top.json
	$(PYTHON) -m pytest $(R2_SRC)/tests/test_model.py -q -p no:cacheprovider
	signoff run signoff/hma_chan_fast.toml --only lock,design,bench -j $(THREADS) -D build=$(R2) --out $(R2)/function-chan
	signoff run signoff/hma_top_fast.toml --only lock,design,bench -j $(THREADS) -D build=$(R2) --out $(R2)/function-top

# Any stage of release 1.0's flow, run for release 2.0
r2-%: $(R2_SRC)/design_top.json FORCE
	@$(MAKE) --no-print-directory $(R2_VARS) $*

# Release ties and spares of the routed top, one a bit, giving 0x0200
R2_TOP := $(R2)/hma_top
R2_CHAN := $(R2)/hma_chan
.PHONY: r2-spares r2-spares-test r2-dropin r2-dropin-test r2-signoff r2-negative release-2.0

r2-spares: r2-route-top
	@$(ECO_SPARES) --def $(R2_TOP)/route/routed.def --netlist $(R2_TOP)/route/routed.v --number 0x0200 \
	  > $(R2_TOP)/route/spares.log 2>&1; status=$$?; tail -n 1 $(R2_TOP)/route/spares.log; \
	  [ $$status -eq 0 ] || { cat $(R2_TOP)/route/spares.log; exit 1; }

# The check must fail on a spare moved one site away and on a spare that drives a net
r2-spares-test: r2-route-top
	@mkdir -p $(R2)/negative
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[3\\].u_spare" { $$7 += 480 } { print }' \
	  $(R2_TOP)/route/routed.def > $(R2)/negative/spare_moved.def
	@if cmp -s $(R2_TOP)/route/routed.def $(R2)/negative/spare_moved.def; then echo "r2-spares-test FAIL: the move was not applied"; exit 1; fi
	@sed 's/^\( *sg13g2_tie\w* \\u_lite_slave.u_release.g_bit\[5\].u_spare *\)();/\1(.L_HI(r2_fault_net));/' \
	  $(R2_TOP)/route/routed.v > $(R2)/negative/spare_connected.v
	@if cmp -s $(R2_TOP)/route/routed.v $(R2)/negative/spare_connected.v; then echo "r2-spares-test FAIL: the connection was not applied"; exit 1; fi
	@if $(ECO_SPARES) --def $(R2)/negative/spare_moved.def --netlist $(R2)/negative/spare_connected.v --number 0x0200 \
	  > $(R2)/negative/spares.log 2>&1; then cat $(R2)/negative/spares.log; echo "r2-spares-test FAIL: a bad pairing passed"; exit 1; fi
	@if grep -q '^release ties: bit 3: .*abutting' $(R2)/negative/spares.log && grep -q '^release ties: bit 5: .*connected' $(R2)/negative/spares.log; then \
	  grep '^release ties' $(R2)/negative/spares.log; echo "r2-spares-test PASS: a moved and a connected spare failed"; \
	else cat $(R2)/negative/spares.log; echo "r2-spares-test FAIL: not failed on both faults"; exit 1; fi

# Drop-in: outlines, pins, pin order, the partitions' and the SRAMs' places and the supply taps
# of release 1.0
DROPIN = $(PYTHON) flow/dropin_check.py
r2-dropin: r2-route-top $(CHAN)/route/route.odb $(TOP)/route/routed.odb
	@$(DROPIN) $(CHAN)/route/route.def $(R2_CHAN)/route/route.def --instances 'g_bank*u_macro' | sed 's/^/partition: /'
	@$(DROPIN) $(TOP)/route/routed.def $(R2_TOP)/route/routed.def --instances 'u_chan*' 'u_coverage.g_bank*u_macro' \
	  --taps $(TOP)/floorplan/taps.toml $(R2_TOP)/floorplan/taps.toml | sed 's/^/top: /'
	@$(DROPIN) $(CHAN)/route/route.def $(R2_CHAN)/route/route.def --instances 'g_bank*u_macro' > /dev/null
	@$(DROPIN) $(TOP)/route/routed.def $(R2_TOP)/route/routed.def --instances 'u_chan*' 'u_coverage.g_bank*u_macro' \
	  --taps $(TOP)/floorplan/taps.toml $(R2_TOP)/floorplan/taps.toml > /dev/null

# The check must fail on a top pin moved by one site and on a partition placed one site away
r2-dropin-test: r2-route-top $(TOP)/route/routed.odb
	@mkdir -p $(R2)/negative
	@awk '/^    - smp_valid / { pin = 1 } pin && /FIXED/ { $$3 += 480; pin = 0 } { print }' \
	  $(R2_TOP)/route/routed.def > $(R2)/negative/pin_moved.def
	@awk '$$2 == "u_chan2" { $$7 += 480 } { print }' $(R2_TOP)/route/routed.def > $(R2)/negative/chan_moved.def
	@for fault in pin_moved chan_moved; do \
	  if cmp -s $(R2_TOP)/route/routed.def $(R2)/negative/$$fault.def; then echo "r2-dropin-test FAIL: $$fault was not applied"; exit 1; fi; \
	  if $(DROPIN) $(TOP)/route/routed.def $(R2)/negative/$$fault.def --instances 'u_chan*' > $(R2)/negative/$$fault.log; then \
	    cat $(R2)/negative/$$fault.log; echo "r2-dropin-test FAIL: $$fault passed"; exit 1; fi; \
	  grep -m 1 '^dropin: ' $(R2)/negative/$$fault.log; \
	done
	@echo "r2-dropin-test PASS: a moved pin and a moved partition failed"

# Sign-off of release 2.0: both levels and every project check of release 1.0 on release 2.0's
# layouts, the release ties and the drop-in, each with its negative case
r2-signoff: r2-spares r2-dropin
	@$(MAKE) --no-print-directory $(R2_VARS) signoff class-slack

r2-negative: r2-spares-test r2-dropin-test r2-handoff-sdc-period-test

release-2.0: r2-signoff r2-negative

# Release 2.0's layouts are among the released ones that every checkout must rebuild exactly
layouts-identical layouts-identical-test: r2-route-top

# Hand-off views of release 2.0, in $(R2)/handoff, with its power report at 115 MHz
.PHONY: r2-handoff-all
r2-handoff-all:
	@$(MAKE) --no-print-directory $(R2_VARS) handoff power-report

# make signoff and make handoff cover release 2.0 too, unless WITHOUT_R2 is set, which leaves
# the released layouts' sign-off and views alone
ifndef WITHOUT_R2
signoff: release-2.0
handoff: r2-handoff-all
endif
