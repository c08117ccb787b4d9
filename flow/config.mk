export DESIGN_NAME = acq_engine
export DESIGN_NICKNAME = acq_engine
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
TAPS ?= 24

# sources
design_field = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[-1]) or []))' $(DESIGN_JSON) $(1))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(call design_field,files))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(call design_field,inc))
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis maps against the slow corner, where the targets hold
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# the core period of the grade that the layout is closed at, which the project's Makefile exports
export ABC_CLOCK_PERIOD_IN_PS = $(shell $(PYTHON_EXE) -c 'import os; print(round(float(os.environ["CORE_PERIOD_NS"]) * 1000))')
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The die was frozen with the RTL: the netlist of that time at 56% utilization, 1.3:1.
export DIE_AREA = 0 0 2337.6 1803.06
export CORE_UTILIZATION = 56
export MACRO_PLACE_HALO = 40 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
