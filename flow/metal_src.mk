# Release 1.2: release number 0x0102, by a metal-only change on release 1.1's routed top
#
# The patches in eco/release-1.2/ go on a copy of release 1.1's patched copy, under
# $(METAL_SRC). Release 1.1's copy and patches stay as they are.

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/release-1.2/*.patch))
# The release number that the patched RTL must hold and the layout stage sets in metal
METAL_NUMBER ?= 0x0102
# The patched RTL's files, once the copy exists
metal_files = $(addprefix $(METAL_SRC)/,$(shell $(PYTHON) flow/design_files.py $(METAL_SRC)/design.json))

.PHONY: metal-src metal-synth metal-function

metal-src: $(METAL_SRC)/design_eco.json
metal-synth: $(METAL)/synth/hma_top.v

# Patched copy
# Release 1.1's stamp stands for the content of its copy, which its sources and patches fix.
$(METAL_SRC)/inputs.hash: $(ECO_SRC)/design_eco.json FORCE
	@$(STAMP) $@ --set "number=$(METAL_NUMBER)" $(ECO_SRC)/inputs.hash $(METAL_PATCHES) flow/eco_design.py

$(METAL_SRC)/design_eco.json: $(METAL_SRC)/inputs.hash
	@rm -rf $@ $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(METAL_SRC)/design.json
	@mkdir -p $(METAL_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(METAL_SRC)/
	@if [ -z "$(METAL_PATCHES)" ]; then echo "metal-src FAIL: no patches in eco/release-1.2"; exit 1; fi
	@for patch in $(METAL_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch > $(METAL_SRC)/patch.log 2>&1; then \
	    cat $(METAL_SRC)/patch.log; echo "metal-src FAIL: $$patch does not apply"; exit 1; fi; \
	  echo "applied $$patch"; \
	done
	@if find $(METAL_SRC) -name '*.rej' | grep -q .; then echo "metal-src FAIL: rejected hunks"; exit 1; fi
	@sed -i 's|^\(  string case_folder = "\)$(ECO_SRC)/tests/cases";|\1$(METAL_SRC)/tests/cases";|' $(METAL_SRC)/tb/hma_tb.sv
	@grep -q 'case_folder = "$(METAL_SRC)/tests/cases"' $(METAL_SRC)/tb/hma_tb.sv || { echo "metal-src FAIL: case folder not moved"; exit 1; }
	@if grep -rlF '$(ECO_SRC)/' $(METAL_SRC)/tb $(METAL_SRC)/rtl; then echo "metal-src FAIL: the files above still read release 1.1's copy"; exit 1; fi

	@# Release number of the patched RTL against the one the metal change sets
	@found=$$(sed -n "s/^ *parameter logic \[15:0\] NUMBER = 16'h\([0-9A-Fa-f]\{4\}\)\$$/\1/p" $(METAL_SRC)/rtl/hma_release.sv); \
	  if [ $$(printf '%s\n' "$$found" | grep -c .) -ne 1 ]; then \
	    echo "metal-src FAIL: no single 16-bit NUMBER in $(METAL_SRC)/rtl/hma_release.sv"; exit 1; fi; \
	  wanted=$$(printf '0x%04X' '$(METAL_NUMBER)' 2> /dev/null) || { echo "metal-src FAIL: METAL_NUMBER $(METAL_NUMBER) is not a number"; exit 1; }; \
	  found=$$(printf '0x%04X' 0x$$found); \
	  if [ "$$found" != "$$wanted" ]; then \
	    echo "metal-src FAIL: the patched RTL's release number is $$found, METAL_NUMBER is $$wanted"; exit 1; fi; \
	  echo "release number $$found"
	$(PYTHON) flow/eco_design.py $(METAL_SRC)/design.json $(METAL_SRC) $@

# Synthesis of the patched RTL, with the partition as a black box, as release 1.1's
$(METAL)/synth/inputs.hash: $(METAL_SRC)/design_eco.json $(CHAN_VIEWS)/hma_chan.lef FORCE
	@$(STAMP) $@ --set "files=$(metal_files)" $(metal_files) tools/synth.tcl constraints/hma_top_func.sdc \
	  $(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib

$(METAL)/synth/hma_top.v: $(METAL)/synth/inputs.hash
	$(call run,$(METAL)/synth/synth.log,env SYNTH_TOP=hma_top SYNTH_FILES="$(metal_files)" \
	  SYNTH_SDC=constraints/hma_top_func.sdc SYNTH_OUT=$(METAL)/synth SYNTH_BLACKBOX=hma_chan \
	  SYNTH_LIBS=$(CHAN_VIEWS)/hma_chan_slow_1p08V_125C.lib THREADS=$(THREADS) $(SYNTH))
	@grep -E '^(cells|registers|area|worst slack) ' $(METAL)/synth/synth.log

# The patched model's tests and the patched testbench, for continuous integration
metal-function: $(METAL_SRC)/design_eco.json
	$(PYTHON) -m pytest $(METAL_SRC)/tests/test_model.py -q -p no:cacheprovider
	signoff run signoff/hma_top_metal.toml --only lock,design,bench -j $(THREADS) -D build=$(BUILD) --out $(METAL)/function
