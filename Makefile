# Hopeite-OFDR chip flow; each stage reruns only when the content of its inputs changes

# One thread count for every target, so that a stage's command, and with it
# its stamp, is the same whichever target reaches it. The placer and router
# give the same result only at the same count.
override NUM_CORES := 8
export NUM_CORES

PROJECT_ROOT := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_DIR     ?= build/flow
export PROJECT_ROOT PLATFORM_DIR FLOW_DIR

include flow/config.mk
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RTL_FILES

ORFS_WORK    = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/hopeite/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/hopeite/base
STAGE        = python3 flow/scripts/stage.py --stamps $(FLOW_DIR)/stamps
OPENROAD     = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
SDC_FILES    = $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
SETUP        = flow/scripts/setup.tcl
# a constraint that matches nothing fails the stage
UNMATCHED    = --fail-on '\[WARNING STA-[0-9]+\] .* not found'

.PHONY: all synth floorplan place timing cts groute finish signoff signoff-1.0 early droute eco eco-final-check test-eco-final test-fill-spacing views check-floorplan check-layout test-check-layout \
        pin-diodes test-pin-diodes antenna-strict drc-recommended test-drc-checks \
        test-check-floorplan scan-chains scan-flush reset-x test-gate capture-power shift-power bist-power em test-em picture picture-routed tcl ci clean unit model fiber-cycles \
        mutant-proofs test-mutant-proofs

all: place

synth:
	@$(STAGE) synth --log $(FLOW_DIR)/logs/1_synth.log \
	  --inputs $(RTL_FILES) flow/config.mk flow/scripts/synth_registers.tcl flow/sdc/flow.sdc \
	  --outputs $(FLOW_DIR)/1_synth.v -- \
	  bash -c 'rm -rf $(ORFS_WORK) && \
	    TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	      WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) \
	      $(ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
	    cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt'

floorplan: synth
	@$(STAGE) floorplan --log $(FLOW_DIR)/logs/2_floorplan.log \
	  --inputs $(FLOW_DIR)/1_synth.v $(SETUP) flow/scripts/floorplan.tcl flow/scripts/pads.tcl \
	    flow/scripts/scan.tcl flow/scripts/pdn.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/2_floorplan.odb $(UNMATCHED) -- \
	  $(OPENROAD) flow/scripts/floorplan.tcl

place: floorplan
	@$(STAGE) place --log $(FLOW_DIR)/logs/3_place.log \
	  --inputs $(FLOW_DIR)/2_floorplan.odb $(SETUP) flow/scripts/place.tcl flow/scripts/scan.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(UNMATCHED) -- \
	  $(OPENROAD) flow/scripts/place.tcl
	@$(MAKE) --no-print-directory timing STAGE_DB=3_place

# slack of each mode at each corner, one corner a session, on a stage's database
STAGE_DB ?= 3_place
MODES     = func bist shift capture
timing:
	@$(STAGE) timing_$(STAGE_DB) --log $(FLOW_DIR)/logs/timing_$(STAGE_DB).log \
	  --inputs $(FLOW_DIR)/$(STAGE_DB).odb $(SETUP) flow/scripts/timing.tcl flow/scripts/extract.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/reports/$(STAGE_DB)_timing.txt $(UNMATCHED) -- \
	  bash -c 'set -e; rm -f $(FLOW_DIR)/reports/$(STAGE_DB)_timing.txt; \
	    for mode in $(MODES); do for corner in slow fast; do \
	      STAGE_DB=$(STAGE_DB) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/scripts/timing.tcl; \
	      cat $(FLOW_DIR)/reports/$(STAGE_DB)_$${mode}_$$corner.txt >> $(FLOW_DIR)/reports/$(STAGE_DB)_timing.txt; \
	    done; done'
	@cat $(FLOW_DIR)/reports/$(STAGE_DB)_timing.txt

cts: place
	@$(STAGE) cts --log $(FLOW_DIR)/logs/4_cts.log \
	  --inputs $(FLOW_DIR)/3_place.odb $(SETUP) flow/scripts/cts.tcl flow/scripts/memory_clocks.tcl flow/scripts/pin_diodes.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/4_cts.odb $(UNMATCHED) -- \
	  $(OPENROAD) flow/scripts/cts.tcl
	@$(MAKE) --no-print-directory timing STAGE_DB=4_cts

groute: cts
	@$(STAGE) groute --log $(FLOW_DIR)/logs/5_1_grt.log \
	  --inputs $(FLOW_DIR)/4_cts.odb $(SETUP) flow/scripts/route.tcl flow/scripts/memory_clocks.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/5_1_grt.odb $(UNMATCHED) 'GRT-0118' -- \
	  $(OPENROAD) flow/scripts/route.tcl
	@$(MAKE) --no-print-directory timing STAGE_DB=5_1_grt
	@openroad -python -exit flow/scripts/congestion.py > $(FLOW_DIR)/logs/5_1_grt_congestion.log 2>&1 || \
	  { cat $(FLOW_DIR)/logs/5_1_grt_congestion.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_1_grt_channels.txt

droute: groute
	@$(STAGE) droute --log $(FLOW_DIR)/logs/5_2_route.log \
	  --inputs $(FLOW_DIR)/5_1_grt.odb $(SETUP) flow/scripts/droute.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/5_2_route.odb $(UNMATCHED) -- \
	  $(OPENROAD) flow/scripts/droute.tcl

# hold at the fast corner and then at the slow one, each corner in sessions
# of its own: extraction, then repair and routing. Slow passes go on until
# one reads the last routing and finds nothing to repair, four at most: the
# routing of each pass makes some nets long (the third run's sign-off found
# 83 slew misses at slow, a 373 um net routed at five times its estimated
# load among them, and the fifth run's three load misses came from its last
# pass). The stage then reads every mode at every sign-off corner and ends
# only if no slack is negative (flow/scripts/eco.sh, eco_final.py).
eco: droute
	@$(STAGE) eco --log $(FLOW_DIR)/logs/5_3_eco.log \
	  --inputs $(FLOW_DIR)/5_2_route.odb flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/pin_diodes.tcl flow/scripts/eco_final.py \
	    flow/scripts/timing.tcl flow/scripts/extract.tcl $(SDC_FILES) \
	  --outputs $(FLOW_DIR)/5_3_eco.odb $(UNMATCHED) -- \
	  env OPENROAD="$(OPENROAD)" PYTHON=python3 bash flow/scripts/eco.sh
	@$(MAKE) --no-print-directory timing STAGE_DB=5_3_eco

# the ECO's final check alone, on any database of the flow folder:
# make eco-final-check ECO_DB=5_3_eco
ECO_DB ?= 5_3_eco
eco-final-check:
	OPENROAD="$(OPENROAD)" python3 flow/scripts/eco_final.py --db $(ECO_DB)

# the final check must sort planted report sets: clean, hold to repair, fail
test-eco-final:
	bash tests/eco_final_rejects.sh

# fill tiles kept apart: planted pairs, the eighth run's faults among them
test-fill-spacing:
	python3 tests/fill_spacing_test.py

# final database, netlist and DEF, then the GDS with seal ring and fill
finish: eco
	@$(STAGE) finish --log $(FLOW_DIR)/logs/6_finish.log \
	  --inputs $(FLOW_DIR)/5_3_eco.odb $(SETUP) flow/scripts/finish.tcl flow/scripts/ring.tcl flow/scripts/pin_diodes.tcl flow/scripts/gds.py \
	  --outputs $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds \
	  --fail-on '^ERROR:' -- \
	  bash -c '$(OPENROAD) flow/scripts/finish.tcl && \
	    $(PYTHON_EXE) flow/scripts/gds.py --def $(FLOW_DIR)/6_final.def --out $(FLOW_DIR)/6_final.gds \
	      --map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	      --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)'

# hand-off views: netlists, abstract LEF, the SDC of each mode, and SPEF and
# Liberty at each corner. The typical corner is sign-off's (1.20 V, 25 C).
export TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                           $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_CORNERS = slow typical fast
VIEWS = $(addprefix $(FLOW_DIR)/views/hopeite_chip,.v _pg.v _lvs.v .lef) \
        $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/hopeite_chip_$(corner).spef $(FLOW_DIR)/views/hopeite_chip_$(corner).lib) \
        $(foreach mode,$(MODES),$(FLOW_DIR)/views/hopeite_chip_$(mode).sdc)
# stages and checks on the final layout follow finish; the ECO's release
# runs them on its own flow folder with FINAL_DEPS empty
FINAL_DEPS ?= finish
views: $(FINAL_DEPS)
	@$(STAGE) views --log $(FLOW_DIR)/logs/views.log \
	  --inputs $(FLOW_DIR)/6_final.odb flow/scripts/views.tcl flow/scripts/extract.tcl $(SDC_FILES) $(TYPICAL_LIB_FILES) \
	  --outputs $(VIEWS) --fail-on 'RCX-0107' 'RCX-0134' '\[WARNING STA-[0-9]+\] .* not found' -- \
	  bash -c 'set -e; rm -rf $(FLOW_DIR)/views; \
	    for corner in $(VIEW_CORNERS); do CORNER=$$corner MODE=func $(OPENROAD) flow/scripts/views.tcl; done; \
	    for mode in $(filter-out func,$(MODES)); do CORNER=slow MODE=$$mode $(OPENROAD) flow/scripts/views.tcl; done'

# the whole sign-off on the final layout, with the project's own checks
# beside it; EM reads the current maps of both, so it comes last. Every
# check runs, and the target fails if any of them failed.
SIGNOFF_ARGS ?= -j $(NUM_CORES)
OWN_CHECKS = check-layout test-check-layout pin-diodes test-pin-diodes antenna-strict drc-recommended test-drc-checks \
  scan-flush reset-x test-gate capture-power shift-power bist-power test-em
signoff-1.0: finish views
	@status=0; \
	signoff run signoff/hopeite.toml $(SIGNOFF_ARGS) > $(FLOW_DIR)/logs/signoff.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory -k -j 3 $(OWN_CHECKS) || status=1; \
	wait $$main || status=1; \
	tail -n 60 $(FLOW_DIR)/logs/signoff.log; \
	$(MAKE) --no-print-directory em || status=1; \
	exit $$status

early: place
	signoff run signoff/hopeite.toml --early $(FLOW_DIR)/3_place.odb

check-floorplan: place
	CHECK_STAGE=place CHECK_DB=$(FLOW_DIR)/3_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

# floorplan, scan and routing rules on the final database
GRT_LOG ?= $(FLOW_DIR)/logs/5_1_grt.log
check-layout: $(FINAL_DEPS)
	CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_GRT_LOG=$(GRT_LOG) $(OPENROAD) flow/scripts/check_floorplan.tcl

# the check must reject planted faults in a copy of the final database
test-check-layout: $(FINAL_DEPS)
	FLOW_DIR=$(FLOW_DIR) bash tests/check_layout_rejects.sh $(FLOW_DIR)/6_final.odb

# the check must reject a layout with a rotated macro and a cell in the
# reserved square
test-check-floorplan: place
	FLOW_DIR=$(FLOW_DIR) bash tests/check_floorplan_rejects.sh $(FLOW_DIR)/3_place.def

# a diode beside every pin of a memory or pad and every gate that one drives
PIN_DIODE_DB ?= $(FLOW_DIR)/6_final.odb
pin-diodes: $(FINAL_DEPS)
	PIN_DIODE_DB=$(PIN_DIODE_DB) PIN_DIODE_REPORT=$(FLOW_DIR)/reports/pin_diodes.txt $(OPENROAD) flow/scripts/check_pin_diodes.tcl

# the pin diode check must reject a diode taken out or moved away
test-pin-diodes: $(FINAL_DEPS)
	bash tests/pin_diodes_rejects.sh $(PIN_DIODE_DB) $(FLOW_DIR)/tests/pin_diodes

# antennas on the GDS, a diode or driver counted only from the metal that
# joins it, and the kit's recommended TopMetal2 spacing beside wide lines
DRC_THREADS ?= 4
antenna-strict: $(FINAL_DEPS)
	bash flow/scripts/antenna_strict.sh $(FLOW_DIR)/6_final.gds hopeite_chip $(FLOW_DIR)/antenna_strict $(DRC_THREADS)
drc-recommended: $(FINAL_DEPS)
	bash flow/scripts/drc_recommended.sh $(FLOW_DIR)/6_final.gds hopeite_chip $(FLOW_DIR)/drc_recommended $(DRC_THREADS)

# both GDS checks must reject small planted layouts and pass their mended twins
test-drc-checks:
	THREADS=$(DRC_THREADS) bash tests/drc_checks_rejects.sh $(FLOW_DIR)/tests/drc

# scan-chain description of the final netlist, which goes into the hand-off
SCAN_CHAINS = $(FLOW_DIR)/reports/scan_chains.tsv
SCAN_LINES ?= $(FLOW_DIR)/logs/3_place.log
scan-chains: $(FINAL_DEPS)
	mkdir -p $(FLOW_DIR)/reports
	python3 tests/gate/scan_chains.py $(FLOW_DIR)/6_final.v --place-log $(SCAN_LINES) $(if $(SPARE_MAP),--spare-map $(SPARE_MAP)) \
	  --write $(SCAN_CHAINS)

# scan shift through the four chains as the description gives them, and no
# unknown output after rst_n, on the final netlist
scan-flush: scan-chains
	GATE_OUT=$(FLOW_DIR)/gate bash tests/gate/scan_flush.sh $(if $(SPARE_MAP),--spare-map $(SPARE_MAP)) \
	  $(FLOW_DIR)/6_final.v $(SCAN_CHAINS) $(SCAN_LINES)

reset-x: $(FINAL_DEPS)
	GATE_OUT=$(FLOW_DIR)/gate bash tests/gate/reset_x.sh $(FLOW_DIR)/6_final.v
	GATE_OUT=$(FLOW_DIR)/gate bash tests/gate/reset_x.sh --rtl

# both checks must reject planted faults in copies of the final netlist
test-gate: $(FINAL_DEPS)
	GATE_OUT=$(FLOW_DIR)/gate bash tests/gate/gate_rejects.sh $(FLOW_DIR)/6_final.v

# power and IR drop in test: capture at 8.68 ns, shift at 40 ns, BIST
CAPTURE_CONFIG ?= signoff/hopeite-capture.toml
capture-power:
	signoff run $(CAPTURE_CONFIG) --only power,ir
shift-power:
	signoff run $(CAPTURE_CONFIG) -D mode=shift -D period=40 --only power,ir
bist-power:
	signoff run $(CAPTURE_CONFIG) -D mode=bist -D window=bist --only power,ir

# supply-grid EM on the functional and capture current maps
EM_FUNC    ?= build/signoff/hopeite
EM_CAPTURE ?= build/signoff/hopeite-capture
POWER_OUT  ?= build/power
em:
	mkdir -p $(POWER_OUT)
	SHAPES_DB=$(FLOW_DIR)/6_final.odb SHAPES_OUT=$(POWER_OUT)/supply_shapes.tsv $(OPENROAD) tests/power/supply_shapes.tcl
	python3 tests/power/em_check.py --shapes $(POWER_OUT)/supply_shapes.tsv --case func=$(EM_FUNC) --case capture=$(EM_CAPTURE)

# the EM check passes the small grid and rejects its doctored copy, in the
# worst of two cases and with each of the four modes on its own
EM_CASES = tests/cases/em
test-em:
	python3 tests/power/em_check.py --shapes $(EM_CASES)/supply_shapes.tsv --case func=$(EM_CASES)/func --case capture=$(EM_CASES)/capture
	! python3 tests/power/em_check.py --shapes $(EM_CASES)/supply_shapes.tsv --case func=$(EM_CASES)/func --case capture=$(EM_CASES)/over
	python3 tests/power/em_check.py --each --shapes $(EM_CASES)/supply_shapes.tsv \
	  $(foreach mode,func bist shift capture,--case $(mode)=$(EM_CASES)/$(mode))
	! python3 tests/power/em_check.py --each --shapes $(EM_CASES)/supply_shapes.tsv \
	  $(foreach mode,func bist capture,--case $(mode)=$(EM_CASES)/$(mode)) --case shift=$(EM_CASES)/over

# placement and routed layout pictures for the run record
PICTURE ?= runs/place.png
picture: place
	klayout -b -r flow/scripts/picture.py -rd def=$(FLOW_DIR)/3_place.def -rd png=$(PICTURE)

LAYOUT_PICTURE ?= runs/layout.png
picture-routed: $(FINAL_DEPS)
	klayout -b -r flow/scripts/picture.py -rd def=$(FLOW_DIR)/6_final.def -rd png=$(LAYOUT_PICTURE) -rd routed=1

ci:
	$(MAKE) --no-print-directory r2-src
	signoff run $(R2_CONFIG).toml --only lock,design,bench,coverage,mutants
	python3 tests/mutants/survivors.py --release $(R2_RELEASE) build/signoff/hopeite-$(R2_NAME)/report.json
	$(MAKE) --no-print-directory r2-mutant-proofs r2-model r2-units
	$(MAKE) --no-print-directory r2-place
	signoff run $(R2_CONFIG).toml --early $(R2_FLOW)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan $(R2_VARS)
	bash tests/eco_final_rejects.sh
	python3 tests/fill_spacing_test.py
	$(MAKE) --no-print-directory test-drc-checks $(R2_VARS)
	python3 tests/mutants/survivors.py --self-test

# any script in the flow's environment: make tcl SCRIPT=file.tcl
tcl:
	$(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(FLOW_DIR)

# proofs that the four surviving control mutants change no read of their
# register; the rejection run breaks each shadow and expects a failure
mutant-proofs:
	python3 tests/mutants/prove.py
test-mutant-proofs:
	python3 tests/mutants/prove.py --reject

# unit benches against the reference model, and the model's own checks
unit:
	bash tests/unit/run.sh
	bash tests/unit/run_fft.sh
	bash tests/unit/run_capcorr.sh
	sh tests/unit/run_ctrl.sh

model:
	python3 model/test_model.py
	python3 model/fit_table.py --check
	python3 model/cases.py --check

# sustained rate at 4 to 10 lanes, by the plan's formula and by the bench on
# the release's sources
fiber-cycles: r2-src
	python3 model/cycles.py
	bash tests/fiber_cycles.sh $(R2_SRC)

# Release 1.1: the frame check byte, made as an ECO on the release 1.0
# database (flow/eco.mk)
include flow/eco.mk
include flow/eco-function.mk
include flow/b.mk
include flow/digests.mk
include flow/r2.mk

# the release that `make signoff` builds and signs off: release 2.1
signoff: r2-signoff

include flow/handoff.mk
include flow/reports.mk

# each memory master's own metal density, for the floorplan's density windows
macro-density:
	$(PYTHON_EXE) flow/scripts/macro_density.py $(SRAM_MACROS)
