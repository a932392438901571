# Commands of the synthesis, layout and equivalence tools

SYNTH   ?= gatesyn tools/synth.tcl
PNR     ?= laypnr -no_splash -no_init -threads $(THREADS) -exit
EQCHECK ?= eqcheck
EQREF   ?= gatesyn ref

# Versions, printed by make tool-versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# Equivalence of hma_chan's placed netlist with its RTL. The checker refuses inputs in its
# working folder and paths through links, so it runs in the real folder on inputs one below.
CHAN_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REF_CHAN = $(EQREF) --top hma_chan $(addprefix --lib ,$(CHAN_LIBS)) --remove-port scan_out \
  -o $(CHAN)/equiv/in/ref.v --findings $(CHAN)/equiv/in/ref.findings $(CHAN_FILES)
EQUIV_CHAN = cd "$$(realpath $(CHAN)/equiv)" \
  && sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|@FLOW_HOME@|$(FLOW_HOME)|g' -e 's|@THREADS@|$(THREADS)|g' $(CURDIR)/tools/equiv_chan.yaml > job.yaml \
  && $(EQCHECK) --config job.yaml

# Commands that no package registry serves, checked by continuous integration
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy
