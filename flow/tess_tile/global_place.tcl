# ============================================================================
# global_place.tcl
# Timing-driven global placement of the L
# ============================================================================

source $::env(TILE_DIR)/open.tcl
tile_open $::env(TILE_DB)/4_grid.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The pins are already fixed on the notch edges.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.66 \
  -pad_left 1 \
  -pad_right 1

tile_save 5_global_place
