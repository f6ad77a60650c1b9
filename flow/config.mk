# ORFS settings for synthesis of the Hopeite-OFDR chip (the later stages are flow/scripts)
export DESIGN_NAME     = hopeite_chip
export DESIGN_NICKNAME = hopeite
export PLATFORM        = ihp-sg13g2

CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(CONFIG_DIR)/..)

# RTL list from design.json; a scratch build passes its own
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(wildcard $(foreach file,$(RTL_FILES),$(PROJECT_ROOT)/$(file)))
export SDC_FILE      = $(PROJECT_ROOT)/flow/sdc/flow.sdc

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
                         $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                         $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Corners, macro and pad views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR    = /
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8680
export REMOVE_ABC_BUFFERS      = 1

# Register arrays and state machines stay as the RTL has them, so that the
# final netlist pairs with the RTL flop for flop in the equivalence check
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/scripts/synth_registers.tcl

# Input pads make handy buffers for ABC and the resizer, so bar them
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
