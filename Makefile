# Gaillardia-HMA build

THREADS ?= 4
BUILD ?= build

# The machine's kit, flow platform and Python, unless the caller gives others
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT FLOW_HOME PYTHON_EXE
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

include tools/tools.mk

# Sources, constraints and sign-off configurations of the build. Release 1.0's are the
# defaults; release 2.0 (flow/release2.mk) builds in a folder of its own with its own.
CHAN_DESIGN ?= designs/hma_chan.json
TOP_DESIGN ?= design.json
CHAN_SDC ?= constraints/hma_chan
TOP_SDC_BASE ?= constraints/hma_top
CHAN_SIGNOFF ?= signoff/hma_chan.toml
# Constraints that synthesis maps against
CHAN_SYNTH_SDC ?= $(CHAN_SDC)_func.sdc
TOP_SIGNOFF ?= signoff/hma_top.toml

STAMP = $(PYTHON) flow/stamp.py
# $(call run,LOG,COMMAND): run a step into its log and show the log's tail when it fails
run = ( $(2) ) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

.PHONY: all synth-chan floorplan-chan place-chan cts-chan route-chan gds-chan views-chan early-chan equiv-chan \
  checks-chan tool-versions clean FORCE
all: place-chan

# hma_chan

CHAN := $(BUILD)/hma_chan
CHAN_FILES ?= $(if $(wildcard $(CHAN_DESIGN)),$(shell $(PYTHON) flow/design_files.py $(CHAN_DESIGN)),$(wildcard rtl/*.sv))
CHAN_FLOW_SDC := $(CHAN_SDC)_flow.sdc $(CHAN_SDC)_func.sdc
CHAN_SETTINGS := flow/hma_chan.tcl flow/setup.tcl flow/wire_rc.tcl
CHAN_SETUP_MARGIN ?=
# Hold margin of the registers that the partition's inputs feed, where it is set
CHAN_PORT_HOLD_MARGIN ?=
# Hold margin at the SRAMs' pins, where it is set (0.1 ns otherwise)
CHAN_SRAM_HOLD_MARGIN ?=
# Clock tree cell, where one alone is set (buf_4, buf_8 and buf_16 otherwise)
CHAN_CLOCK_BUFFER ?=
# Hold margin of the first register of each scan chain, where it is set
CHAN_SCAN_HOLD_MARGIN ?=
# Hold margin of every register, where it is set (0.03 ns otherwise)
CHAN_HOLD_MARGIN ?=
CHAN_ENV = FLOW_DESIGN=hma_chan THREADS=$(THREADS) FLOW_SDC=$(CHAN_SDC)_flow.sdc \
  $(if $(CHAN_SETUP_MARGIN),FLOW_SETUP_MARGIN=$(CHAN_SETUP_MARGIN)) \
  $(if $(CHAN_PORT_HOLD_MARGIN),FLOW_PORT_HOLD_MARGIN=$(CHAN_PORT_HOLD_MARGIN)) \
  $(if $(CHAN_SRAM_HOLD_MARGIN),FLOW_SRAM_HOLD_MARGIN=$(CHAN_SRAM_HOLD_MARGIN)) \
  $(if $(CHAN_CLOCK_BUFFER),FLOW_CLOCK_BUFFER=$(CHAN_CLOCK_BUFFER)) \
  $(if $(CHAN_SCAN_HOLD_MARGIN),FLOW_SCAN_HOLD_MARGIN=$(CHAN_SCAN_HOLD_MARGIN)) \
  $(if $(CHAN_HOLD_MARGIN),FLOW_HOLD_MARGIN=$(CHAN_HOLD_MARGIN))
CHAN_MARGINS = $(if $(CHAN_SETUP_MARGIN),--set "margin=$(CHAN_SETUP_MARGIN)") \
  $(if $(CHAN_PORT_HOLD_MARGIN),--set "port_hold=$(CHAN_PORT_HOLD_MARGIN)") \
  $(if $(CHAN_SRAM_HOLD_MARGIN),--set "sram_hold=$(CHAN_SRAM_HOLD_MARGIN)") \
  $(if $(CHAN_CLOCK_BUFFER),--set "clock_buffer=$(CHAN_CLOCK_BUFFER)") \
  $(if $(CHAN_SCAN_HOLD_MARGIN),--set "scan_hold=$(CHAN_SCAN_HOLD_MARGIN)") \
  $(if $(CHAN_HOLD_MARGIN),--set "hold=$(CHAN_HOLD_MARGIN)")
# Corners of the stages from the clock tree on, slow first
CHAN_CORNERS := slow_1p08V_125C fast_1p32V_m40C

synth-chan: $(CHAN)/synth/hma_chan.v
floorplan-chan: $(CHAN)/floorplan/floorplan.odb
place-chan: $(CHAN)/place/place.odb
cts-chan: $(CHAN)/cts/cts.odb
route-chan: $(CHAN)/route/route.odb
gds-chan: $(CHAN)/gds/hma_chan.gds
views-chan: $(CHAN)/views/hma_chan.lef
early-chan: $(CHAN)/early.verdict
equiv-chan: $(CHAN)/equiv/verdict.txt
checks-chan: $(CHAN)/checks/verdict.txt

$(CHAN)/synth/inputs.hash: FORCE
	@$(STAMP) $@ --set "files=$(CHAN_FILES)" $(CHAN_FILES) tools/synth.tcl $(CHAN_SYNTH_SDC) $(filter-out $(CHAN_SYNTH_SDC),$(CHAN_SDC)_func.sdc)

$(CHAN)/synth/hma_chan.v: $(CHAN)/synth/inputs.hash
	$(call run,$(CHAN)/synth/synth.log,env SYNTH_TOP=hma_chan SYNTH_FILES="$(CHAN_FILES)" \
	  SYNTH_SDC=$(CHAN_SYNTH_SDC) SYNTH_OUT=$(CHAN)/synth THREADS=$(THREADS) $(SYNTH))
	@grep -E '^(cells|registers|area) |FLOW-040' $(CHAN)/synth/synth.log

$(CHAN)/floorplan/inputs.hash: $(CHAN)/synth/hma_chan.v FORCE
	@$(STAMP) $@ $< $(CHAN_SETTINGS) $(CHAN_FLOW_SDC) flow/floorplan.tcl flow/macros.tcl \
	  flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

$(CHAN)/floorplan/floorplan.odb: $(CHAN)/floorplan/inputs.hash
	$(call run,$(CHAN)/floorplan/floorplan.log,env $(CHAN_ENV) FLOW_OUT=$(CHAN)/floorplan \
	  FLOW_NETLIST=$(CHAN)/synth/hma_chan.v $(PNR) flow/floorplan.tcl)
	@grep -E '^(scan|pins|Design area)' $(CHAN)/floorplan/floorplan.log

$(CHAN)/place/inputs.hash: $(CHAN)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(CHAN_SETTINGS) $(CHAN_FLOW_SDC) $(CHAN_SDC)_shift.sdc \
	  flow/place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/report.tcl flow/picture.tcl

$(CHAN)/place/place.odb: $(CHAN)/place/inputs.hash
	$(call run,$(CHAN)/place/place.log,env $(CHAN_ENV) FLOW_OUT=$(CHAN)/place \
	  FLOW_FLOORPLAN=$(CHAN)/floorplan/floorplan.odb $(PNR) flow/place.tcl)
	$(call run,$(CHAN)/place/picture.log,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHAN)/place/place.def \
	  PICTURE_PNG=$(CHAN)/place/place.png PICTURE_WIDTH=480 $(OPENROAD) -no_splash -no_init -exit flow/picture.tcl)
	$(call run,$(CHAN)/place/timing_func.rpt,env $(CHAN_ENV) FLOW_OUT=$(CHAN)/place FLOW_DB=$(CHAN)/place/place.odb \
	  FLOW_SDC=$(CHAN_SDC)_func.sdc $(PNR) flow/report.tcl)
	$(call run,$(CHAN)/place/timing_shift.rpt,env $(CHAN_ENV) FLOW_OUT=$(CHAN)/place FLOW_DB=$(CHAN)/place/place.odb \
	  FLOW_SDC=$(CHAN_SDC)_shift.sdc $(PNR) flow/report.tcl)
	@grep -E '^scan: chain' $(CHAN)/place/place.log
	@grep -E '^(worst slack|tns|Design area)' $(CHAN)/place/timing_func.rpt

# Clock tree, port budgets from the tree, and setup and hold repair at both corners
$(CHAN)/cts/inputs.hash: $(CHAN)/place/place.odb FORCE
	@$(STAMP) $@ $(CHAN_MARGINS) $< $(CHAN_SETTINGS) $(CHAN_FLOW_SDC) flow/cts.tcl

$(CHAN)/cts/cts.odb: $(CHAN)/cts/inputs.hash
	$(call run,$(CHAN)/cts/cts.log,env $(CHAN_ENV) FLOW_CORNERS="$(CHAN_CORNERS)" FLOW_OUT=$(CHAN)/cts \
	  FLOW_PLACED=$(CHAN)/place/place.odb $(PNR) flow/cts.tcl)
	@grep -E '^(worst slack|tns|Design area)' $(CHAN)/cts/cts.log

# Global route (which stops on overflow), repair, antennas, detailed route and fill
$(CHAN)/route/inputs.hash: $(CHAN)/cts/cts.odb FORCE
	@$(STAMP) $@ $(CHAN_MARGINS) $< $(CHAN_SETTINGS) $(CHAN_FLOW_SDC) flow/route.tcl

$(CHAN)/route/route.odb: $(CHAN)/route/inputs.hash
	$(call run,$(CHAN)/route/route.log,env $(CHAN_ENV) FLOW_CORNERS="$(CHAN_CORNERS)" FLOW_OUT=$(CHAN)/route \
	  FLOW_CTS=$(CHAN)/cts/cts.odb $(PNR) flow/route.tcl)
	@grep -E '^(worst slack|tns|Design area)|GRT-0096|overflow|DRT-0199|violations' $(CHAN)/route/route.log

# GDS from the routed DEF with the kit's layouts of the cells and the SRAM
CHAN_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHAN_LEFS = $(CHAN_PLATFORM)/lef/sg13g2_tech.lef $(CHAN_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHAN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
CHAN_CELL_GDS = $(CHAN_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(CHAN_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds

$(CHAN)/gds/hma_chan.gds: $(CHAN)/route/route.odb flow/stream_gds.py
	@mkdir -p $(CHAN)/gds
	$(call run,$(CHAN)/gds/stream.log,$(KLAYOUT) -b -r flow/stream_gds.py -rd def=$(CHAN)/route/route.def \
	  -rd out=$(CHAN)/gds/streamed.gds -rd top=hma_chan -rd map=$(CHAN_PLATFORM)/sg13g2.map -rd lefs="$(CHAN_LEFS)" \
	  -rd gds="$(CHAN_CELL_GDS)")
	@mv $(CHAN)/gds/streamed.gds $@ && grep '^stream:' $(CHAN)/gds/stream.log

# Hand-off views of the routed partition: abstract, Liberty and SPEF for each corner, each
# corner in a session of its own from the constraints without their driving cells, and
# the final netlist
CHAN_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

$(CHAN)/views/inputs.hash: $(CHAN)/route/route.odb FORCE
	@$(STAMP) $@ $< $(CHAN_SDC)_func.sdc flow/abstract_chan.tcl flow/spef_scale.tcl flow/wire_rc.tcl

$(CHAN)/views/hma_chan.lef: $(CHAN)/views/inputs.hash
	sed '/set_driving_cell/d' $(CHAN_SDC)_func.sdc > $(CHAN)/views/views.sdc
	@for corner in $(CHAN_VIEW_CORNERS); do \
	  $(call run,$(CHAN)/views/$$corner.log,env ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(CHAN)/views \
	    ABSTRACT_DB=$(CHAN)/route/route.odb ABSTRACT_SDC=$(CHAN)/views/views.sdc $(PNR) flow/abstract_chan.tcl) || exit 1; \
	  grep '^partition view' $(CHAN)/views/$$corner.log; \
	done

# Constraints and taps on the placed design, by the sign-off command, which wants an output
# folder of its own
$(CHAN)/early.hash: $(CHAN)/place/place.odb FORCE
	@$(STAMP) $@ $(CHAN)/place/place.def $(CHAN_SIGNOFF) signoff/hma_chan.limits.toml \
	  $(CHAN_SDC)_func.sdc $(CHAN_SDC)_shift.sdc $(wildcard $(CHAN_DESIGN))

$(CHAN)/early.verdict: $(CHAN)/early.hash
	$(call run,$(CHAN)/early.log,signoff run $(CHAN_SIGNOFF) -j $(THREADS) -D build=$(BUILD) \
	  --early $(CHAN)/place/place.def --out $(CHAN)/early)
	@tail -n 1 $(CHAN)/early.log | tee $@

# Equivalence of the placed netlist with the RTL
$(CHAN)/equiv/inputs.hash: $(CHAN)/place/place.odb FORCE
	@$(STAMP) $@ --set "files=$(CHAN_FILES)" $(CHAN_FILES) $(CHAN)/place/place.v \
	  tools/equiv_chan.yaml tools/tools.mk flow/strip_ports.py

$(CHAN)/equiv/verdict.txt: $(CHAN)/equiv/inputs.hash
	@rm -rf $(CHAN)/equiv/in && mkdir -p $(CHAN)/equiv/in && cp -r $(CHAN)/synth/hints $(CHAN)/equiv/in/hints
	$(PYTHON) flow/strip_ports.py $(CHAN)/place/place.v $(CHAN)/equiv/in/hma_chan.v scan_out
	$(call run,$(CHAN)/equiv/ref.log,$(EQUIV_REF_CHAN))
	$(call run,$(CHAN)/equiv/equiv.log,$(EQUIV_CHAN))
	@tail -n 3 $(CHAN)/equiv/equiv.log | tee $@

# Floorplan and scan rules on the placed design
$(CHAN)/checks/inputs.hash: $(CHAN)/place/place.odb FORCE
	@$(STAMP) $@ $(CHAN)/place/place.def $(CHAN_SETTINGS) flow/check_floorplan.py

$(CHAN)/checks/verdict.txt: $(CHAN)/checks/inputs.hash
	$(call run,$(CHAN)/checks/check_floorplan.log,$(OPENROAD) -python -no_splash -no_init -exit \
	  flow/check_floorplan.py $(CHAN)/place/place.def flow/hma_chan.tcl)
	$(call run,$(CHAN)/checks/check_floorplan_negative.log,$(PYTHON) tests/check_floorplan_negative.py $(CHAN)/place/place.def)
	@tail -n 1 $(CHAN)/checks/check_floorplan.log | tee $@

# Placed design in both modes: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies. Placement fails on them; the negative test edits
# the constraints and the database so that each check is seen to fail.
PLACED := $(CHAN)/placed
PLACED_CHECK = env FLOW_DESIGN=hma_chan THREADS=$(THREADS) FLOW_OUT=$(PLACED) FLOW_DB=$(CHAN)/place/place.odb

.PHONY: placed-checks-chan test ci
place-chan: $(PLACED)/verdict.txt
placed-checks-chan: $(PLACED)/verdict.txt $(PLACED)/negative.txt

$(PLACED)/inputs.hash: $(CHAN)/place/place.odb FORCE
	@$(STAMP) $@ $< $(CHAN_SETTINGS) $(CHAN_SDC)_func.sdc $(CHAN_SDC)_shift.sdc \
	  flow/check_placed.tcl

$(PLACED)/verdict.txt: $(PLACED)/inputs.hash
	$(call run,$(PLACED)/func.log,$(PLACED_CHECK) FLOW_SDC=$(CHAN_SDC)_func.sdc $(PNR) flow/check_placed.tcl)
	$(call run,$(PLACED)/shift.log,$(PLACED_CHECK) FLOW_SDC=$(CHAN_SDC)_shift.sdc $(PNR) flow/check_placed.tcl)
	@for mode in func shift; do echo "$$mode: $$(tail -n 1 $(PLACED)/$$mode.log)"; done | tee $@

$(PLACED)/negative.txt: $(PLACED)/inputs.hash tests/check_placed_negative.py
	$(call run,$(PLACED)/negative.log,env THREADS=$(THREADS) $(PYTHON) tests/check_placed_negative.py \
	  --layout "$(PNR)" --db $(CHAN)/place/place.odb --out $(PLACED)/negative)
	@tail -n 1 $(PLACED)/negative.log | tee $@

# Model tests, and the whole of continuous integration
test:
	$(PYTHON) -m pytest tests -q -p no:cacheprovider

ci:
	BUILD=$(BUILD) bash .ci/run

tool-versions:
	@$(TOOL_VERSIONS)

tool-commands:
	@echo $(TOOL_COMMANDS)

clean:
	rm -rf $(CHAN)

FORCE:

# The top level's stages
-include flow/top.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/flat.mk
-include flow/power.mk
-include flow/handoff.mk
# A run of the release checks on another layout (CHECKS_LAYOUT) leaves the releases' own
# rules out, so that none of them can remake that run's inputs.
ifndef CHECKS_LAYOUT
-include flow/eco.mk
-include flow/metal_src.mk
-include flow/metal.mk
-include flow/release2.mk
-include flow/release21.mk
-include flow/release22.mk
-include flow/power_budget.mk
-include flow/power_compare.mk
endif
-include flow/lp_checks.mk
-include flow/review21.mk
-include flow/eco_checks.mk
-include flow/lp_verilator.mk
-include flow/test_mode_reset.mk
-include flow/placed_power.mk
-include flow/tree_compare.mk
