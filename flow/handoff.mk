# Hand-off folder of the final database for chip integration and test

HANDOFF_DIR     = $(FLOW_DIR)/handoff
PAD_ORDER       = $(FLOW_DIR)/reports/pad_order.tsv
PAD_CHECK       = $(FLOW_DIR)/reports/pad_order_check.txt
PAD_DOCUMENTS   = --plan doc/plan.rst --interface doc/interface.rst
SIGNOFF_REPORT ?= build/signoff/hopeite/report.json
SIGNOFF_CONFIG ?= signoff/hopeite.toml

.PHONY: handoff pad-order check-pad-order test-pad-order

# The GDS goes out only if sign-off's last report read this same GDS and
# database, with lvs passed
handoff: views check-pad-order scan-chains
	python3 flow/scripts/handoff_collect.py --flow-dir $(FLOW_DIR) --out $(HANDOFF_DIR) \
	  --views $(VIEWS) --pad-order $(PAD_ORDER) --pad-check $(PAD_CHECK) \
	  --scan-chains $(SCAN_CHAINS) --signoff-report $(SIGNOFF_REPORT) --signoff-config $(SIGNOFF_CONFIG) \
	  $(HANDOFF_EXTRA)

pad-order: $(FINAL_DEPS)
	mkdir -p $(FLOW_DIR)/reports
	PAD_DB=$(FLOW_DIR)/6_final.odb PAD_OUT=$(PAD_ORDER) $(OPENROAD) flow/scripts/pad_order.tcl

check-pad-order: pad-order
	@python3 flow/scripts/pad_order.py $(PAD_DOCUMENTS) $(PAD_ORDER) > $(PAD_CHECK); \
	status=$$?; cat $(PAD_CHECK); exit $$status

# The check passes the fifth run's pad order and rejects it with core_clk
# and spi_sclk swapped. A crash also exits non-zero, so the two mismatch
# lines are looked for as well.
test-pad-order:
	mkdir -p $(FLOW_DIR)/reports
	python3 flow/scripts/pad_order.py $(PAD_DOCUMENTS) tests/cases/pads/ordered.tsv
	@python3 flow/scripts/pad_order.py $(PAD_DOCUMENTS) tests/cases/pads/swapped.tsv > $(FLOW_DIR)/reports/pad_order_swapped.txt; \
	status=$$?; cat $(FLOW_DIR)/reports/pad_order_swapped.txt; \
	if [ $$status -ne 1 ]; then echo "test-pad-order: the swapped pads gave exit $$status, not 1"; exit 1; fi; \
	grep -q '^MISMATCH  plan: core_clk on the west edge; database: pad 56 on the east edge$$' $(FLOW_DIR)/reports/pad_order_swapped.txt && \
	grep -q '^MISMATCH  plan: spi_sclk on the east edge; database: pad 3 on the west edge$$' $(FLOW_DIR)/reports/pad_order_swapped.txt || \
	{ echo "test-pad-order: the check failed, but not on the swapped pair"; exit 1; }; \
	echo "test-pad-order: the swapped pair is rejected"
