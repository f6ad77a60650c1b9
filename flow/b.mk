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
	  --inputs $(B_FLOW)/3_place.odb $(SETUP) $(B_SCRIPTS)/cts.tcl $(B_SCRIPTS)/leads.tcl $(B_SCRIPTS)/trunks.tcl $(B_SCRIPTS)/skew.tcl \
	    $(B_SCRIPTS)/area.tcl flow/scripts/memory_clocks.tcl flow/b/memory_holds.tsv $(SDC_FILES) \
	  --outputs $(B_FLOW)/4_cts.odb $(B_FLOW)/4_cts_leads.tsv $(UNMATCHED) -- \
	  $(B_ENV) $(OPENROAD) $(B_SCRIPTS)/cts.tcl
	@$(MAKE) --no-print-directory timing FLOW_DIR=$(B_FLOW) STAGE_DB=4_cts

b-groute: b-cts
	@$(B_STAGE) groute --log $(B_FLOW)/logs/5_1_grt.log \
	  --inputs $(B_FLOW)/4_cts.odb $(B_FLOW)/4_cts_leads.tsv $(SETUP) $(B_SCRIPTS)/route.tcl $(B_SCRIPTS)/ports.tcl \
	    $(B_SCRIPTS)/route_final.tcl $(B_SCRIPTS)/leads.tcl $(B_SCRIPTS)/trunks.tcl $(B_SCRIPTS)/area.tcl \
	    flow/scripts/memory_clocks.tcl $(SDC_FILES) \
	  --outputs $(B_FLOW)/5_1_grt.odb $(UNMATCHED) 'GRT-0118' -- \
	  bash -c '$(B_ENV) $(OPENROAD) $(B_SCRIPTS)/route.tcl && $(B_ENV) $(OPENROAD) $(B_SCRIPTS)/ports.tcl && \
	    $(B_ENV) $(OPENROAD) $(B_SCRIPTS)/route_final.tcl'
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

# Detailed routing, antenna repair and fillers, as in release 1.0
b-droute: b-groute
	@$(B_STAGE) droute --log $(B_FLOW)/logs/5_2_route.log \
	  --inputs $(B_FLOW)/5_1_grt.odb $(SETUP) flow/scripts/droute.tcl $(SDC_FILES) \
	  --outputs $(B_FLOW)/5_2_route.odb $(UNMATCHED) -- \
	  $(B_ENV) $(OPENROAD) flow/scripts/droute.tcl

# Timing ECO: fixes at slow and fast, new and resized cells on filler sites
# free of Metal2, one routing round for the changed nets with every other
# wire held, then the router's and antenna checks and every mode at every
# sign-off corner
b-eco: b-droute
	@$(B_STAGE) eco --log $(B_FLOW)/logs/5_3_eco.log \
	  --inputs $(B_FLOW)/5_2_route.odb $(B_SCRIPTS)/eco.sh $(B_SCRIPTS)/eco_fix.tcl $(B_SCRIPTS)/eco_place.py $(B_SCRIPTS)/eco_marker_nets.py \
	    $(B_SCRIPTS)/eco_def.tcl $(B_SCRIPTS)/eco_diodes.tcl \
	    flow/scripts/eco_route.py flow/scripts/b/eco_splice.py flow/scripts/eco_drc.py flow/scripts/eco_antenna.tcl \
	    flow/scripts/eco_final.py flow/scripts/timing.tcl flow/scripts/extract.tcl $(SDC_FILES) \
	  --outputs $(B_FLOW)/5_3_eco.odb $(B_FLOW)/eco_nets.txt $(UNMATCHED) -- \
	  env FLOW_DIR=$(B_FLOW) OPENROAD="$(OPENROAD)" OPENROAD_PYTHON="$(OPENROAD_PYTHON)" bash $(B_SCRIPTS)/eco.sh

b-finish: b-eco
	@$(B_STAGE) finish --log $(B_FLOW)/logs/6_finish.log \
	  --inputs $(B_FLOW)/5_3_eco.odb $(SETUP) flow/scripts/finish.tcl flow/scripts/ring.tcl flow/scripts/gds.py \
	  --outputs $(B_FLOW)/6_final.odb $(B_FLOW)/6_final.v $(B_FLOW)/6_final.def $(B_FLOW)/6_final.gds \
	  --fail-on '^ERROR:' -- \
	  bash -c '$(B_ENV) $(OPENROAD) flow/scripts/finish.tcl && \
	    $(PYTHON_EXE) flow/scripts/gds.py --def $(B_FLOW)/6_final.def --out $(B_FLOW)/6_final.gds \
	      --map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	      --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)'

b-views: b-finish
	@$(MAKE) --no-print-directory views FLOW_DIR=$(B_FLOW) FINAL_DEPS= RTL_FILES="$(ECO_RTL)"

# The checks of release 1.1 on the 1.2 layout, with the spare map and the
# macro table, and the memory leads against their plan
B_VARS = FLOW_DIR=$(B_FLOW) FINAL_DEPS= GRT_LOG=$(B_FLOW)/logs/5_1_grt.log SCAN_LINES=$(B_FLOW)/logs/3_place.log \
  CAPTURE_CONFIG=signoff/hopeite-b-capture.toml RTL_FILES="$(ECO_RTL)" EM_FUNC=build/signoff/hopeite-b \
  EM_CAPTURE=build/signoff/hopeite-b-capture POWER_OUT=build/b/power LAYOUT_PICTURE=runs/layout-1.2.png \
  $(B_CHECK_VARS)
B_OWN_CHECKS = b-check-layout b-test-check-layout b-scan-flush reset-x b-test-gate capture-power shift-power \
  bist-power test-em b-leads b-area

.PHONY: b-eco b-finish b-views b-check-layout b-test-check-layout b-scan-chains b-scan-flush b-test-gate b-area b-signoff

b-check-layout:
	CHECK_DB=$(B_FLOW)/6_final.odb CHECK_GRT_LOG=$(B_FLOW)/logs/5_1_grt.log $(B_CHECK_VARS) \
	  $(OPENROAD) flow/scripts/check_floorplan.tcl
b-test-check-layout:
	$(B_CHECK_VARS) FLOW_DIR=$(B_FLOW) bash tests/check_layout_rejects.sh $(B_FLOW)/6_final.odb
	CHECK_GRT_LOG=$(B_FLOW)/logs/5_1_grt.log FLOW_DIR=$(B_FLOW) \
	  bash tests/check_spares_rejects.sh $(B_FLOW)/6_final.odb $(B_FLOW)/spares.tsv flow/macros.tsv
b-scan-chains:
	@$(MAKE) --no-print-directory scan-chains $(B_VARS)
b-scan-flush:
	@$(MAKE) --no-print-directory scan-flush $(B_VARS)
b-test-gate:
	GATE_OUT=$(B_FLOW)/gate bash tests/gate/gate_rejects.sh $(B_FLOW)/6_final.v $(B_FLOW)/spares.tsv

# cells and area by kind on the final database
b-area:
	AREA_DB=$(B_FLOW)/6_final.odb AREA_OUT=$(B_FLOW)/reports/6_final_area.txt $(OPENROAD) $(B_SCRIPTS)/area_report.tcl
	@cat $(B_FLOW)/reports/6_final_area.txt

# release 1.2: sign-off with every own check beside it
b-signoff: b-finish b-views
	@status=0; \
	signoff run signoff/hopeite-b.toml $(SIGNOFF_ARGS) > $(B_FLOW)/logs/signoff.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory -k -j 3 $(B_OWN_CHECKS) $(B_VARS) || status=1; \
	wait $$main || status=1; \
	tail -n 60 $(B_FLOW)/logs/signoff.log; \
	$(MAKE) --no-print-directory em $(B_VARS) || status=1; \
	exit $$status

# hand-off and reports of release 1.2, from its database and sign-off, with
# the spare map and the lead table
b-handoff: b-leads
	@$(MAKE) --no-print-directory handoff $(B_VARS) SIGNOFF_REPORT=build/signoff/hopeite-b/report.json \
	  SIGNOFF_CONFIG=signoff/hopeite-b.toml \
	  HANDOFF_EXTRA="--spare-map $(B_FLOW)/spares.tsv --leads $(B_FLOW)/reports/6_final_leads.md"
b-reports:
	@$(MAKE) --no-print-directory reports $(B_VARS) SIGNOFF_NAME=hopeite-b

b-picture:
	@$(MAKE) --no-print-directory picture-routed $(B_VARS)
b-picture-placed: b-place
	klayout -b -r flow/scripts/picture.py -rd def=$(B_FLOW)/3_place.def -rd png=runs/place-1.2.png
