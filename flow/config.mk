# =============================================================================
# config.mk  -  Synthesis settings of torne_sas for the ORFS flow
# =============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = torne_sas
export DESIGN_NICKNAME = torne_sas
export PLATFORM        = asap7

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc

ifneq ($(MAC_LANES),)
export VERILOG_TOP_PARAMS = MAC_LANES $(MAC_LANES)
endif

# =============================================================================
# Libraries
# =============================================================================

# The first Vt gives flops, clock gates and clock buffers. RVT is loaded for
# the Vt recovery that follows closure, and is kept out of synthesis and every
# repair before it (DONT_USE in the Makefile).
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# =============================================================================
# Synthesis
# =============================================================================

# The stock adder map (FAx1, HAxp5) and the default mapping left 8x8
# multipliers far short of the period. With 8 MAC lanes ABC's own script
# (ABC_AREA = 0) placed with 15% fewer cells than the area script, and both
# met the period at placement after repair.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Modules keep their boundaries and registers keep their names, for the
# floorplan's queries and the equivalence proof
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
