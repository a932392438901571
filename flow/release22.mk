# Release 2.2: release 2.1 with a memory built-in self-test of all 20 SRAMs
#
# Release 2.2 builds in $(BIST) with release 1.0's stages, run by a make of their own with release
# 2.2's sources and sign-off configurations: `make bist-TARGET` runs TARGET there (bist-place-chan,
# bist-route-top, bist-signoff-chan and so on). The RTL is rtl/ with the whole files of
# rtl/release-2.0/, rtl/release-2.1/ and rtl/release-2.2/ in place of their namesakes, the later
# release first, and the memory test's controllers, which only rtl/release-2.2/ has. The
# testbench, model and cases are release 2.1's patched copy with the patches of eco/release-2.2/
# on top, in $(BIST_SRC). The partition's constraints are release 2.0's, since the clocks and
# limits are the same. The top's bound each reset into its synchronizers alone.

BIST ?= $(BUILD)/bist
BIST_SRC := $(BIST)/src
BIST_PATCHES := $(sort $(wildcard eco/release-2.2/*.patch))
BIST_RTL := $(sort $(wildcard rtl/release-2.2/*.sv))
BIST_RTL_FOLDERS := --rtl rtl/release-2.2 --rtl rtl/release-2.1 --rtl rtl/release-2.0
# Files that release 2.2 adds: the controller, in the partition and in the top, the top's
# sequencer of all five, and the clock gate, which the partition's bench alone read before
BIST_MBIST := --add-before hma_chan.sv=rtl/release-2.2/hma_mbist.sv
BIST_MBIST_TOP := --add-before hma_top.sv=rtl/release-2.2/hma_mbist_top.sv
BIST_CHAN_ADDED := $(BIST_MBIST) --add-before hma_chan.sv=rtl/hma_clock_gate.sv
# Every run of release 2.2's layouts keeps to eight threads, as release 2.1's, so that they repeat
BIST_THREADS ?= 8
BIST_VARS = BUILD=$(BIST) R2=$(BIST) CHECKS_LAYOUT=release-2.2 THREADS=$(BIST_THREADS) TOP_SPARES=1 \
  CHAN_DESIGN=$(BIST_SRC)/design_chan.json TOP_DESIGN=$(BIST_SRC)/design_top.json \
  CHAN_IN_TOP=$(BIST_SRC)/design_chan_in_top.json \
  CHAN_SDC=constraints/hma_chan_fast TOP_SDC_BASE=constraints/hma_top_bist \
  CHAN_SIGNOFF=signoff/hma_chan_bist.toml TOP_SIGNOFF=signoff/hma_top_bist.toml CHAN_RUN_NAME=hma_chan-bist \
  FLAT_CORE_PERIOD=8.6956 FLAT_LITE_PERIOD=17.3912 FLAT_CORE_SHORT=7.6956 FLAT_LITE_SHORT=15.3912 FLAT_CORE_HALF=4.3478 \
  $(R2_CLOSURE) $(LP_CLOSURE) $(BIST_CLOSURE)
# Closure of the partition as release 2.1's, with a clock tree of buf_4 alone (flow/hma_chan.tcl)
# the port registers' hold margin at the head of each scan chain too, and 0.07 ns of hold margin
# everywhere else, so that the partition keeps 0.1 ns of hold at sign-off
BIST_CLOSURE = CHAN_CLOCK_BUFFER=sg13g2_buf_4 CHAN_SCAN_HOLD_MARGIN=0.13 CHAN_HOLD_MARGIN=0.07

.PHONY: bist-src bist-function

bist-src: $(BIST_SRC)/design_top.json

# Patched copy and descriptions. Release 2.1's stamp stands for the content of its copy. The
# testbench notes name release 2.1's copy as text, so the search for its paths leaves them out.
$(BIST_SRC)/inputs.hash: $(LP_SRC)/design_top.json FORCE
	@$(STAMP) $@ $(LP_SRC)/inputs.hash $(BIST_PATCHES) $(BIST_RTL) $(LP_RTL) $(R2_RTL) flow/release2_design.py flow/test_design.py \
	  designs/hma_chan.json designs/hma_chan_in_top.json designs/tie_cells.sv

$(BIST_SRC)/design_top.json: $(BIST_SRC)/inputs.hash
	@rm -rf $@ $(BIST_SRC)/tb $(BIST_SRC)/model $(BIST_SRC)/tests $(BIST_SRC)/*.json
	@mkdir -p $(BIST_SRC) && cp -r $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json $(BIST_SRC)/
	@if [ -z "$(BIST_PATCHES)" ]; then echo "bist-src FAIL: no patches in eco/release-2.2"; exit 1; fi
	@for patch in $(BIST_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BIST_SRC) < $$patch > $(BIST_SRC)/patch.log 2>&1; then \
	    cat $(BIST_SRC)/patch.log; echo "bist-src FAIL: $$patch does not apply"; exit 1; fi; \
	  echo "applied $$patch"; \
	done
	@if find $(BIST_SRC) -name '*.rej' | grep -q .; then echo "bist-src FAIL: rejected hunks"; exit 1; fi
	@sed -i 's|^\(  string case_folder = "\)$(LP_SRC)/tests/cases";|\1$(BIST_SRC)/tests/cases";|' $(BIST_SRC)/tb/hma_tb.sv
	@grep -q 'case_folder = "$(BIST_SRC)/tests/cases"' $(BIST_SRC)/tb/hma_tb.sv || { echo "bist-src FAIL: case folder not moved"; exit 1; }
	@if grep -rlF --exclude='*.rst' '$(LP_SRC)/' $(BIST_SRC)/tb; then echo "bist-src FAIL: the files above still read release 2.1's copy"; exit 1; fi
	@found=$$(sed -n "s/^ *parameter logic \[15:0\] NUMBER = 16'h\([0-9A-Fa-f]\{4\}\)\$$/\1/p" rtl/release-2.2/hma_release.sv); \
	  if [ "$$found" != "0202" ]; then echo "bist-src FAIL: rtl/release-2.2/hma_release.sv holds release number '$$found', not 0202"; exit 1; fi
	$(PYTHON) flow/release2_design.py designs/hma_chan.json $(BIST_SRC)/design_chan.json --copy $(BIST_SRC) $(BIST_RTL_FOLDERS) \
	  $(BIST_CHAN_ADDED) --sdc constraints/hma_chan_fast_func.sdc --sdc constraints/hma_chan_fast_shift.sdc
	$(PYTHON) flow/release2_design.py designs/hma_chan_in_top.json $(BIST_SRC)/design_chan_in_top.json --copy $(BIST_SRC) \
	  $(BIST_RTL_FOLDERS) $(BIST_CHAN_ADDED) $(BIST_MBIST_TOP) --sdc constraints/hma_chan_fast_func.sdc \
	  --sdc constraints/hma_chan_fast_shift.sdc \
	  --bench-first designs/tie_cells.sv --bench-first rtl/release-2.2/hma_release.sv
	$(PYTHON) flow/release2_design.py $(BIST_SRC)/design.json $@ --copy $(BIST_SRC) $(BIST_RTL_FOLDERS) $(BIST_MBIST) \
	  $(BIST_MBIST_TOP) --sdc constraints/hma_top_bist_func.sdc --sdc constraints/hma_top_bist_shift.sdc
	$(PYTHON) flow/test_design.py $(BIST_SRC)/design_chan_in_top.json $(BIST_SRC)/design_chan_in_top_test.json \
	  --bench-top hma_mbist_tb --bench-file $(BIST_SRC)/tb/hma_tb_pkg.sv --bench-file tb/hma_mbist_tb.sv --plusargs +test=power
	$(PYTHON) flow/test_design.py $@ $(BIST_SRC)/design_top_test.json \
	  --bench-top hma_mbist_tb --bench-file $(BIST_SRC)/tb/hma_tb_pkg.sv --bench-file tb/hma_mbist_tb.sv --plusargs +test=power
	@for file in $(BIST_RTL); do \
	  grep -qF "\"$$file\"" $@ || { rm -f $@; echo "bist-src FAIL: $$file is in no description"; exit 1; }; \
	done

# The patched model's tests and both testbenches at 115 MHz, for continuous integration
bist-function: $(BIST_SRC)/design_top.json
	$(PYTHON) -m pytest $(BIST_SRC)/tests/test_model.py -q -p no:cacheprovider
	signoff run signoff/hma_chan_bist.toml --only lock,design,bench -j $(THREADS) -D build=$(BIST) --out $(BIST)/function-chan
	signoff run signoff/hma_top_bist.toml --only lock,design,bench -j $(THREADS) -D build=$(BIST) --out $(BIST)/function-top

# Any stage of release 1.0's flow, run for release 2.2
bist-%: $(BIST_SRC)/design_top.json FORCE
	@$(MAKE) --no-print-directory $(BIST_VARS) $*

# Release ties and spares of the routed top, one a bit, giving 0x0202
BIST_TOP := $(BIST)/hma_top
BIST_CHAN := $(BIST)/hma_chan
.PHONY: bist-spares bist-spares-test bist-dropin bist-dropin-test bist-signoff bist-negative release-2.2

bist-spares: bist-route-top
	@$(ECO_SPARES) --def $(BIST_TOP)/route/routed.def --netlist $(BIST_TOP)/route/routed.v --number 0x0202 \
	  > $(BIST_TOP)/route/spares.log 2>&1; status=$$?; tail -n 1 $(BIST_TOP)/route/spares.log; \
	  [ $$status -eq 0 ] || { cat $(BIST_TOP)/route/spares.log; exit 1; }

# The check must fail on a spare moved one site away and on a spare that drives a net
bist-spares-test: bist-route-top
	@mkdir -p $(BIST)/negative
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[3\\].u_spare" { $$7 += 480 } { print }' \
	  $(BIST_TOP)/route/routed.def > $(BIST)/negative/spare_moved.def
	@if cmp -s $(BIST_TOP)/route/routed.def $(BIST)/negative/spare_moved.def; then echo "bist-spares-test FAIL: the move was not applied"; exit 1; fi
	@sed 's/^\( *sg13g2_tie\w* \\u_lite_slave.u_release.g_bit\[5\].u_spare *\)();/\1(.L_HI(bist_fault_net));/' \
	  $(BIST_TOP)/route/routed.v > $(BIST)/negative/spare_connected.v
	@if cmp -s $(BIST_TOP)/route/routed.v $(BIST)/negative/spare_connected.v; then echo "bist-spares-test FAIL: the connection was not applied"; exit 1; fi
	@if $(ECO_SPARES) --def $(BIST)/negative/spare_moved.def --netlist $(BIST)/negative/spare_connected.v --number 0x0202 \
	  > $(BIST)/negative/spares.log 2>&1; then cat $(BIST)/negative/spares.log; echo "bist-spares-test FAIL: a bad pairing passed"; exit 1; fi
	@if grep -q '^release ties: bit 3: .*abutting' $(BIST)/negative/spares.log && grep -q '^release ties: bit 5: .*connected' $(BIST)/negative/spares.log; then \
	  grep '^release ties' $(BIST)/negative/spares.log; echo "bist-spares-test PASS: a moved and a connected spare failed"; \
	else cat $(BIST)/negative/spares.log; echo "bist-spares-test FAIL: not failed on both faults"; exit 1; fi

# Drop-in: outlines, pins, pin order, the partitions' and the SRAMs' places and the supply taps
# of release 1.0, as for releases 2.0 and 2.1
bist-dropin: bist-route-top $(CHAN)/route/route.odb $(TOP)/route/routed.odb
	@$(DROPIN) $(CHAN)/route/route.def $(BIST_CHAN)/route/route.def --instances 'g_bank*u_macro' | sed 's/^/partition: /'
	@$(DROPIN) $(TOP)/route/routed.def $(BIST_TOP)/route/routed.def --instances 'u_chan*' 'u_coverage.g_bank*u_macro' \
	  --taps $(TOP)/floorplan/taps.toml $(BIST_TOP)/floorplan/taps.toml | sed 's/^/top: /'
	@$(DROPIN) $(CHAN)/route/route.def $(BIST_CHAN)/route/route.def --instances 'g_bank*u_macro' > /dev/null
	@$(DROPIN) $(TOP)/route/routed.def $(BIST_TOP)/route/routed.def --instances 'u_chan*' 'u_coverage.g_bank*u_macro' \
	  --taps $(TOP)/floorplan/taps.toml $(BIST_TOP)/floorplan/taps.toml > /dev/null

# The check must fail on a top pin moved by one site and on a partition placed one site away
bist-dropin-test: bist-route-top $(TOP)/route/routed.odb
	@mkdir -p $(BIST)/negative
	@awk '/^    - smp_valid / { pin = 1 } pin && /FIXED/ { $$3 += 480; pin = 0 } { print }' \
	  $(BIST_TOP)/route/routed.def > $(BIST)/negative/pin_moved.def
	@awk '$$2 == "u_chan2" { $$7 += 480 } { print }' $(BIST_TOP)/route/routed.def > $(BIST)/negative/chan_moved.def
	@for fault in pin_moved chan_moved; do \
	  if cmp -s $(BIST_TOP)/route/routed.def $(BIST)/negative/$$fault.def; then echo "bist-dropin-test FAIL: $$fault was not applied"; exit 1; fi; \
	  if $(DROPIN) $(TOP)/route/routed.def $(BIST)/negative/$$fault.def --instances 'u_chan*' > $(BIST)/negative/$$fault.log; then \
	    cat $(BIST)/negative/$$fault.log; echo "bist-dropin-test FAIL: $$fault passed"; exit 1; fi; \
	  grep -m 1 '^dropin: ' $(BIST)/negative/$$fault.log; \
	done
	@echo "bist-dropin-test PASS: a moved pin and a moved partition failed"

# Release 2.1's write latency bound on release 2.2's RTL, with its negative runs
BIST_WRITE_LATENCY = WRITE_LATENCY_RELEASES="rtl/release-2.2 rtl/release-2.1 rtl/release-2.0" \
  WRITE_LATENCY_DIR=$(BIST)/checks/write_latency WRITE_LATENCY_NEGATIVE=$(BIST)/checks/negative
.PHONY: bist-write-latency bist-write-latency-negative

bist-write-latency:
	@$(MAKE) --no-print-directory $(BIST_WRITE_LATENCY) lp-write-latency

bist-write-latency-negative:
	@$(MAKE) --no-print-directory $(BIST_WRITE_LATENCY) lp-write-latency-negative

# Sign-off of release 2.2: both levels and every project check of release 1.0 on release 2.2's
# layouts, the release ties, the drop-in and the write latency bound, each with its negative case
bist-signoff: bist-spares bist-dropin bist-write-latency
	@$(MAKE) --no-print-directory $(BIST_VARS) signoff class-slack

bist-negative: bist-spares-test bist-dropin-test bist-write-latency-negative bist-handoff-sdc-period-test

release-2.2: bist-signoff bist-negative

# Hand-off views of release 2.2, in $(BIST)/handoff, with its power report at 115 MHz
.PHONY: bist-handoff-all
bist-handoff-all:
	@$(MAKE) --no-print-directory $(BIST_VARS) handoff power-report

# Memory test benches that run outside the sign-off command, in Verilator from a zero start:
# the injected faults, which reach into the SRAM models, and the test program as a tester
# applies it, with a copy whose expected MBIST_STATUS is wrong as its negative case
BIST_BENCHES := $(BIST)/benches
BIST_FAULT_RUNS := cells decoder coupling ports merge shift
.PHONY: bist-faults bist-program bist-program-negative

# $(call bist_bench_build,FOLDER,BENCH,FILES[,DESIGN]): a fresh build of BENCH on release 2.2's
# RTL of the top, or of the design that DESIGN describes
bist_bench_build = rm -rf $(1) && mkdir -p $(1) && \
  files=$$($(PYTHON) flow/bank_counts.py files $(or $(4),$(BIST_SRC)/design_top.json) | tr ' ' '\n' | grep -v '/tb/') && \
  { $(call verilator_build,$(2),$(CELL_MODELS) $(SRAM_MODELS) $$files $(3),$(1)/obj) > $(1)/build.log 2>&1 || \
    { tail -n 20 $(1)/build.log; echo "$@ FAIL: $(2) does not build"; exit 1; }; }

bist-faults: $(BIST_SRC)/design_top.json
	@$(call bist_bench_build,$(BIST_BENCHES)/faults,hma_mbist_faults_tb,$(BIST_SRC)/tb/hma_tb_pkg.sv tb/hma_mbist_faults_tb.sv)
	@for run in $(BIST_FAULT_RUNS); do \
	  $(call verilator_run_zero,hma_mbist_faults_tb,$(BIST_BENCHES)/faults/obj,+test=$$run +period_ns=8.6956) \
	    > $(BIST_BENCHES)/faults/$$run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 20 $(BIST_BENCHES)/faults/$$run.log | grep -c '^BENCH PASS')" != 1 ]; then \
	    tail -n 8 $(BIST_BENCHES)/faults/$$run.log; echo "bist-faults FAIL: run $$run"; exit 1; fi; \
	  grep -E 'first fails in|missed by' $(BIST_BENCHES)/faults/$$run.log | sed "s/^/$$run: /"; \
	done
	@echo "bist-faults PASS: $(words $(BIST_FAULT_RUNS)) runs"

bist-program: $(BIST_SRC)/design_top.json
	@$(call bist_bench_build,$(BIST_BENCHES)/program,hma_mbist_program_tb,tb/hma_mbist_program_tb.sv)
	@$(call verilator_run_zero,hma_mbist_program_tb,$(BIST_BENCHES)/program/obj,+program=tests/cases/mbist_program.txt) \
	  > $(BIST_BENCHES)/program/program.log 2>&1; status=$$?; grep -E '^FIGURE' $(BIST_BENCHES)/program/program.log; \
	  if [ $$status -ne 0 ] || ! tail -n 5 $(BIST_BENCHES)/program/program.log | grep -q '^BENCH PASS'; then \
	    tail -n 5 $(BIST_BENCHES)/program/program.log; echo "bist-program FAIL"; exit 1; fi
	@echo "bist-program PASS: tests/cases/mbist_program.txt replayed"

bist-program-negative: bist-program
	@sed 's/^\(read 20 \)00000002 /\100000006 /' tests/cases/mbist_program.txt > $(BIST_BENCHES)/program/damaged.txt
	@if cmp -s tests/cases/mbist_program.txt $(BIST_BENCHES)/program/damaged.txt; then \
	  echo "$@ FAIL: the expected value was not changed"; exit 1; fi
	@if $(call verilator_run_zero,hma_mbist_program_tb,$(BIST_BENCHES)/program/obj,+program=$(BIST_BENCHES)/program/damaged.txt) \
	  > $(BIST_BENCHES)/program/damaged.log 2>&1 || ! grep -q '^BENCH FAIL' $(BIST_BENCHES)/program/damaged.log; then \
	  tail -n 3 $(BIST_BENCHES)/program/damaged.log; echo "$@ FAIL: a wrong expected MBIST_STATUS passed"; exit 1; fi
	@grep -m 1 '^BENCH FAIL' $(BIST_BENCHES)/program/damaged.log
	@echo "$@ PASS: the damaged program failed"

# The memory test benches that the sign-off configurations list as extra benches, with the same
# runs, in Verilator from a zero start: hma_mbist_tb at the top's ports and hma_chan_mbist_tb at
# the partition's. The sign-off command runs extra benches only for coverage and mutants, so this
# target is what runs them in continuous integration. Every run must end with BENCH PASS.
BIST_TOP_BENCH_RUNS := clean refusals meet resets scan
BIST_CHAN_BENCH_RUNS := start ignored
.PHONY: bist-benches

bist-benches: $(BIST_SRC)/design_top.json
	@$(call bist_bench_build,$(BIST_BENCHES)/top,hma_mbist_tb,$(BIST_SRC)/tb/hma_tb_pkg.sv tb/hma_mbist_tb.sv)
	@$(call bist_bench_build,$(BIST_BENCHES)/chan,hma_chan_mbist_tb,tb/hma_chan_mbist_tb.sv,$(BIST_SRC)/design_chan.json)
	@failed=""; \
	for run in $(addprefix top:,$(BIST_TOP_BENCH_RUNS)) $(addprefix chan:,$(BIST_CHAN_BENCH_RUNS)); do \
	  level=$${run%%:*}; name=$${run#*:}; log=$(BIST_BENCHES)/$$level/$$name.log; \
	  if [ $$level = top ]; then \
	    $(call verilator_run_zero,hma_mbist_tb,$(BIST_BENCHES)/top/obj,+test=$$name +cases=$(BIST_SRC)/tests/cases +period_ns=8.6956) \
	      > $$log 2>&1; status=$$?; \
	  else \
	    $(call verilator_run_zero,hma_chan_mbist_tb,$(BIST_BENCHES)/chan/obj,+test=$$name +period_ns=8.6956) \
	      > $$log 2>&1; status=$$?; \
	  fi; \
	  grep -E '^FIGURE' $$log | sed "s/^/$$level $$name: /"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 20 $$log | grep -c '^BENCH PASS')" != 1 ]; then \
	    grep -m 1 -E 'BENCH FAIL|Error|Assertion' $$log | sed "s/^/$$level $$name: /"; failed="$$failed $$level:$$name"; \
	  else echo "$$level $$name: BENCH PASS"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bist-benches FAIL:$$failed"; exit 1; fi
	@echo "bist-benches PASS: $(words $(BIST_TOP_BENCH_RUNS) $(BIST_CHAN_BENCH_RUNS)) runs"

# Each of these faults of the memory test controller must fail the benches above, in a copy of
# the project with the fault's patch applied (tests/faults/), built apart from this one. The test
# that ends after its first pass must fail on the test's length in the top's clean run and the
# partition's start run, and BIST_EN left high after a test on the readout of the wafer after it
# (clean) and of the samples after it (start). After the colon stands a pattern of the top clean
# run's failure, with a dot for each space.
BIST_BENCH_FAULTS := bist_done_pass:test.took bist_enable_idle:readout.beat
.PHONY: bist-benches-negative

bist-benches-negative: bist-benches
	@for entry in $(BIST_BENCH_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; copy=$(abspath $(BIST_BENCHES))/negative/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy/project && \
	  tar -c --exclude=./build --exclude=./.git . | tar -x -C $$copy/project || { echo "$@ FAIL: no copy for $$fault"; exit 1; }; \
	  if ! patch -p1 --batch --forward --fuzz=0 -d $$copy/project < tests/faults/$$fault.patch > $$copy/patch.log 2>&1; then \
	    cat $$copy/patch.log; echo "$@ FAIL: tests/faults/$$fault.patch does not apply"; exit 1; fi; \
	  if bash flow/fresh_make.sh --no-print-directory -C $$copy/project BUILD=$$copy/build THREADS=$(THREADS) bist-benches \
	    > $$copy/benches.log 2>&1; then \
	    tail -n 9 $$copy/benches.log; echo "$@ FAIL: the benches passed with $$fault"; exit 1; fi; \
	  if ! grep -q '^bist-benches FAIL: .*top:clean.*chan:start' $$copy/benches.log \
	    || ! grep -Eq "^top clean: BENCH FAIL: .*$$says" $$copy/benches.log; then \
	    tail -n 9 $$copy/benches.log; echo "$@ FAIL: $$fault did not fail as expected"; exit 1; fi; \
	  grep -E '^(top clean|chan start): BENCH FAIL' $$copy/benches.log | sed "s/^/$$fault: /"; \
	done
	@echo "$@ PASS: $(words $(BIST_BENCH_FAULTS)) faults of the controller failed the benches"

# Power and static drop during a memory test: each level's power check on the test's run of the
# memory test bench, from the edge that starts the test to the one that ends it, the partition
# in place as channel 0 and the top with each partition at that figure; then the drop of both
# levels at 1.25 times that power, and the current of each supply tap
CHAN_SIGNOFF_BIST := signoff/hma_chan_bist.toml
TOP_SIGNOFF_BIST := signoff/hma_top_bist.toml
BIST_TEST_WINDOW = -D power_run=test=power -D power_from=test_start_ns -D power_to=test_end_ns
.PHONY: bist-test-power

bist-test-power: $(BIST_SRC)/design_top.json
	@mkdir -p $(BIST)/signoff
	@signoff run $(CHAN_SIGNOFF_BIST) --only power,ir -j $(THREADS) -D build=$(BIST) $(BIST_TEST_WINDOW) \
	  -D chan_design=$(BIST_SRC)/design_chan_in_top_test.json --out $(BIST)/signoff/hma_chan-test \
	  > $(BIST)/signoff/hma_chan-test.log 2>&1; tail -n 2 $(BIST)/signoff/hma_chan-test.log
	@grep -q '^PASS  power' $(BIST)/signoff/hma_chan-test.log || { echo "$@ FAIL: the partition's test power run"; exit 1; }
	@$(PYTHON) flow/test_power.py config $(TOP_SIGNOFF_BIST) hma_chan $(BIST)/signoff/hma_chan-test/report.json \
	  $(BIST)/signoff/hma_top_bist_test.toml
	@signoff run $(BIST)/signoff/hma_top_bist_test.toml --only power,ir -j $(THREADS) -D build=$(BIST) $(BIST_TEST_WINDOW) \
	  -D top_design=$(BIST_SRC)/design_top_test.json --out $(BIST)/signoff/hma_top-test \
	  > $(BIST)/signoff/hma_top-test.log 2>&1; tail -n 2 $(BIST)/signoff/hma_top-test.log
	@grep -q '^PASS  power' $(BIST)/signoff/hma_top-test.log || { echo "$@ FAIL: the top's test power run"; exit 1; }
	@$(PYTHON) flow/test_power.py drop $(BIST)/signoff/hma_chan-test/report.json $(BIST)/signoff/hma_top-test/report.json
	@$(PYTHON) flow/tap_current.py $(TOP_SIGNOFF_BIST) $(BIST)/signoff/hma_top-test

# The drop check must fail on a top run whose drop is raised to 1.8% a rail
.PHONY: bist-test-power-test
bist-test-power-test:
	@mkdir -p $(BIST)/negative
	@$(PYTHON) -c "import json, re, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(text=re.sub(r'^\s*[0-9.]+ %', '1.8 %', item['text'])) for item in report['checks']['ir']['items']]; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(BIST)/signoff/hma_top-test/report.json $(BIST)/negative/test_drop.json
	@if $(PYTHON) flow/test_power.py drop $(BIST)/signoff/hma_chan-test/report.json $(BIST)/negative/test_drop.json \
	  > $(BIST)/negative/test_drop.log; then cat $(BIST)/negative/test_drop.log; echo "$@ FAIL: a drop of 1.8% a rail passed"; exit 1; fi
	@grep -m 1 FAIL $(BIST)/negative/test_drop.log; echo "$@ PASS: a raised drop failed"

# Core resets against the AXI4-Lite slave, in Verilator from a zero start: the slave's outputs
# change only at lite_clk edges, and a read that the core serves after the fall gets SLVERR
BIST_LITE_RESET_RUNS := readies serve
.PHONY: bist-lite-reset

bist-lite-reset: $(BIST_SRC)/design_top.json
	@$(call bist_bench_build,$(BIST_BENCHES)/lite_reset,hma_lite_reset_tb,$(BIST_SRC)/tb/hma_tb_pkg.sv tb/hma_lite_reset_tb.sv)
	@failed=""; for run in $(BIST_LITE_RESET_RUNS); do \
	  $(call verilator_run_zero,hma_lite_reset_tb,$(BIST_BENCHES)/lite_reset/obj,+test=$$run +period_ns=8.6956) \
	    > $(BIST_BENCHES)/lite_reset/$$run.log 2>&1; status=$$?; \
	  grep -E '^(readies|serve): [0-9]+ ' $(BIST_BENCHES)/lite_reset/$$run.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 20 $(BIST_BENCHES)/lite_reset/$$run.log | grep -c '^BENCH PASS')" != 1 ]; then \
	    tail -n 8 $(BIST_BENCHES)/lite_reset/$$run.log; echo "bist-lite-reset FAIL: run $$run"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bist-lite-reset FAIL:$$failed"; exit 1; fi
	@echo "bist-lite-reset PASS: $(words $(BIST_LITE_RESET_RUNS)) runs"
