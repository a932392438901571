# Hand-off to chip integration: the pass-through pin order and the views of both levels

HANDOFF := $(BUILD)/handoff

.PHONY: pin-order handoff

pin-order: $(TOP_VIEWS)/pt_pin_order.csv

# Pass-through pin order for the neighbours north and south
$(TOP_VIEWS)/pins.hash: $(TOP)/route/routed.odb FORCE
	@$(STAMP) $@ $(TOP)/route/routed.def flow/pt_pin_order.py

$(TOP_VIEWS)/pt_pin_order.csv: $(TOP_VIEWS)/pins.hash
	$(call run,$(TOP_VIEWS)/pin_order.log,$(PYTHON) flow/pt_pin_order.py $(TOP)/route/routed.def $@.new)
	@mv $@.new $@ && grep '^pin order' $(TOP_VIEWS)/pin_order.log

# Hand-off folder
HANDOFF_CHAN_FILES = $(CHAN)/gds/hma_chan.gds $(CHAN)/views/hma_chan.lef $(CHAN)/views/hma_chan.v \
  $(foreach corner,$(CHAN_VIEW_CORNERS),$(CHAN)/views/hma_chan_$(corner).lib $(CHAN)/views/hma_chan_$(corner).spef) \
  constraints/hma_chan_func.sdc constraints/hma_chan_shift.sdc
HANDOFF_TOP_FILES = $(TOP)/gds/hma_top.gds $(TOP_VIEWS)/hma_top.lef $(TOP_VIEWS)/hma_top.v \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/hma_top_$(corner).lib $(TOP_VIEWS)/hma_top_$(corner).spef) \
  constraints/hma_top_func.sdc constraints/hma_top_shift.sdc $(TOP_VIEWS)/pt_pin_order.csv

$(HANDOFF)/inputs.hash: $(CHAN)/gds/hma_chan.gds $(CHAN)/views/hma_chan.lef $(TOP)/gds/hma_top.gds \
  $(TOP_VIEWS)/hma_top.lef $(TOP_VIEWS)/pt_pin_order.csv FORCE
	@$(STAMP) $@ $(HANDOFF_CHAN_FILES) $(HANDOFF_TOP_FILES)

$(HANDOFF)/manifest.sha256: $(HANDOFF)/inputs.hash
	@rm -rf $(HANDOFF)/hma_chan $(HANDOFF)/hma_top && mkdir -p $(HANDOFF)/hma_chan $(HANDOFF)/hma_top
	cp $(HANDOFF_CHAN_FILES) $(HANDOFF)/hma_chan/
	cp $(HANDOFF_TOP_FILES) $(HANDOFF)/hma_top/
	@cd $(HANDOFF) && sha256sum hma_chan/* hma_top/* > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF)"

handoff: $(HANDOFF)/manifest.sha256
