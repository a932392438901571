# hma_top: the top level, with hma_chan as a hardened partition

TOP := $(BUILD)/hma_top
TOP_FILES ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) flow/design_files.py $(TOP_DESIGN)),$(wildcard rtl/*.sv))
CHAN_VIEWS := $(TOP)/chan
# The partition's views come from its routed database, as its own views-chan makes them
CHAN_ABSTRACT_DB ?= $(CHAN)/route/route.odb
TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(CHAN_VIEWS)/hma_chan.lef
TOP_ENV = CHAN_VIEWS=$(CHAN_VIEWS) TOP_SDC=$(TOP_SDC_BASE)_func.sdc THREADS=$(THREADS)

# The lane check takes the global router's layer adjustments (flow/top_routing.tcl).
LANE_CHECK = $(OPENROAD) -python -no_splash -no_init -exit flow/lane_tracks.py \
  $(addprefix --lef ,$(TOP_LEFS)) --geometry $(TOP)/floorplan/floorplan.json \
  --adjust Metal2=0.10 --adjust Metal4=0.10

.PHONY: abstract-chan synth-top floorplan-top taps-top taps-top-test place-top lane-top lane-top-test cts-top route-top gds-top picture-top \
  early-top clean-top

abstract-chan: $(CHAN_VIEWS)/hma_chan.lef
synth-top: $(TOP)/synth/hma_top.v
floorplan-top: $(TOP)/floorplan/floorplan.def
place-top: $(TOP)/place/placed.def
lane-top: $(TOP)/place/lane.rpt
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/routed.odb
gds-top: $(TOP)/gds/hma_top.gds
picture-top: doc/layout_top.png
early-top: $(TOP)/early/verdict.txt

# Partition views: abstract LEF and one Liberty view per corner, each corner in a session of
# its own, from the partition's constraints without their driving cells
$(CHAN_VIEWS)/inputs.hash: $(CHAN_ABSTRACT_DB) FORCE
	@$(STAMP) $@ $(CHAN_ABSTRACT_DB) $(CHAN_SDC)_func.sdc flow/abstract_chan.tcl flow/spef_scale.tcl flow/wire_rc.tcl

$(CHAN_VIEWS)/hma_chan.lef: $(CHAN_VIEWS)/inputs.hash
	sed '/set_driving_cell/d' $(CHAN_SDC)_func.sdc > $(CHAN_VIEWS)/views.sdc
	$(call run,$(CHAN_VIEWS)/slow.log,env ABSTRACT_CORNER=slow_1p08V_125C ABSTRACT_OUT=$(CHAN_VIEWS) \
	  ABSTRACT_DB=$(CHAN_ABSTRACT_DB) ABSTRACT_SDC=$(CHAN_VIEWS)/views.sdc $(PNR) flow/abstract_chan.tcl)
	$(call run,$(CHAN_VIEWS)/typ.log,env ABSTRACT_CORNER=typ_1p20V_25C ABSTRACT_OUT=$(CHAN_VIEWS) \
	  ABSTRACT_DB=$(CHAN_ABSTRACT_DB) ABSTRACT_SDC=$(CHAN_VIEWS)/views.sdc $(PNR) flow/abstract_chan.tcl)
	$(call run,$(CHAN_VIEWS)/fast.log,env ABSTRACT_CORNER=fast_1p32V_m40C ABSTRACT_OUT=$(CHAN_VIEWS) \
	  ABSTRACT_DB=$(CHAN_ABSTRACT_DB) ABSTRACT_SDC=$(CHAN_VIEWS)/views.sdc $(PNR) flow/abstract_chan.tcl)

# Synthesis with the partition as a black box timed by its slow view
$(TOP)/synth/inputs.hash: $(CHAN_VIEWS)/hma_chan.lef FORCE
	@$(STAMP) $@ --set "files=$(TOP_FILES)" $(TOP_FILES) tools/synth.tcl $(TOP_SDC_BASE)_func.sdc \
	  $(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib

$(TOP)/synth/hma_top.v: $(TOP)/synth/inputs.hash
	$(call run,$(TOP)/synth/synth.log,env SYNTH_TOP=hma_top SYNTH_FILES="$(TOP_FILES)" \
	  SYNTH_SDC=$(TOP_SDC_BASE)_func.sdc SYNTH_OUT=$(TOP)/synth SYNTH_BLACKBOX=hma_chan \
	  SYNTH_LIBS=$(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib THREADS=$(THREADS) $(SYNTH))
	@grep -E '^(cells|registers|area|worst slack) ' $(TOP)/synth/synth.log

# Floorplan: outline, partitions, banks, regions, power grid and pins
$(TOP)/floorplan/inputs.hash: $(TOP)/synth/hma_top.v FORCE
	@$(STAMP) $@ $< $(CHAN_VIEWS)/hma_chan.lef $(TOP_SDC_BASE)_func.sdc flow/top_setup.tcl flow/wire_rc.tcl \
	  flow/top_floorplan.tcl flow/scan_swap.tcl flow/top_pdn.tcl flow/top_pins.tcl

$(TOP)/floorplan/floorplan.def: $(TOP)/floorplan/inputs.hash
	$(call run,$(TOP)/floorplan/floorplan.log,env $(TOP_ENV) TOP_OUT=$(TOP)/floorplan \
	  TOP_NETLIST=$(TOP)/synth/hma_top.v $(PNR) flow/top_floorplan.tcl)
	@grep -E '^(Design area|spine|fence|read data)' $(TOP)/floorplan/floorplan.log

# The sign-off configuration's supply sources against the taps that the floorplan drew
taps-top: $(TOP)/floorplan/floorplan.def flow/check_taps.py $(TOP_SIGNOFF)
	@$(PYTHON) flow/check_taps.py $(TOP)/floorplan/taps.toml $(TOP_SIGNOFF)

# The check must fail when the first VDD tap of the configuration lies 100 um north of the drawn one
taps-top-test: $(TOP)/floorplan/floorplan.def flow/check_taps.py $(TOP_SIGNOFF)
	@sed '/^sources.VDD/s/\["TopMetal2", \([0-9.]*\), \([0-9]*\)\./["TopMetal2", \1, 1\2./' \
	  $(TOP_SIGNOFF) > $(TOP)/floorplan/taps_moved.toml
	@if cmp -s $(TOP_SIGNOFF) $(TOP)/floorplan/taps_moved.toml; then \
	  echo "taps-top-test FAIL: the fault was not applied"; exit 1; fi
	@if $(PYTHON) flow/check_taps.py $(TOP)/floorplan/taps.toml $(TOP)/floorplan/taps_moved.toml \
	  > $(TOP)/floorplan/taps_moved.log; then \
	  cat $(TOP)/floorplan/taps_moved.log; echo "taps-top-test FAIL: a moved tap passed"; exit 1; \
	else tail -n 1 $(TOP)/floorplan/taps_moved.log; fi

# Global and detailed placement and the picture. The picture is 1200 pixels wide because at
# more than about 3.5 um a pixel the viewer leaves the cells out.
$(TOP)/place/inputs.hash: $(TOP)/floorplan/floorplan.def FORCE
	@$(STAMP) $@ $< $(TOP_SDC_BASE)_func.sdc $(TOP_SDC_BASE)_shift.sdc flow/top_setup.tcl flow/wire_rc.tcl \
	  flow/top_routing.tcl flow/top_scan_stitch.tcl flow/top_place.tcl flow/reset_tree.tcl flow/top_report.tcl flow/top_picture.tcl \
	  tools/pnr_options.tcl $(if $(TOP_SPARES),flow/release_spares.tcl)

$(TOP)/place/placed.def: $(TOP)/place/inputs.hash
	$(call run,$(TOP)/place/place.log,env $(TOP_ENV) TOP_OUT=$(TOP)/place \
	  TOP_FLOORPLAN=$(TOP)/floorplan/floorplan.def $(PNR) flow/top_place.tcl)
	$(if $(TOP_SPARES),$(call run,$(TOP)/place/spares.log,env $(TOP_ENV) TOP_OUT=$(TOP)/place \
	  SPARES_DB=$(TOP)/place/placed.odb $(PNR) flow/release_spares.tcl))
	$(if $(TOP_SPARES),@grep -E '^release spares' $(TOP)/place/spares.log)
	$(call run,$(TOP)/place/timing_func.rpt,env $(TOP_ENV) TOP_OUT=$(TOP)/place \
	  TOP_PLACED=$(TOP)/place/placed.def $(PNR) flow/top_report.tcl)
	$(call run,$(TOP)/place/timing_shift.rpt,env $(TOP_ENV) TOP_OUT=$(TOP)/place TOP_SDC=$(TOP_SDC_BASE)_shift.sdc \
	  TOP_PLACED=$(TOP)/place/placed.def $(PNR) flow/top_report.tcl)
	$(call run,$(TOP)/place/picture.log,env QT_QPA_PLATFORM=offscreen CHAN_VIEWS=$(CHAN_VIEWS) \
	  PICTURE_DEF=$(TOP)/place/placed.def PICTURE_PNG=$(TOP)/place/placed.png PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_splash -no_init -exit flow/top_picture.tcl)
	@grep -E '^scan: chain' $(TOP)/place/place.log
	@grep -E '^(worst slack|tns|Design area)' $(TOP)/place/timing_func.rpt

# Lane tracks against the wires that cross each bank row
$(TOP)/place/lane.rpt: $(TOP)/place/placed.def flow/lane_tracks.py
	$(call run,$(TOP)/place/lane.log,$(LANE_CHECK) --def $< --report $@.new)
	@mv $@.new $@ && cat $@

# The check must fail on a lane too narrow for the wires that cross the bank rows: 0.10 mm,
# a third short of the floorplan's 0.30 mm. The plan's lane before review (0.15 mm) no longer
# serves: since the partition pins moved below 855 um of their edge, at most 450 wires cross a
# bank row, which 0.15 mm (533 usable tracks) would hold. That width is run and shown too.
lane-top-test: $(TOP)/place/placed.def flow/lane_tracks.py
	@$(LANE_CHECK) --def $< --lane-width 150 > $(TOP)/place/lane_150.log 2>&1; \
	  echo "lane at 0.15 mm, shown only: $$(tail -n 1 $(TOP)/place/lane_150.log)"
	@if $(LANE_CHECK) --def $< --lane-width 100 > $(TOP)/place/lane_narrow.log 2>&1; then \
	  echo "lane-top-test FAIL: the lane check passed a 0.10 mm lane"; exit 1; \
	elif grep -q 'DOES NOT FIT' $(TOP)/place/lane_narrow.log; then \
	  grep -E 'DOES NOT FIT|lane check' $(TOP)/place/lane_narrow.log; echo "lane-top-test PASS: a 0.10 mm lane failed"; \
	else tail -n 5 $(TOP)/place/lane_narrow.log; echo "lane-top-test FAIL: the check failed for another reason"; exit 1; fi

# Clock trees, the lite clock balanced to the core clock, timing repair at both corners behind
# the trees, scan enable tree and antenna cells at the partitions
TOP_ENV_TREE = $(TOP_ENV) TOP_CORNERS="slow fast"

$(TOP)/cts/inputs.hash: $(TOP)/place/placed.def FORCE
	@$(STAMP) $@ $(TOP)/place/placed.odb $(CHAN_VIEWS)/hma_chan_fast_1p32V_m40C.lib $(TOP_SDC_BASE)_func.sdc \
	  flow/top_setup.tcl flow/wire_rc.tcl flow/top_routing.tcl flow/top_cts.tcl tools/pnr_options.tcl

$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.hash
	$(call run,$(TOP)/cts/cts.log,env $(TOP_ENV_TREE) TOP_OUT=$(TOP)/cts \
	  TOP_PLACED=$(TOP)/place/placed.odb $(PNR) flow/top_cts.tcl)
	@grep -E '^(root gates|lite clock|scan_en|antenna cells|worst slack|tns)|^  (core|lite|pt)' $(TOP)/cts/cts.log | tail -n 12

# Global route with the lane held free of overflow, antenna repair, fill and detailed route
$(TOP)/route/inputs.hash: $(TOP)/cts/cts.odb FORCE
	@$(STAMP) $@ $< flow/top_setup.tcl flow/top_routing.tcl flow/top_route.tcl flow/spef_scale.tcl flow/wire_rc.tcl tools/pnr_options.tcl

$(TOP)/route/routed.odb: $(TOP)/route/inputs.hash
	$(call run,$(TOP)/route/route.log,env $(TOP_ENV_TREE) TOP_OUT=$(TOP)/route \
	  TOP_CTS=$(TOP)/cts/cts.odb $(PNR) flow/top_route.tcl)
	@grep -E '^(Total|lane overflow|worst slack|tns|Design area)|DRT-0199|violations' $(TOP)/route/route.log

# GDS: the routed top with the kit's cells, the SRAM and the partition's own GDS merged in
TOP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHAN_GDS ?= $(CHAN)/gds/hma_chan.gds
TOP_CELL_GDS = $(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(TOP_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds $(CHAN_GDS)

$(TOP)/gds/hma_top.gds: $(TOP)/route/routed.odb $(CHAN_GDS) flow/top_gds.py
	@mkdir -p $(TOP)/gds
	$(call run,$(TOP)/gds/stream.log,$(or $(KLAYOUT),klayout) -b -r flow/top_gds.py \
	  -rd def=$(TOP)/route/routed.def -rd out=$(TOP)/gds/streamed.gds -rd top=hma_top \
	  -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)")
	@if grep -q 'Macro not found' $(TOP)/gds/stream.log; then grep 'Macro not found' $(TOP)/gds/stream.log; \
	  echo "gds-top FAIL: a block was placed without its LEF"; exit 1; fi
	@mv $(TOP)/gds/streamed.gds $@ && grep '^stream:' $(TOP)/gds/stream.log

# Picture of the routed top for the documents, 600 pixels wide: at that scale the viewer
# draws the blocks, the grid and the wiring but leaves the cells out
$(TOP)/route/routed.png: $(TOP)/route/routed.odb flow/top_picture.tcl
	$(call run,$(TOP)/route/picture.log,env QT_QPA_PLATFORM=offscreen CHAN_VIEWS=$(CHAN_VIEWS) \
	  PICTURE_DEF=$(TOP)/route/routed.def PICTURE_PNG=$@ PICTURE_WIDTH=600 PICTURE_LAYERS=routing \
	  $(OPENROAD) -no_splash -no_init -exit flow/top_picture.tcl)

# Picture of the merged GDS for the documents, Metal1 to Metal5 with every level of the cells
doc/layout_top.png: $(TOP)/gds/hma_top.gds flow/gds_picture.py
	$(call run,$(TOP)/gds/picture.log,$(or $(KLAYOUT),klayout) -b -r flow/gds_picture.py -rd gds=$< \
	  -rd png=$(TOP)/gds/hma_top.png -rd width=1000 -rd height=960)
	cp $(TOP)/gds/hma_top.png $@

# Constraints and taps on the placed design, by the sign-off command
$(TOP)/early/inputs.hash: $(TOP)/place/placed.def FORCE
	@$(STAMP) $@ $< $(TOP_SIGNOFF) signoff/hma_top.limits.toml $(TOP_SDC_BASE)_func.sdc \
	  $(TOP_SDC_BASE)_shift.sdc $(CHAN_VIEWS)/hma_chan.lef $(wildcard $(TOP_DESIGN))

$(TOP)/early/verdict.txt: $(TOP)/early/inputs.hash
	$(call run,$(TOP)/early.log,signoff run $(TOP_SIGNOFF) -D build=$(BUILD) \
	  --early $(TOP)/place/placed.def --out $(TOP)/early/report)
	@tail -n 1 $(TOP)/early.log | tee $@

clean-top:
	rm -rf $(TOP)
