# ============================================================================
# config.mk
# ORFS synthesis settings for the tile
# ============================================================================

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME        = tess_tile
export DESIGN_NICKNAME    = tess_tile
export PLATFORM           = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(TILE_RTL)
export SDC_FILE           = $(TILE_ROOT)/constraints/tess_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner. The platform's default corner is the fast one.
export CORNER             = WC

# LVT comes first, so flops and clock buffers are LVT and SLVT stays a
# minority that the placed count is held to.
export ASAP7_USE_VT       = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow multipliers at this clock, and
# ABC then maps the whole netlist for delay.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0
