# Release 1.2: release 1.1's function in a new base spin, built from the
# patched copy's synthesis, with shared tie cells, spare cells, a clock lead
# for each memory and setup margin. Its stage rules, scripts and build folder
# are its own, so the stages of releases 1.0 and 1.1 keep their inputs.

B_FLOW    = build/b/flow
B_STAGE   = python3 flow/scripts/stage.py --stamps $(B_FLOW)/stamps
B_ENV     = env FLOW_DIR=$(B_FLOW)
B_SCRIPTS = flow/scripts/b
B_CORE    = 2268.00

.PHONY: b-floorplan b-place b-cts b-groute b-droute b-early b-check-floorplan b-test-check-floorplan b-leads b-memory-holds

# The core stays release 1.1's, whatever the shared ties save
b-floorplan: eco-synth
	@$(B_STAGE) floorplan --log $(B_FLOW)/logs/2_floorplan.log \
	  --inputs $(ECO_FLOW)/1_synth.v $(SETUP) flow/scripts/floorplan.tcl flow/scripts/pads.tcl \
	    flow/scripts/scan.tcl flow/scripts/pdn.tcl $(SDC_FILES) \
	  --outputs $(B_FLOW)/2_floorplan.odb $(UNMATCHED) -- \
	  bash -c 'mkdir -p $(B_FLOW) && cp $(ECO_FLOW)/1_synth.v $(B_FLOW)/1_synth.v && \
	    $(B_ENV) CORE_SIDE=$(B_CORE) $(OPENROAD) flow/scripts/floorplan.tcl'

b-place: b-floorplan
	@$(B_STAGE) place --log $(B_FLOW)/logs/3_place.log \
	  --inputs $(B_FLOW)/2_floorplan.odb $(SETUP) $(B_SCRIPTS)/place.tcl $(B_SCRIPTS)/ties.tcl \
	    $(B_SCRIPTS)/spares.tcl $(B_SCRIPTS)/area.tcl flow/scripts/scan.tcl $(SDC_FILES) \
	  --outputs $(B_FLOW)/3_place.odb $(B_FLOW)/3_place.def $(B_FLOW)/spares.tsv $(UNMATCHED) -- \
	  $(B_ENV) $(OPENROAD) $(B_SCRIPTS)/place.tcl
	@$(MAKE) --no-print-directory timing FLOW_DIR=$(B_FLOW) STAGE_DB=3_place

b-cts: b-place
	@$(B_STAGE) cts --log $(B_FLOW)/logs/4_cts.log \
	  --inputs $(B_FLOW)/3_place.odb $(SETUP) $(B_SCRIPTS)/cts.tcl $(B_SCRIPTS)/leads.tcl $(B_SCRIPTS)/trunks.tcl \
	    $(B_SCRIPTS)/area.tcl flow/scripts/memory_clocks.tcl flow/b/memory_holds.tsv $(SDC_FILES) \
	  --outputs $(B_FLOW)/4_cts.odb $(B_FLOW)/4_cts_leads.tsv $(UNMATCHED) -- \
	  $(B_ENV) $(OPENROAD) $(B_SCRIPTS)/cts.tcl
	@$(MAKE) --no-print-directory timing FLOW_DIR=$(B_FLOW) STAGE_DB=4_cts

b-groute: b-cts
	@$(B_STAGE) groute --log $(B_FLOW)/logs/5_1_grt.log \
	  --inputs $(B_FLOW)/4_cts.odb $(B_FLOW)/4_cts_leads.tsv $(SETUP) $(B_SCRIPTS)/route.tcl $(B_SCRIPTS)/leads.tcl \
	    $(B_SCRIPTS)/trunks.tcl $(B_SCRIPTS)/area.tcl flow/scripts/memory_clocks.tcl $(SDC_FILES) \
	  --outputs $(B_FLOW)/5_1_grt.odb $(UNMATCHED) 'GRT-0118' -- \
	  $(B_ENV) $(OPENROAD) $(B_SCRIPTS)/route.tcl
	@$(MAKE) --no-print-directory timing FLOW_DIR=$(B_FLOW) STAGE_DB=5_1_grt
	@FLOW_DIR=$(B_FLOW) openroad -python -exit flow/scripts/congestion.py > $(B_FLOW)/logs/5_1_grt_congestion.log 2>&1 || \
	  { cat $(B_FLOW)/logs/5_1_grt_congestion.log; exit 1; }
	@cat $(B_FLOW)/reports/5_1_grt_channels.txt

# memory clock leads against their plan, one corner a session:
# make b-leads B_LEADS_DB=5_1_grt
B_LEADS_DB ?= 6_final
b-leads:
	@for corner in slow fast; do \
	  FLOW_DIR=$(B_FLOW) STAGE_DB=$(B_LEADS_DB) CORNER=$$corner $(OPENROAD) $(B_SCRIPTS)/leads_report.tcl \
	    > $(B_FLOW)/logs/leads_$(B_LEADS_DB)_$$corner.log 2>&1 || { tail -20 $(B_FLOW)/logs/leads_$(B_LEADS_DB)_$$corner.log; exit 1; }; \
	done
	python3 $(B_SCRIPTS)/leads_table.py --plan $(B_FLOW)/4_cts_leads.tsv --slow $(B_FLOW)/reports/$(B_LEADS_DB)_leads_slow.tsv \
	  --fast $(B_FLOW)/reports/$(B_LEADS_DB)_leads_fast.tsv --out $(B_FLOW)/reports/$(B_LEADS_DB)_leads.md

b-early: b-place
	signoff run signoff/hopeite-b.toml --early $(B_FLOW)/3_place.odb

# The floorplan check leaves out exactly the mapped spares and compares the
# macros with release 1.1's places; its fault test plants a stitched spare,
# an unmapped flop off every chain and a macro one site off
B_CHECK_VARS = SPARE_MAP=$(B_FLOW)/spares.tsv MACRO_TABLE=flow/macros.tsv
b-check-floorplan: b-place
	CHECK_STAGE=place CHECK_DB=$(B_FLOW)/3_place.odb $(B_CHECK_VARS) $(OPENROAD) flow/scripts/check_floorplan.tcl
b-test-check-floorplan: b-place
	CHECK_STAGE=place FLOW_DIR=$(B_FLOW) bash tests/check_spares_rejects.sh $(B_FLOW)/3_place.odb $(B_FLOW)/spares.tsv flow/macros.tsv

# release 1.1's delay cells in front of each memory, which bound the lead
# windows (flow/b/memory_holds.tsv, from the release 1.1 database)
b-memory-holds:
	@{ echo "# delay cells by memory in release 1.1, written by make b-memory-holds from $(ECO_FLOW)/6_final.odb"; \
	  HOLDS_DB=$(ECO_FLOW)/6_final.odb HOLDS_OUT=/dev/stdout $(OPENROAD) flow/scripts/b/memory_holds_write.tcl | sed -n '/^memory\t/,$$p'; } > flow/b/memory_holds.tsv
