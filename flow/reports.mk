# Timing, IR and EM reports of every mode, from the final database and sign-off's output

SIGNOFF_DIR ?= build/signoff
SIGNOFF_NAME ?= hopeite
REPORTS_DIR ?= $(FLOW_DIR)/../reports
REPORT_MODES   = func bist shift capture
REPORT_CORNERS = slow typical fast

# sign-off's output folder for each mode's power and IR run
REPORT_RUN_func    = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)
REPORT_RUN_bist    = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)-bist
REPORT_RUN_shift   = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)-shift
REPORT_RUN_capture = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)-capture
REPORT_CASES = $(foreach mode,$(REPORT_MODES),--case $(mode)=$(REPORT_RUN_$(mode)))

# Typical corner, as sign-off names it
export TYPICAL_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                           $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
REPORT_SPEF_slow    = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef
REPORT_SPEF_typical = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/parasitics/typ_1p20V_25C.spef
REPORT_SPEF_fast    = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/parasitics/fast_1p32V_m40C.spef

# Port paths in our own timer sessions, one mode and corner each (make -j 3
# runs three at once). They read sign-off's export of the final database,
# whose names match its SPEF: the flow's database escapes the slashes in the
# tree builder's names, and 1,127 clock nets then go without parasitics. A
# missing database or SPEF is left to the session, which fails on it.
REPORT_DB  = $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/layout/final.odb
REPORT_STA = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/sta/$(mode)_$(corner).tsv))
define REPORT_PORTS_RULE
$(REPORTS_DIR)/sta/%_$(1).tsv: $(wildcard $(REPORT_DB) $(REPORT_SPEF_$(1))) flow/scripts/report_ports.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	MODE=$$* CORNER=$(1) REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF_$(1)) REPORT_OUT=$$(basename $$@) \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/report_ports.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
	@if grep -q 'WARNING STA-[0-9]*\] .*spef.* not found' $$(basename $$@).log; then \
	  echo "$$(basename $$@).log: the SPEF names nets or pins that the database lacks"; rm -f $$@; exit 1; fi
endef
$(foreach corner,$(REPORT_CORNERS),$(eval $(call REPORT_PORTS_RULE,$(corner))))

REPORT_TIMING = python3 flow/scripts/report_timing.py --signoff $(SIGNOFF_DIR)/$(SIGNOFF_NAME) --ports $(REPORTS_DIR)/sta --out $(REPORTS_DIR)
REPORT_IR     = python3 flow/scripts/report_ir.py $(REPORT_CASES) --out $(REPORTS_DIR)/ir.txt
REPORT_EM     = { python3 tests/power/em_check.py --each --top 3 --shapes $(REPORTS_DIR)/supply_shapes.tsv $(REPORT_CASES) \
                    > $(REPORTS_DIR)/em.txt; em=$$?; sed -n '/^worst ratio of each layer/,$$p' $(REPORTS_DIR)/em.txt; [ $$em = 0 ]; }

# The shapes are written again on every run, so that they never come from
# another database than the current maps
REPORT_SHAPES = mkdir -p $(REPORTS_DIR) && { \
  SHAPES_DB=$(FLOW_DIR)/6_final.odb SHAPES_OUT=$(REPORTS_DIR)/supply_shapes.tsv $(OPENROAD) tests/power/supply_shapes.tcl \
    > $(REPORTS_DIR)/supply_shapes.log 2>&1; shapes=$$?; \
  tail -n $$((shapes ? 20 : 1)) $(REPORTS_DIR)/supply_shapes.log; [ $$shapes = 0 ]; }

.PHONY: reports reports-timing reports-ir reports-em
reports-timing: $(REPORT_STA)
	$(REPORT_TIMING)

reports-ir:
	$(REPORT_IR)

reports-em: $(FLOW_DIR)/6_final.odb
	@$(REPORT_SHAPES) && $(REPORT_EM)

# every report is written, and the target fails if any of them failed
reports: $(REPORT_STA) $(FLOW_DIR)/6_final.odb
	@status=0; \
	$(REPORT_TIMING) || status=1; \
	$(REPORT_IR) || status=1; \
	{ $(REPORT_SHAPES) && $(REPORT_EM); } || status=1; \
	echo "reports in $(REPORTS_DIR): timing.txt, timing_paths.txt, ports.txt, ir.txt, em.txt"; \
	exit $$status
