# Clock trees of release 2.0's and release 2.1's placed partitions, built again as the flow
# builds them, and release 2.0's with a wider skew bound and with the smallest cell alone.
# It shows which cells the tree builder picks on each placement, for the power comparison of
# the two releases.

TREE_COMPARE := $(BUILD)/tree_compare
TREE_ENV = FLOW_DESIGN=hma_chan THREADS=$(THREADS) FLOW_SDC=constraints/hma_chan_fast_flow.sdc \
  FLOW_CORNERS="slow_1p08V_125C fast_1p32V_m40C"
TREE_RUNS = release-2.0:$(R2)/hma_chan/place/place.odb: release-2.1:$(LP)/hma_chan/place/place.odb: \
  release-2.0-skew-0.2:$(R2)/hma_chan/place/place.odb:TREE_SKEW=0.2 \
  release-2.0-buf-4:$(R2)/hma_chan/place/place.odb:TREE_BUFFERS=sg13g2_buf_4

.PHONY: tree-compare

tree-compare: r2-place-chan lp-place-chan
	@mkdir -p $(TREE_COMPARE)
	@for entry in $(TREE_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; placed=$${rest%%:*}; extra=$${rest#*:}; \
	  $(call run,$(TREE_COMPARE)/$$name.log,env $(TREE_ENV) FLOW_OUT=$(TREE_COMPARE) TREE_PLACED=$$placed $$extra \
	    $(PNR) flow/tree_compare.tcl) || exit 1; \
	  if ! grep -q '^tree leaf: ' $(TREE_COMPARE)/$$name.log || ! grep -q 'CTS-0901' $(TREE_COMPARE)/$$name.log; then \
	    echo "tree-compare FAIL: no tree in $(TREE_COMPARE)/$$name.log"; exit 1; fi; \
	  echo "$$name: $$(grep -o 'Latency.*' $(TREE_COMPARE)/$$name.log)"; \
	  grep -E '^tree (settings|inner|leaf)' $(TREE_COMPARE)/$$name.log | sed "s/^/  /"; \
	done > $(TREE_COMPARE)/summary.txt
	@cat $(TREE_COMPARE)/summary.txt
