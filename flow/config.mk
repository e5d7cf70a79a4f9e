# ============================================================================
# config.mk   Synthesis settings for OpenROAD-flow-scripts
# ============================================================================

export DESIGN_NAME     = menai_hre
export DESIGN_NICKNAME = menai_hre
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list is the one that sign-off reads, so both see the same RTL.
export VERILOG_FILES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock cells are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Every module keeps its name, so that placement can group cells by region.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map's full-adder cells are too slow for this period.
export ADDER_MAP_FILE =

export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES              = 4
