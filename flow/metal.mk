# Release 1.2: the release number changed in metal alone on release 1.1's routed top
#
# Each bit's load net moves to the other tie of its pair where the requested number needs it.
# No cell is added, removed, resized or moved, fill included, and only the moved nets are
# routed again. The number is given as METAL_NUMBER, release 1.2's by default.

METAL ?= $(BUILD)/metal
METAL_SRC ?= $(METAL)/src
METAL_NUMBER ?= 0x0102
METAL_ROUTE := $(METAL)/route
METAL_START_DEF := $(ECO)/route/routed.def
# Signal layers offered to the router, each in a session of its own. The last is the most
# that the change may use.
METAL_LAYER_RANGES ?= Metal1-Metal2 Metal1-Metal3
METAL_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
METAL_ALL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
METAL_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) CHAN_VIEWS=$(CHAN_VIEWS) THREADS=$(THREADS)

.PHONY: metal-route metal-gds metal-wires metal-negative metal-spares metal-spares-test signoff-metal \
  metal-checks metal-checks-negative handoff-metal metal-paths metal-coupling layouts-identical layouts-identical-test

metal-route: $(METAL_ROUTE)/routed.odb
metal-gds: $(METAL)/gds/hma_top.gds

# $(call metal_stage,START DEF,OUT,RANGES[,NUMBER]): the stage on a start layout with each layer range.
# Of the ranges that route clean, the one that changes the fewest masks wins, then the one
# with the least wire. A request that the tie pairs can't meet stops at once.
metal_stage = rm -rf $(2) && mkdir -p $(2) && : > $(2)/routes.txt; \
  for range in $(3); do \
    mkdir -p $(2)/$$range; \
    if env $(METAL_ENV) METAL_OUT=$(2)/$$range METAL_START_DEF=$(1) METAL_NUMBER=$(or $(4),$(METAL_NUMBER)) \
      METAL_BOTTOM_LAYER=$${range%-*} METAL_TOP_LAYER=$${range\#*-} $(PNR) flow/metal_eco.tcl > $(2)/$$range/metal.log 2>&1; then \
      $(PYTHON) flow/metal_splice.py --start $(1) --scratch $(2)/$$range/scratch.def --nets $(2)/$$range/moved.txt \
        --out $(2)/$$range/routed.def > $(2)/$$range/splice.log 2>&1 || { cat $(2)/$$range/splice.log; exit 1; }; \
      $(PYTHON) flow/metal_wires.py --before $(1) --after $(2)/$$range/routed.def --lef $(METAL_TECH_LEF) \
        --layers $(METAL_ALL_LAYERS) > $(2)/$$range/wires.txt 2>&1 || { cat $(2)/$$range/wires.txt; exit 1; }; \
      total=$$(sed -n 's/^metal wires: total: \([0-9]*\) masks, \([0-9.]*\) um .*/\1 \2/p' $(2)/$$range/wires.txt); \
      [ -n "$$total" ] || { echo "metal-route FAIL: no total in $(2)/$$range/wires.txt"; exit 1; }; \
      echo "$$total $$range" >> $(2)/routes.txt; \
      echo "metal route: $$range routed clean, masks changed:$$(grep '^metal wires: masks changed' $(2)/$$range/wires.txt | cut -d: -f3) ($$total)"; \
    elif grep -q '^metal FAIL' $(2)/$$range/metal.log; then grep -E '^metal FAIL' $(2)/$$range/metal.log; \
      echo "metal-route FAIL: the stage stopped on release number $(or $(4),$(METAL_NUMBER))"; exit 1; \
    else grep -E '^metal route: [0-9]+ violations|^Error|ERROR' $(2)/$$range/metal.log | tail -n 3; echo "metal route: $$range not routed"; fi; \
  done; \
  routed=$$(sort -s -k1,1n -k2,2g $(2)/routes.txt | head -n 1 | cut -d' ' -f3); \
  if [ -z "$$routed" ]; then echo "metal-route FAIL: the moved nets do not route within $(lastword $(3))"; exit 1; fi; \
  echo "$$routed" > $(2)/layers.txt; grep -E '^metal move' $(2)/$$routed/metal.log; echo "metal route: $$routed taken"; \
  cp $(2)/$$routed/routed.def $(2)/routed.def

# The stage
$(METAL_ROUTE)/inputs.hash: $(ECO)/route/routed.odb FORCE
	@$(STAMP) $@ --set "number=$(METAL_NUMBER) ranges=$(METAL_LAYER_RANGES)" $(METAL_START_DEF) flow/metal_eco.tcl \
	  flow/metal_splice.py flow/metal_final.tcl flow/metal_wires.py flow/top_setup.tcl flow/spef_scale.tcl flow/wire_rc.tcl \
	  tools/pnr_options.tcl $(CHAN_VIEWS)/hma_chan.lef

$(METAL_ROUTE)/routed.odb: $(METAL_ROUTE)/inputs.hash
	@rm -f $@
	@$(call metal_stage,$(METAL_START_DEF),$(METAL)/stage,$(METAL_LAYER_RANGES))
	@mkdir -p $(METAL_ROUTE) && cp $(METAL)/stage/routed.def $(METAL_ROUTE)/routed.def
	$(call run,$(METAL_ROUTE)/final.log,env $(TOP_ENV_TREE) TOP_OUT=$(METAL_ROUTE) METAL_DEF=$(METAL_ROUTE)/routed.def \
	  $(PNR) flow/metal_final.tcl)
	@grep -E '^(worst slack|tns)' $(METAL_ROUTE)/final.log
	@$(PYTHON) flow/metal_wires.py --before $(METAL_START_DEF) --after $(METAL_ROUTE)/routed.def --lef $(METAL_TECH_LEF) \
	  --layers $(METAL_ALL_LAYERS) --changed $(METAL_ROUTE)/masks.txt > $(METAL_ROUTE)/wires.txt
	@grep -E '^metal wires: (.* differ|masks)' $(METAL_ROUTE)/wires.txt

metal-wires: $(METAL_ROUTE)/routed.odb
	@cat $(METAL_ROUTE)/wires.txt

# Requests that need a change below the metal layers, each of which must stop the stage: a
# pair without its spare, a spare of the tie's own value, and layers too few to reach a load
metal-negative: $(ECO)/route/routed.odb
	@rm -rf $(METAL)/negative && mkdir -p $(METAL)/negative
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[0\\].u_spare" { next } \
	  /^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } { print }' $(METAL_START_DEF) > $(METAL)/negative/no_spare.def
	@sed 's/^\( *- u_lite_slave\.u_release\.g_bit\\\[1\\\]\.u_spare \)sg13g2_tiehi /\1sg13g2_tielo /' \
	  $(METAL_START_DEF) > $(METAL)/negative/same_value.def
	@for case in no_spare same_value; do \
	  if cmp -s $(METAL_START_DEF) $(METAL)/negative/$$case.def; then echo "metal-negative FAIL: the $$case fault was not applied"; exit 1; fi; \
	done
	@if ( $(call metal_stage,$(METAL)/negative/no_spare.def,$(METAL)/negative/no_spare,$(METAL_LAYER_RANGES)) ) \
	  > $(METAL)/negative/no_spare.log 2>&1; then cat $(METAL)/negative/no_spare.log; echo "metal-negative FAIL: a missing spare passed"; exit 1; fi
	@grep -q '^metal FAIL: bit 0: no open spare' $(METAL)/negative/no_spare.log \
	  || { tail -n 5 $(METAL)/negative/no_spare.log; echo "metal-negative FAIL: not failed on bit 0's missing spare"; exit 1; }
	@grep -E '^metal(-route)? FAIL' $(METAL)/negative/no_spare.log
	@if ( $(call metal_stage,$(METAL)/negative/same_value.def,$(METAL)/negative/same_value,$(METAL_LAYER_RANGES)) ) \
	  > $(METAL)/negative/same_value.log 2>&1; then cat $(METAL)/negative/same_value.log; echo "metal-negative FAIL: a spare of the wrong value passed"; exit 1; fi
	@grep -q '^metal FAIL: bit 1: the spare .* the tie'"'"'s own value' $(METAL)/negative/same_value.log \
	  || { tail -n 5 $(METAL)/negative/same_value.log; echo "metal-negative FAIL: not failed on bit 1's spare"; exit 1; }
	@grep -E '^metal(-route)? FAIL' $(METAL)/negative/same_value.log
	@if ( $(call metal_stage,$(METAL_START_DEF),$(METAL)/negative/few_layers,Metal1-Metal2) ) \
	  > $(METAL)/negative/few_layers.log 2>&1; then cat $(METAL)/negative/few_layers.log; echo "metal-negative FAIL: routing on Metal1 and Metal2 alone passed"; exit 1; fi
	@grep -q '^metal-route FAIL: the moved nets do not route within Metal1-Metal2' $(METAL)/negative/few_layers.log \
	  || { tail -n 5 $(METAL)/negative/few_layers.log; echo "metal-negative FAIL: not failed on the layers"; exit 1; }
	@grep -E '^metal route: [0-9]+ violations|^metal-route FAIL' $(METAL)/negative/few_layers.log
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[0\\].u_spare" { $$7 += 480 } { print }' $(METAL_START_DEF) > $(METAL)/negative/apart.def
	@if ( $(call metal_stage,$(METAL)/negative/apart.def,$(METAL)/negative/apart,$(METAL_LAYER_RANGES)) ) \
	  > $(METAL)/negative/apart.log 2>&1; then cat $(METAL)/negative/apart.log; echo "metal-negative FAIL: a spare apart from its tie passed"; exit 1; fi
	@grep -q '^metal FAIL: bit 0: the spare .* does not abut' $(METAL)/negative/apart.log \
	  || { tail -n 5 $(METAL)/negative/apart.log; echo "metal-negative FAIL: not failed on bit 0's spare"; exit 1; }
	@grep -E '^metal FAIL' $(METAL)/negative/apart.log
	@if ( $(call metal_stage,$(METAL_START_DEF),$(METAL)/negative/octal,$(METAL_LAYER_RANGES),0102) ) \
	  > $(METAL)/negative/octal.log 2>&1; then cat $(METAL)/negative/octal.log; echo "metal-negative FAIL: a number without 0x passed"; exit 1; fi
	@grep -q '^metal FAIL: release number 0102 is not written as 0x' $(METAL)/negative/octal.log \
	  || { tail -n 5 $(METAL)/negative/octal.log; echo "metal-negative FAIL: not failed on the number"; exit 1; }
	@grep -E '^metal FAIL' $(METAL)/negative/octal.log
	@echo "metal-negative PASS: a missing spare, a spare of the wrong value, a spare apart from its tie, too few layers and a number without 0x stopped the stage"

# Merged GDS with the unchanged partition
$(METAL)/gds/hma_top.gds: $(METAL_ROUTE)/routed.odb $(CHAN_GDS) flow/top_gds.py
	@mkdir -p $(METAL)/gds
	$(call run,$(METAL)/gds/stream.log,$(or $(KLAYOUT),klayout) -b -r flow/top_gds.py \
	  -rd def=$(METAL_ROUTE)/routed.def -rd out=$(METAL)/gds/streamed.gds -rd top=hma_top \
	  -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)")
	@if grep -q 'Macro not found' $(METAL)/gds/stream.log; then grep 'Macro not found' $(METAL)/gds/stream.log; \
	  echo "metal-gds FAIL: a block was placed without its LEF"; exit 1; fi
	@mv $(METAL)/gds/streamed.gds $@ && grep '^stream:' $(METAL)/gds/stream.log

# Release ties of the written layout: either tie of each pair may drive, and together they
# must give the requested number. The test breaks two pairs and must fail on both.
metal-spares: $(METAL_ROUTE)/routed.odb
	@$(ECO_SPARES) --def $(METAL_ROUTE)/routed.def --netlist $(METAL_ROUTE)/routed.v --number $(METAL_NUMBER) \
	  > $(METAL_ROUTE)/spares.log 2>&1; status=$$?; tail -n 1 $(METAL_ROUTE)/spares.log; \
	  [ $$status -eq 0 ] || { cat $(METAL_ROUTE)/spares.log; exit 1; }

metal-spares-test: $(METAL_ROUTE)/routed.odb
	@mkdir -p $(METAL)/negative
	@awk '$$2 == "u_lite_slave.u_release.g_bit\\[0\\].g_high.u_tie" { $$7 -= 480 } { print }' \
	  $(METAL_ROUTE)/routed.def > $(METAL)/negative/tie_moved.def
	@if cmp -s $(METAL_ROUTE)/routed.def $(METAL)/negative/tie_moved.def; then echo "metal-spares-test FAIL: the move was not applied"; exit 1; fi
	@sed 's/^\( *sg13g2_tie\w* \\u_lite_slave.u_release.g_bit\[1\].g_low.u_tie *\)();/\1(.L_LO(eco_net_44));/' \
	  $(METAL_ROUTE)/routed.v > $(METAL)/negative/both_drive.v
	@if cmp -s $(METAL_ROUTE)/routed.v $(METAL)/negative/both_drive.v; then echo "metal-spares-test FAIL: the connection was not applied"; exit 1; fi
	@if $(ECO_SPARES) --def $(METAL)/negative/tie_moved.def --netlist $(METAL)/negative/both_drive.v --number $(METAL_NUMBER) \
	  > $(METAL)/negative/spares.log 2>&1; then cat $(METAL)/negative/spares.log; echo "metal-spares-test FAIL: broken pairs passed"; exit 1; fi
	@if grep -q '^release ties: bit 0: .*abutting' $(METAL)/negative/spares.log && grep -q '^release ties: bit 1: .*connected to loads' $(METAL)/negative/spares.log; then \
	  grep '^release ties' $(METAL)/negative/spares.log; echo "metal-spares-test PASS: a moved tie and a pair that drives twice failed"; \
	else cat $(METAL)/negative/spares.log; echo "metal-spares-test FAIL: not failed on both faults"; exit 1; fi

# Whole sign-off, after the partition's run that its levels check reads
METAL_SIGNOFF_OPTIONS ?= --release

$(SIGNOFF_OUT)/hma_top_metal.verdict: $(SIGNOFF_OUT)/hma_chan.verdict power-macro $(METAL)/gds/hma_top.gds \
  $(METAL)/synth/hma_top.v $(METAL_SRC)/design_eco.json FORCE
	@$(call signoff_run,signoff/hma_top_metal.toml,hma_top_metal,$(METAL_SIGNOFF_OPTIONS))

signoff-metal: $(SIGNOFF_OUT)/hma_top_metal.verdict
	@$(call signoff_judge,hma_top_metal,signoff-metal)

# The project's checks on release 1.2's layout, by release 1.1's targets with its paths. The
# release make files stay out of that run, so that none of their rules can remake its inputs.
METAL_CHECK_VARS = CHECKS_LAYOUT=metal ECO=$(METAL) ECO_SRC=$(METAL_SRC) ECO_DB=$(METAL_ROUTE)/routed.odb \
  ECO_DEF=$(METAL_ROUTE)/routed.def ECO_GDS=$(METAL)/gds/hma_top.gds ECO_SIGNOFF=signoff/hma_top_metal.toml \
  ECO_RUN=hma_top_metal ECO_HANDOFF=$(HANDOFF)/release-1.2 ECO_FROZEN_START=$(METAL_START_DEF)

metal-checks: $(SIGNOFF_OUT)/hma_top_metal.verdict $(METAL_ROUTE)/routed.odb $(METAL_SRC)/design_eco.json
	@$(MAKE) --no-print-directory eco-checks $(METAL_CHECK_VARS)

metal-checks-negative: $(SIGNOFF_OUT)/hma_top_metal.verdict $(METAL_ROUTE)/routed.odb $(METAL_SRC)/design_eco.json
	@$(MAKE) --no-print-directory eco-negative $(METAL_CHECK_VARS)

# Views that differ from release 1.1's hand-off, by their manifests
handoff-metal: $(METAL_ROUTE)/routed.odb $(METAL)/gds/hma_top.gds handoff-eco
	@$(MAKE) --no-print-directory handoff-eco $(METAL_CHECK_VARS)
	@sort -k 2 $(HANDOFF)/release-1.1/manifest.sha256 > $(HANDOFF)/release-1.2/release-1.1.sorted
	@sort -k 2 $(HANDOFF)/release-1.2/manifest.sha256 > $(HANDOFF)/release-1.2/release-1.2.sorted
	@join -j 2 $(HANDOFF)/release-1.2/release-1.1.sorted $(HANDOFF)/release-1.2/release-1.2.sorted \
	  | awk '{ print "handoff-metal: " $$1 ($$2 == $$3 ? " same as release 1.1" : " differs from release 1.1") }' \
	  | tee $(HANDOFF)/release-1.2/compare.txt
	@if [ $$(wc -l < $(HANDOFF)/release-1.2/compare.txt) -ne $$(wc -l < $(HANDOFF)/release-1.2/manifest.sha256) ]; then \
	  echo "handoff-metal FAIL: the two releases' hand-off folders hold different files"; exit 1; fi

# Coupling of the moved nets before and after, from an extraction that keeps each coupled pair
metal-coupling: $(METAL_ROUTE)/routed.odb
	@mkdir -p $(METAL)/coupling
	@for stage in release-1.1 release-1.2; do \
	  if [ $$stage = release-1.1 ]; then db=$(ECO)/route/routed.odb; else db=$(METAL_ROUTE)/routed.odb; fi; \
	  $(call run,$(METAL)/coupling/$$stage.log,env $(TOP_ENV) TOP_OUT=$(METAL)/coupling COUPLING_DB=$$db \
	    COUPLING_SPEF=$(METAL)/coupling/$$stage.spef $(PNR) flow/metal_coupling.tcl) || exit 1; \
	done
	@$(PYTHON) flow/spef_coupling.py --before $(METAL)/coupling/release-1.1.spef --after $(METAL)/coupling/release-1.2.spef \
	  $(addprefix --net ,$(shell cat $(METAL)/stage/$(shell cat $(METAL)/stage/layers.txt)/moved.txt)) | tee $(METAL)/coupling/coupling.txt

# Worst paths before and after at both corners
metal-paths: $(METAL_ROUTE)/routed.odb
	@mkdir -p $(METAL)/paths
	@for corner in $(ECO_PATH_CORNERS); do \
	  short=$$(echo $$corner | cut -d_ -f1); \
	  for stage in release-1.1 release-1.2; do \
	    if [ $$stage = release-1.1 ]; then db=$(ECO)/route/routed.odb; spef=$(ECO)/route/routed_$$short.spef; \
	    else db=$(METAL_ROUTE)/routed.odb; spef=$(METAL_ROUTE)/routed_$$short.spef; fi; \
	    $(call run,$(METAL)/paths/$${stage}_$$corner.rpt,env PATHS_CORNER=$$corner PATHS_NAME=$$stage PATHS_DB=$$db \
	      PATHS_SPEF=$$spef CHAN_VIEWS=$(CHAN_VIEWS) TOP_SDC=constraints/hma_top_func.sdc $(PNR) flow/eco_paths.tcl) || exit 1; \
	    echo "$$stage $$corner: $$(grep -E '^worst slack' $(METAL)/paths/$${stage}_$$corner.rpt | tr '\n' ' ')"; \
	  done; \
	done

# Released layouts
# Every earlier release must come out of this checkout as it was released, DEF for DEF.
layouts-identical: $(CHAN)/route/route.odb $(TOP)/route/routed.odb $(ECO)/route/routed.odb $(METAL_ROUTE)/routed.odb
	@$(PYTHON) flow/layout_hashes.py runs/released_layouts.txt --root $(BUILD)

# The check must fail when one released hash is off by a digit
layouts-identical-test: $(CHAN)/route/route.odb $(TOP)/route/routed.odb $(ECO)/route/routed.odb $(METAL_ROUTE)/routed.odb
	@mkdir -p $(METAL)/negative
	@sed '/ eco\/route\/routed.def /s/^f/0/' runs/released_layouts.txt > $(METAL)/negative/layouts.txt
	@if cmp -s runs/released_layouts.txt $(METAL)/negative/layouts.txt; then echo "layouts-identical-test FAIL: the fault was not applied"; exit 1; fi
	@if $(PYTHON) flow/layout_hashes.py $(METAL)/negative/layouts.txt --root $(BUILD) > $(METAL)/negative/layouts.log 2>&1; then \
	  cat $(METAL)/negative/layouts.log; echo "layouts-identical-test FAIL: a wrong hash passed"; exit 1; \
	elif grep -q '^layouts: release 1.1 top: .* FAIL$$' $(METAL)/negative/layouts.log; then \
	  grep -E 'release 1.1|^layouts FAIL' $(METAL)/negative/layouts.log; echo "layouts-identical-test PASS: a wrong hash failed"; \
	else cat $(METAL)/negative/layouts.log; echo "layouts-identical-test FAIL: not failed on release 1.1"; exit 1; fi

# make signoff and make handoff end with release 1.2, the change that is handed over
signoff: layouts-identical signoff-metal metal-spares metal-checks metal-negative metal-spares-test \
  metal-checks-negative layouts-identical-test
handoff: handoff-metal

# The kit's extra DRC rules on release 1.2's top GDS, at the ordinary bars. The release runs
# leave them out above 10,000 cells, so this run has a configuration of its own: release
# 1.2's with the line that leaves them out taken away, and its own name, which signoff/pending
# keys its rows by. The run is capped at four hours (DRC_EXTRA_CAP); a run that reaches the
# cap has not run, which is a failure, not a clean result. Another release's top runs the
# same way with the DRC_EXTRA_* variables set (lp-drc-extra).
DRC_EXTRA_CAP ?= 4h
DRC_EXTRA_CONFIG ?= signoff/hma_top_metal.toml
DRC_EXTRA_RUN ?= hma_top-metal
DRC_EXTRA_BUILD ?= $(BUILD)
DRC_EXTRA_GDS ?= $(METAL)/gds/hma_top.gds
DRC_EXTRA_CHAN ?= $(SIGNOFF_OUT)/hma_chan/report.json
DRC_EXTRA ?= $(SIGNOFF_OUT)/$(subst -,_,$(DRC_EXTRA_RUN))_extra
DRC_EXTRA_FILE = $(DRC_EXTRA)-config/$(notdir $(DRC_EXTRA)).toml
.PHONY: drc-extra
drc-extra: $(DRC_EXTRA_GDS) $(DRC_EXTRA_CHAN)
	@mkdir -p $(DRC_EXTRA)-config
	@sed -e '/^\[decks\]$$/d' -e '/^extra_rules = false$$/d' -e 's/^name = "$(DRC_EXTRA_RUN)"$$/name = "$(DRC_EXTRA_RUN)-extra"/' \
	  $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_FILE)
	@if grep -q 'extra_rules' $(DRC_EXTRA_FILE) || ! grep -q '^name = "$(DRC_EXTRA_RUN)-extra"$$' \
	  $(DRC_EXTRA_FILE); then echo "drc-extra FAIL: the configuration was not derived"; exit 1; fi
	@rm -f $(DRC_EXTRA).verdict; start=$$(date +%s); \
	  timeout -k 120 $(DRC_EXTRA_CAP) signoff run $(DRC_EXTRA_FILE) --only drc -j $(SIGNOFF_JOBS) \
	    -D build=$(DRC_EXTRA_BUILD) --out $(DRC_EXTRA) > $(DRC_EXTRA).log 2>&1; status=$$?; \
	  { tail -n 1 $(DRC_EXTRA).log; echo "exit $$status after $$(( $$(date +%s) - start )) s"; } > $(DRC_EXTRA).verdict; \
	  grep -E '^[A-Z/]+ +drc |^ +(rule/|note: the kit)' $(DRC_EXTRA).log | head -n 60; cat $(DRC_EXTRA).verdict; \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "drc-extra FAIL: not finished within $(DRC_EXTRA_CAP)"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS  drc ' $(DRC_EXTRA).log; then echo "drc-extra FAIL: see $(DRC_EXTRA).log"; exit 1; fi
