# ============================================================================
# scan_swap.tcl
# Tile flops to scan flops
# ============================================================================

source $::env(TILE_DIR)/open.tcl
source $::env(COMMON_DIR)/scan_swap.tcl
tile_open $::env(TILE_DB)/2_floorplan.odb

# The tile has no synchronizer, so every flop joins a chain.
set swapped [scan_swap -flops DFFHQN* -scan_cell SDFHx1 -enable scan_en]
puts "scan flops: $swapped"

set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left plain flops left after the swap" }

tile_save 3_scan_swap
