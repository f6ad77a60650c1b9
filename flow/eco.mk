# Release 1.1: the frame check byte, made as an ECO on the routed release 1.0
# database. rtl/, tb/ and model/ stay at release 1.0; the patches in eco/
# are applied to a copy of them, which is the ECO's design.

ECO_DIR   = build/eco
ECO_SRC   = $(ECO_DIR)/src
ECO_FLOW  = $(ECO_DIR)/flow
ECO_RTL   = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-synth

# the patched copy: rtl/, tb/ and model/ with every patch of eco/ applied
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# synthesis of the patched copy, by the release's synthesis settings
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# The ECO itself, from the release database to the ECO's routed database
RELEASE_FLOW = build/flow
ECO_STAGE    = python3 flow/scripts/stage.py --stamps $(ECO_FLOW)/stamps
OPENROAD_PYTHON = openroad -python -exit -no_splash -threads $(NUM_CORES)
.PHONY: eco-crc eco-finish eco-views eco-check test-eco-check eco-handoff eco-reports
eco-crc: finish eco-synth
	@$(ECO_STAGE) eco_crc --log $(ECO_FLOW)/logs/5_3_eco.log \
	  --inputs $(RELEASE_FLOW)/6_final.odb $(ECO_FLOW)/1_synth.v eco/registers.txt flow/scripts/eco_crc.sh \
	    flow/scripts/eco_patch.py flow/scripts/eco_route.py flow/scripts/eco_splice.py flow/scripts/eco_drc.py flow/scripts/eco_antenna.tcl flow/scripts/eco_final.py \
	    flow/scripts/timing.tcl flow/scripts/extract.tcl $(SDC_FILES) \
	  --outputs $(ECO_FLOW)/5_3_eco.odb $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_removed_cells.txt \
	    $(ECO_FLOW)/eco_scan_chains.txt $(UNMATCHED) -- \
	  env ECO_START_DB=$(RELEASE_FLOW)/6_final.odb ECO_FLOW=$(ECO_FLOW) OPENROAD="$(OPENROAD)" \
	    OPENROAD_PYTHON="$(OPENROAD_PYTHON)" bash flow/scripts/eco_crc.sh

# final database, DEF, netlist and GDS of the ECO
eco-finish: eco-crc
	@$(ECO_STAGE) finish --log $(ECO_FLOW)/logs/6_finish.log \
	  --inputs $(ECO_FLOW)/5_3_eco.odb $(SETUP) flow/scripts/eco_finish.tcl flow/scripts/gds.py \
	  --outputs $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds \
	  --fail-on '^ERROR:' -- \
	  bash -c 'FLOW_DIR=$(ECO_FLOW) $(OPENROAD) flow/scripts/eco_finish.tcl && \
	    $(PYTHON_EXE) flow/scripts/gds.py --def $(ECO_FLOW)/6_final.def --out $(ECO_FLOW)/6_final.gds \
	      --map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	      --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)'

eco-views: eco-finish
	@$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_FLOW) FINAL_DEPS=

# The checks of release 1.0 on the ECO's layout. The layout check reads the
# release's global routing log and the ECO's own routing for dropped trunk
# rules, and the scan checks read the chain lines that the ECO wrote.
ECO_CHECK_VARS = FLOW_DIR=$(ECO_FLOW) FINAL_DEPS= GRT_LOG=$(ECO_FLOW)/logs/grt.log \
  SCAN_LINES=$(ECO_FLOW)/eco_scan_chains.txt CAPTURE_CONFIG=signoff/hopeite-eco-capture.toml \
  RTL_FILES="$(ECO_RTL)" EM_FUNC=build/signoff/hopeite-eco EM_CAPTURE=build/signoff/hopeite-eco-capture \
  POWER_OUT=$(ECO_DIR)/power LAYOUT_PICTURE=runs/layout-1.1.png

# release 1.1: the ECO's sign-off with every own check beside it
signoff-1.1: eco-finish eco-views
	@cat $(RELEASE_FLOW)/logs/5_1_grt.log $(ECO_FLOW)/logs/5_3_eco.log > $(ECO_FLOW)/logs/grt.log
	@status=0; \
	signoff run signoff/hopeite-eco.toml $(SIGNOFF_ARGS) > $(ECO_FLOW)/logs/signoff.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory -k -j 3 $(OWN_CHECKS) eco-check $(ECO_CHECK_VARS) || status=1; \
	wait $$main || status=1; \
	tail -n 60 $(ECO_FLOW)/logs/signoff.log; \
	$(MAKE) --no-print-directory em $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# the ECO's own targets: rerouted nets, removed cells, the result data nets
# and its time, and the sign-off configuration's [frozen] block
eco-check:
	python3 flow/scripts/eco_check.py --release-def $(RELEASE_FLOW)/6_final.def --eco-def $(ECO_FLOW)/6_final.def \
	  --flow $(ECO_FLOW) --log $(ECO_FLOW)/logs/5_3_eco.log
	python3 flow/scripts/eco_frozen.py --flow $(ECO_FLOW) --check

test-eco-check:
	python3 tests/eco_check_rejects.py

# hand-off and reports of release 1.1, from its database and sign-off
eco-handoff:
	@$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS) SIGNOFF_REPORT=build/signoff/hopeite-eco/report.json \
	  SIGNOFF_CONFIG=signoff/hopeite-eco.toml
eco-reports:
	@$(MAKE) --no-print-directory reports $(ECO_CHECK_VARS) SIGNOFF_NAME=hopeite-eco
