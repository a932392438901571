# The project's own checks beside the sign-off command: scan shift, four-state reset, latency
# and coverage wrap. Each prints one line NAME PASS or NAME FAIL, and each has a negative
# run on a bad input that must fail.

include tools/simulator.mk

CHECKS ?= $(BUILD)/checks
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-chan scan-top scan-negative xreset xreset-negative latency latency-negative \
  coverage-wrap coverage-wrap-negative

# $(call judge,LOG,WORD,NAME): the run's exit status and its one line "WORD PASS" decide
judge = status=$$?; grep -E '^$(firstword $(2))' $(1); \
  if [ $$status -ne 0 ] || [ "$$(grep -c '^$(2) PASS' $(1))" != 1 ] || grep -q '^$(2) FAIL' $(1); then \
    tail -n 5 $(1); echo "$(3) FAIL"; exit 1; fi

# $(call expect_fail,NAME,TARGET AND VARIABLES,LOG): a check on a bad input must fail
expect_fail = if $(MAKE) --no-print-directory $(2) > $(3) 2>&1; then cat $(3); \
  echo "$(1) FAIL: $(firstword $(2)) passed a bad input"; exit 1; \
  else grep -E 'FAIL|fault' $(3) | grep -v -E ' 0 (wrong|unknown)' | head -n 8; fi

# Scan shift
# The chains are traced in the netlist from each scan_in through the flops' SCD and Q pins,
# then a pseudo-random pattern is shifted through them in shift mode (50 ns clocks) and must
# leave each chain after exactly its traced length. The top's netlist holds the partitions
# as blocks, so the top checks its own chains by simulation and the partitions' chains by
# their connections to its ports; the partition's netlist checks those chains.
SCAN_CHAN_NETLIST ?= $(CHAN)/place/place.v
SCAN_CHAN_DEPS ?= $(CHAN)/place/place.odb
SCAN_TOP_DEF ?= $(TOP)/place/placed.def
SCAN_TOP_NETLIST ?= $(CHECKS)/scan_top/hma_top.v

scan-chan: SCAN_NAME = scan-chan
scan-chan: SCAN_DIR = $(CHECKS)/scan_chan
scan-chan: SCAN_NETLIST = $(SCAN_CHAN_NETLIST)
scan-chan: SCAN_TRACE = --chains 0-3
scan-chan: SCAN_BENCH = hma_chan_scan_tb
scan-chan: SCAN_FILES = tb/hma_scan_shift.sv tb/hma_chan_scan_tb.sv

scan-top: SCAN_NAME = scan-top
scan-top: SCAN_DIR = $(CHECKS)/scan_top
scan-top: SCAN_NETLIST = $(SCAN_TOP_NETLIST)
scan-top: SCAN_TRACE = --chains 16-21 --block hma_chan --block-chains 4
scan-top: SCAN_BENCH = hma_top_scan_tb
scan-top: SCAN_FILES = tb/hma_chan_stub.sv tb/hma_scan_shift.sv tb/hma_top_scan_tb.sv

scan-chan: $(SCAN_CHAN_DEPS)
scan-top: $(SCAN_TOP_NETLIST)

scan-chan scan-top:
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/lengths.args $(SCAN_DIR)/trace.log $(SCAN_DIR)/shift.log
	@if [ ! -f "$(SCAN_NETLIST)" ]; then echo "$(SCAN_NAME) FAIL: no netlist $(SCAN_NETLIST)"; exit 1; fi
	@$(PYTHON) flow/scan_chains.py $(SCAN_NETLIST) $(SCAN_TRACE) --plusargs $(SCAN_DIR)/lengths.args \
	  > $(SCAN_DIR)/trace.log 2>&1; $(call judge,$(SCAN_DIR)/trace.log,scan trace,$(SCAN_NAME))
	@$(call gate_sim,$(SCAN_BENCH),$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_FILES),$(SCAN_DIR)/lengths.args) \
	  > $(SCAN_DIR)/shift.log 2>&1; $(call judge,$(SCAN_DIR)/shift.log,scan shift,$(SCAN_NAME))
	@echo "$(SCAN_NAME) PASS: $(SCAN_NETLIST)"

$(CHECKS)/scan_top/hma_top.v: $(SCAN_TOP_DEF)
	@mkdir -p $(@D)
	$(call run,$(@D)/netlist.log,env NETLIST_LEFS="$(TOP_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) -no_splash -no_init -exit flow/def_netlist.tcl)

# Negative runs: a flop that captures its functional input while shifting, a flop left out
# of a chain, and two partitions' scan inputs exchanged at the top. Each must fail.
NEGATIVE = $(CHECKS)/negative

scan-negative: $(SCAN_CHAN_DEPS) $(SCAN_TOP_NETLIST)
	@mkdir -p $(NEGATIVE)
	@$(PYTHON) tests/netlist_faults.py $(SCAN_CHAN_NETLIST) $(NEGATIVE)/chan_scan_enable.v --fault scan-enable --chain 1
	@$(call expect_fail,scan-negative,scan-chan SCAN_CHAN_NETLIST=$(NEGATIVE)/chan_scan_enable.v SCAN_CHAN_DEPS= \
	  CHECKS=$(NEGATIVE)/chan_scan_enable,$(NEGATIVE)/chan_scan_enable.log)
	@$(PYTHON) tests/netlist_faults.py $(SCAN_CHAN_NETLIST) $(NEGATIVE)/chan_skip.v --fault skip --chain 2
	@$(call expect_fail,scan-negative,scan-chan SCAN_CHAN_NETLIST=$(NEGATIVE)/chan_skip.v SCAN_CHAN_DEPS= \
	  CHECKS=$(NEGATIVE)/chan_skip,$(NEGATIVE)/chan_skip.log)
	@$(PYTHON) tests/netlist_faults.py $(SCAN_TOP_NETLIST) $(NEGATIVE)/top_scan_enable.v --fault scan-enable --chain 20
	@$(call expect_fail,scan-negative,scan-top SCAN_TOP_NETLIST=$(NEGATIVE)/top_scan_enable.v \
	  CHECKS=$(NEGATIVE)/top_scan_enable,$(NEGATIVE)/top_scan_enable.log)
	@$(PYTHON) tests/netlist_faults.py $(SCAN_TOP_NETLIST) $(NEGATIVE)/top_swap.v --fault swap-blocks
	@$(call expect_fail,scan-negative,scan-top SCAN_TOP_NETLIST=$(NEGATIVE)/top_swap.v \
	  CHECKS=$(NEGATIVE)/top_swap,$(NEGATIVE)/top_swap.log)
	@echo "scan-negative PASS: every bad netlist failed"

# Four-state reset
# The top's RTL and the partition's placed netlist start with every register and memory word
# unknown; after each reset the control outputs, and the partitions' st_busy and st_overflow,
# must be 0 or 1 at every core clock edge.
XRESET_TOP_FILES ?= $(TOP_FILES)
XRESET_CHAN_NETLIST ?= $(CHAN)/place/place.v
XRESET_CHAN_DEPS ?= $(CHAN)/place/place.odb
XRESET_DIR ?= $(CHECKS)/xreset

xreset: $(XRESET_CHAN_DEPS)
	@mkdir -p $(XRESET_DIR) && rm -f $(XRESET_DIR)/*.log
	@$(call rtl_sim,hma_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(XRESET_TOP_FILES) tb/hma_reset_x_tb.sv,) \
	  > $(XRESET_DIR)/top_rtl.log 2>&1; $(call judge,$(XRESET_DIR)/top_rtl.log,xreset,xreset)
	@if [ ! -f "$(XRESET_CHAN_NETLIST)" ]; then echo "xreset FAIL: no netlist $(XRESET_CHAN_NETLIST)"; exit 1; fi
	@$(call rtl_sim,hma_chan_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(XRESET_CHAN_NETLIST) tb/hma_chan_reset_x_tb.sv,) \
	  > $(XRESET_DIR)/chan_netlist.log 2>&1; $(call judge,$(XRESET_DIR)/chan_netlist.log,xreset,xreset)
	@echo "xreset PASS: hma_top RTL and $(XRESET_CHAN_NETLIST)"

# Negative runs: smp_ready without its reset value in the RTL, and a sweep address flop
# without its reset in the partition's netlist
xreset-negative: $(XRESET_CHAN_DEPS)
	@rm -rf $(NEGATIVE)/xreset_rtl && mkdir -p $(NEGATIVE)/xreset_rtl/rtl
	@cp $(XRESET_TOP_FILES) $(NEGATIVE)/xreset_rtl/rtl/
	@sed -i "/^ *smp_ready <= 1'b0;$$/d" $(NEGATIVE)/xreset_rtl/rtl/hma_sample_input.sv
	@if cmp -s rtl/hma_sample_input.sv $(NEGATIVE)/xreset_rtl/rtl/hma_sample_input.sv; then \
	  echo "xreset-negative FAIL: the fault was not applied"; exit 1; fi
	@$(call expect_fail,xreset-negative,xreset XRESET_TOP_FILES="$(addprefix $(NEGATIVE)/xreset_rtl/,$(XRESET_TOP_FILES))" \
	  XRESET_DIR=$(NEGATIVE)/xreset_rtl,$(NEGATIVE)/xreset_rtl.log)
	@$(PYTHON) tests/netlist_faults.py $(XRESET_CHAN_NETLIST) $(NEGATIVE)/chan_lost_reset.v --fault lost-reset \
	  --instance 'g_bank[0].u_bank.sweep_addr[0]$$'
	@mkdir -p $(NEGATIVE)/xreset_chan
	@$(call rtl_sim,hma_chan_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(NEGATIVE)/chan_lost_reset.v tb/hma_chan_reset_x_tb.sv,) \
	  > $(NEGATIVE)/xreset_chan/chan_netlist.log 2>&1; \
	  if grep -q '^xreset FAIL' $(NEGATIVE)/xreset_chan/chan_netlist.log; then grep -E '^xreset' $(NEGATIVE)/xreset_chan/chan_netlist.log | tail -n 3; \
	  else tail -n 5 $(NEGATIVE)/xreset_chan/chan_netlist.log; echo "xreset-negative FAIL: a lost reset passed"; exit 1; fi
	@echo "xreset-negative PASS: both lost resets failed"

# Latency from sample acceptance to each bank's port B write, against the specification's
# figures and its limit
LATENCY_FILES ?= $(TOP_FILES)
LATENCY_DIR ?= $(CHECKS)/latency

latency:
	@mkdir -p $(LATENCY_DIR)
	@$(call rtl_sim,hma_latency_tb,$(CELL_MODELS) $(SRAM_MODELS) $(LATENCY_FILES) tb/hma_latency_tb.sv,) \
	  > $(LATENCY_DIR)/latency.log 2>&1; $(call judge,$(LATENCY_DIR)/latency.log,latency,latency)
	@echo "latency PASS: hma_top RTL"

# Negative run: the coverage banks and the scatter registers take the footprint one stage late
latency-negative:
	@rm -rf $(NEGATIVE)/latency_rtl && mkdir -p $(NEGATIVE)/latency_rtl/rtl
	@cp $(LATENCY_FILES) $(NEGATIVE)/latency_rtl/rtl/
	@sed -i 's/^\( *\.footprint_valid  *\)(stage_valid\[9\]),$$/\1(stage_valid[10]),/' $(NEGATIVE)/latency_rtl/rtl/hma_top.sv
	@if cmp -s rtl/hma_top.sv $(NEGATIVE)/latency_rtl/rtl/hma_top.sv; then \
	  echo "latency-negative FAIL: the fault was not applied"; exit 1; fi
	@$(call expect_fail,latency-negative,latency LATENCY_FILES="$(addprefix $(NEGATIVE)/latency_rtl/,$(LATENCY_FILES))" \
	  LATENCY_DIR=$(NEGATIVE)/latency_rtl,$(NEGATIVE)/latency_rtl.log)
	@echo "latency-negative PASS: a late write failed"

# Coverage wrap: before each wafer the bench writes one coverage word near 2^32 into the SRAM
# model's array, which the sign-off bench may not reach
COVERAGE_WRAP_FILES ?= $(TOP_FILES)
COVERAGE_WRAP_DIR ?= $(CHECKS)/coverage_wrap

coverage-wrap:
	@mkdir -p $(COVERAGE_WRAP_DIR)
	@$(call rtl_sim,hma_coverage_wrap_tb,$(CELL_MODELS) $(SRAM_MODELS) $(COVERAGE_WRAP_FILES) tb/hma_tb_pkg.sv \
	  tb/hma_coverage_wrap_tb.sv,) > $(COVERAGE_WRAP_DIR)/coverage_wrap.log 2>&1; \
	  $(call judge,$(COVERAGE_WRAP_DIR)/coverage_wrap.log,coverage wrap,coverage-wrap)
	@echo "coverage-wrap PASS: hma_top RTL"

# Negative run: the coverage banks never report a carry
coverage-wrap-negative:
	@rm -rf $(NEGATIVE)/coverage_wrap_rtl && mkdir -p $(NEGATIVE)/coverage_wrap_rtl/rtl
	@cp $(COVERAGE_WRAP_FILES) $(NEGATIVE)/coverage_wrap_rtl/rtl/
	@sed -i 's/^\( *assign wrapped = \)sum\[32\];$$/\11\x27b0;/' $(NEGATIVE)/coverage_wrap_rtl/rtl/hma_bank.sv
	@if cmp -s rtl/hma_bank.sv $(NEGATIVE)/coverage_wrap_rtl/rtl/hma_bank.sv; then \
	  echo "coverage-wrap-negative FAIL: the fault was not applied"; exit 1; fi
	@$(call expect_fail,coverage-wrap-negative,coverage-wrap \
	  COVERAGE_WRAP_FILES="$(addprefix $(NEGATIVE)/coverage_wrap_rtl/,$(COVERAGE_WRAP_FILES))" \
	  COVERAGE_WRAP_DIR=$(NEGATIVE)/coverage_wrap_rtl,$(NEGATIVE)/coverage_wrap_rtl.log)
	@echo "coverage-wrap-negative PASS: a lost carry failed"

# Reset distribution of both levels at the slow and fast corners: stages, slew, recovery and
# removal by the views' parasitics, for the run records (sign-off judges the slacks)
RESET_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: reset-report
reset-report: $(TOP)/views/hma_top.lef $(CHAN)/views/hma_chan.lef
	@mkdir -p $(CHECKS)/reset
	@for corner in $(RESET_CORNERS); do \
	  $(call run,$(CHECKS)/reset/hma_chan_$$corner.log,env RESET_CORNER=$$corner RESET_TOP=hma_chan RESET_ROOT=rst_n \
	    RESET_NETLIST=$(CHAN)/views/hma_chan.v RESET_SPEF=$(CHAN)/views/hma_chan_$$corner.spef \
	    RESET_SDC=$(CHAN_SDC)_func.sdc $(PNR) flow/reset_report.tcl) || exit 1; \
	  $(call run,$(CHECKS)/reset/hma_top_$$corner.log,env RESET_CORNER=$$corner RESET_TOP=hma_top \
	    'RESET_ROOT=u_reset.u_core_sync.stage2$$_DFF_PN0_/Q' RESET_CHAN_VIEWS=$(CHAN_VIEWS) \
	    RESET_NETLIST=$(TOP_VIEWS)/hma_top.v RESET_SPEF=$(TOP_VIEWS)/hma_top_$$corner.spef \
	    RESET_SDC=$(TOP_SDC_BASE)_func.sdc $(PNR) flow/reset_report.tcl) || exit 1; \
	  grep -h '^reset ' $(CHECKS)/reset/hma_chan_$$corner.log $(CHECKS)/reset/hma_top_$$corner.log; \
	done

# Metal density
# The kit's density rules on each level's GDS as built, without fill, for the integration
# notes. The block holds no fill, so the minimum densities are expected to fail here. About
# ten minutes for the partition and longer for the top.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_OUT = $(BUILD)/density

.PHONY: density-report

density-report: $(CHAN)/gds/hma_chan.gds $(TOP)/gds/hma_top.gds
	@mkdir -p $(DENSITY_OUT)
	@for level in hma_chan hma_top; do \
	  gds=$(CHAN)/gds/hma_chan.gds; [ $$level = hma_top ] && gds=$(TOP)/gds/hma_top.gds; \
	  rm -rf $(DENSITY_OUT)/$$level; \
	  $${PYTHON_EXE:-python3} $(DENSITY_DECK) --path=$$gds --topcell=$$level --density_only \
	    --density_thr=$(THREADS) --run_dir=$(DENSITY_OUT)/$$level > $(DENSITY_OUT)/$$level.log 2>&1; \
	  if ! grep -q 'Density Report' $(DENSITY_OUT)/$$level.log; then \
	    echo "density report FAIL: no density table for $$level, see $(DENSITY_OUT)/$$level.log"; exit 1; fi; \
	  echo "$$level:"; grep -E 'Density % =' $(DENSITY_OUT)/$$level.log | sed 's/.*: //'; \
	done

# Worst setup slack by class of path on each level's routed layout (a report, no verdict)
.PHONY: class-slack
class-slack: $(CHAN)/route/route.odb $(TOP)/route/routed.odb
	@mkdir -p $(CHAN)/class $(TOP)/class
	$(call run,$(CHAN)/class/class.log,env FLOW_DESIGN=hma_chan FLOW_OUT=$(CHAN)/class THREADS=$(THREADS) CLASS_LEVEL=hma_chan \
	  CLASS_DB=$(CHAN)/route/route.odb CLASS_SDC=$(CHAN_SDC)_func.sdc $(PNR) flow/class_slack.tcl)
	$(call run,$(TOP)/class/class.log,env TOP_OUT=$(TOP)/class CHAN_VIEWS=$(CHAN_VIEWS) THREADS=$(THREADS) CLASS_LEVEL=hma_top \
	  CLASS_DB=$(TOP)/route/routed.def CLASS_SDC=$(TOP_SDC_BASE)_func.sdc $(PNR) flow/class_slack.tcl)
	@grep -h '^class slack' $(CHAN)/class/class.log $(TOP)/class/class.log
