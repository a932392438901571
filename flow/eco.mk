# Release 1.1: the identification register, by functional ECO on release 1.0's routed top
#
# The RTL, model and testbench changes are the patches in eco/, applied to a copy under
# $(ECO)/src. Release 1.0's sources, scripts and layouts stay as they are.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.py tests/*.py tests/cases/* tests/chan_cases/*) design.json
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib
# The patched RTL's files, once the copy exists
eco_files = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) flow/design_files.py $(ECO_SRC)/design.json))

.PHONY: eco-src eco-synth eco-cones eco-route eco-gds eco-function signoff-eco

eco-src: $(ECO_SRC)/design_eco.json
eco-synth: $(ECO)/synth/hma_top.v
eco-cones: $(ECO)/cones/edits.tcl
eco-route: $(ECO)/route/routed.odb
eco-gds: $(ECO)/gds/hma_top.gds

# Patched copy
# Every patch must apply exactly, with no fuzz and no offset that it does not state.
$(ECO_SRC)/inputs.hash: FORCE
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES) flow/eco_design.py

$(ECO_SRC)/design_eco.json: $(ECO_SRC)/inputs.hash
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SRC) && cp -r rtl tb model tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1; then \
	    cat $(ECO_SRC)/patch.log; echo "eco-src FAIL: $$patch does not apply"; exit 1; fi; \
	  echo "applied $$patch"; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco-src FAIL: rejected hunks"; exit 1; fi
	@# The testbench reads its cases from the copy, whose registers case the patched model made
	@sed -i 's|^\(  string case_folder = "\)tests/cases";|\1$(ECO_SRC)/tests/cases";|' $(ECO_SRC)/tb/hma_tb.sv
	@grep -q 'case_folder = "$(ECO_SRC)/tests/cases"' $(ECO_SRC)/tb/hma_tb.sv || { echo "eco-src FAIL: case folder not moved"; exit 1; }
	$(PYTHON) flow/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# Synthesis of the patched RTL, with the partition as a black box, as release 1.0's top
$(ECO)/synth/inputs.hash: $(ECO_SRC)/design_eco.json $(CHAN_VIEWS)/hma_chan.lef FORCE
	@$(STAMP) $@ --set "files=$(eco_files)" $(eco_files) tools/synth.tcl constraints/hma_top_func.sdc \
	  $(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib

$(ECO)/synth/hma_top.v: $(ECO)/synth/inputs.hash
	$(call run,$(ECO)/synth/synth.log,env SYNTH_TOP=hma_top SYNTH_FILES="$(eco_files)" \
	  SYNTH_SDC=constraints/hma_top_func.sdc SYNTH_OUT=$(ECO)/synth SYNTH_BLACKBOX=hma_chan \
	  SYNTH_LIBS=$(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib THREADS=$(THREADS) $(SYNTH))
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO)/synth/synth.log

# Changed cones of the new netlist against the released routed netlist. The release ties are
# copied as they are, since their value is what a later metal change sets.
$(ECO)/cones/inputs.hash: $(ECO)/synth/hma_top.v $(TOP)/route/routed.odb FORCE
	@$(STAMP) $@ $(ECO)/synth/hma_top.v $(TOP)/route/routed.v flow/eco_cones.py flow/eco_except.py \
	  signoff/hma_top_eco.toml $(ECO_LIBS)

$(ECO)/cones/edits.tcl: $(ECO)/cones/inputs.hash
	$(call run,$(ECO)/cones/cones.log,$(PYTHON) flow/eco_cones.py --old $(TOP)/route/routed.v \
	  --new $(ECO)/synth/hma_top.v $(addprefix --lib ,$(ECO_LIBS)) --new-source 'u_lite_slave.u_release.*' \
	  --ignore-port 'scan_out*' --tcl $@.new --json $(ECO)/cones/summary.json)
	@mv $@.new $@ && grep '^eco cones' $(ECO)/cones/cones.log
	@$(PYTHON) flow/eco_except.py $(ECO)/cones/summary.json signoff/hma_top_eco.toml

# The ECO stage on the released routed database: edits, placement of the new cells alone,
# spare ties, incremental routing, antennas, fill and extraction
$(ECO)/route/inputs.hash: $(ECO)/cones/edits.tcl FORCE
	@$(STAMP) $@ $< $(TOP)/route/routed.odb flow/eco.tcl flow/top_setup.tcl flow/top_routing.tcl \
	  flow/spef_scale.tcl flow/wire_rc.tcl tools/pnr_options.tcl

$(ECO)/route/routed.odb: $(ECO)/route/inputs.hash
	$(call run,$(ECO)/route/eco.log,env $(TOP_ENV_TREE) TOP_OUT=$(ECO)/route ECO_START=$(TOP)/route/routed.odb \
	  ECO_EDITS=$(ECO)/cones/edits.tcl $(PNR) flow/eco.tcl)
	@grep -E '^(eco |spare ties|worst slack|tns)|DRT-0199|ANT-000' $(ECO)/route/eco.log

# Release ties and their spares as written: one load on each tie, an open spare of the other
# value abutting it. The test moves one spare by a site and connects another, and must fail.
ECO_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_SPARES = $(PYTHON) flow/eco_spares.py --lef $(ECO_CELL_LEF)

.PHONY: eco-spares eco-spares-test
eco-spares: $(ECO)/route/routed.odb
	@$(ECO_SPARES) --def $(ECO)/route/routed.def --netlist $(ECO)/route/routed.v --number 0x0101 > $(ECO)/route/spares.log 2>&1; \
	  status=$$?; tail -n 1 $(ECO)/route/spares.log; [ $$status -eq 0 ] || { cat $(ECO)/route/spares.log; exit 1; }

eco-spares-test: $(ECO)/route/routed.odb
	@mkdir -p $(ECO)/negative
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[3\\].u_spare" { $$7 += 480 } { print }' \
	  $(ECO)/route/routed.def > $(ECO)/negative/spare_moved.def
	@if cmp -s $(ECO)/route/routed.def $(ECO)/negative/spare_moved.def; then echo "eco-spares-test FAIL: the move was not applied"; exit 1; fi
	@sed 's/^\( *sg13g2_tie\w* \\u_lite_slave.u_release.g_bit\[5\].u_spare *\)();/\1(.L_HI(eco_net_0));/' \
	  $(ECO)/route/routed.v > $(ECO)/negative/spare_connected.v
	@if cmp -s $(ECO)/route/routed.v $(ECO)/negative/spare_connected.v; then echo "eco-spares-test FAIL: the connection was not applied"; exit 1; fi
	@if $(ECO_SPARES) --def $(ECO)/negative/spare_moved.def --netlist $(ECO)/negative/spare_connected.v \
	  > $(ECO)/negative/spares.log 2>&1; then cat $(ECO)/negative/spares.log; echo "eco-spares-test FAIL: a bad pairing passed"; exit 1; fi
	@if grep -q '^release ties: bit 3: .*abutting' $(ECO)/negative/spares.log && grep -q '^release ties: bit 5: .*connected' $(ECO)/negative/spares.log; then \
	  grep '^release ties' $(ECO)/negative/spares.log; echo "eco-spares-test PASS: a moved and a connected spare failed"; \
	else cat $(ECO)/negative/spares.log; echo "eco-spares-test FAIL: not failed on both faults"; exit 1; fi

# Merged GDS with the unchanged partition
$(ECO)/gds/hma_top.gds: $(ECO)/route/routed.odb $(CHAN_GDS) flow/top_gds.py
	@mkdir -p $(ECO)/gds
	$(call run,$(ECO)/gds/stream.log,$(or $(KLAYOUT),klayout) -b -r flow/top_gds.py \
	  -rd def=$(ECO)/route/routed.def -rd out=$(ECO)/gds/streamed.gds -rd top=hma_top \
	  -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)")
	@if grep -q 'Macro not found' $(ECO)/gds/stream.log; then grep 'Macro not found' $(ECO)/gds/stream.log; \
	  echo "eco-gds FAIL: a block was placed without its LEF"; exit 1; fi
	@mv $(ECO)/gds/streamed.gds $@ && grep '^stream:' $(ECO)/gds/stream.log

# The patched model's tests and the patched testbench, for continuous integration
eco-function: $(ECO_SRC)/design_eco.json
	$(PYTHON) -m pytest $(ECO_SRC)/tests/test_model.py -q -p no:cacheprovider
	signoff run signoff/hma_top_eco.toml --only lock,design,bench -j $(THREADS) -D build=$(BUILD) --out $(ECO)/function

# Whole sign-off of the ECO, after the partition's run that its levels check reads
$(SIGNOFF_OUT)/hma_top_eco.verdict: $(SIGNOFF_OUT)/hma_chan.verdict power-macro $(ECO)/gds/hma_top.gds FORCE
	@$(call signoff_run,signoff/hma_top_eco.toml,hma_top_eco,$(ECO_SIGNOFF_OPTIONS))

ECO_SIGNOFF_OPTIONS ?= --release

signoff-eco: $(SIGNOFF_OUT)/hma_top_eco.verdict
	@$(call signoff_judge,hma_top_eco,signoff-eco)

# Worst setup and hold paths before and after the ECO at both corners, each corner in a
# session of its own
ECO_PATH_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: eco-paths
eco-paths: $(ECO)/route/routed.odb
	@mkdir -p $(ECO)/paths
	@for corner in $(ECO_PATH_CORNERS); do \
	  short=$$(echo $$corner | cut -d_ -f1); \
	  for stage in release eco; do \
	    if [ $$stage = release ]; then db=$(TOP)/route/routed.odb; spef=$(TOP)/route/routed_$$short.spef; \
	    else db=$(ECO)/route/routed.odb; spef=$(ECO)/route/routed_$$short.spef; fi; \
	    $(call run,$(ECO)/paths/$${stage}_$$corner.rpt,env PATHS_CORNER=$$corner PATHS_NAME=$$stage PATHS_DB=$$db \
	      PATHS_SPEF=$$spef CHAN_VIEWS=$(CHAN_VIEWS) TOP_SDC=constraints/hma_top_func.sdc $(PNR) flow/eco_paths.tcl) || exit 1; \
	    echo "$$stage $$corner: $$(grep -E '^worst slack' $(ECO)/paths/$${stage}_$$corner.rpt | tr '\n' ' ')"; \
	  done; \
	done

# make signoff and make handoff end with release 1.1: the ECO's whole sign-off at the release
# bars, the project's checks on its layout with their negative cases, and its hand-off views
signoff: signoff-eco eco-spares eco-checks eco-negative eco-spares-test
handoff: handoff-eco
