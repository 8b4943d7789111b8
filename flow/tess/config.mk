# ============================================================================
# config.mk
# ORFS synthesis settings for the top
# ============================================================================

export DESIGN_NAME        = tess
export DESIGN_NICKNAME    = tess
export PLATFORM           = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(TOP_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# The tile is hardened on its own and the queue banks are kit macros, so
# both stay black boxes here. The banks' Liberty blackboxes them anyway.
export SYNTH_BLACKBOXES   = tess_tile fakeregfile_128x64
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner. The platform's default corner is the fast one.
export CORNER             = WC

# LVT first gives LVT flops and clock buffers, matching the tile.
export ASAP7_USE_VT       = LVT RVT SLVT

# The stock adder map and ABC's delay script left wide adders and the
# crossbar muxes slow at this clock on the tile.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# The top's units carry keep_hierarchy in the RTL, so that every cell keeps
# its unit's name for the fences. Across a kept boundary synthesis no longer
# removes logic behind unused or constant ports: 57,090 logic cells without
# this, 55,999 with it, against the specification's 57,000.
export SYNTH_OPT_HIER     = 1
