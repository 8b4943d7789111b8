# ============================================================================
# detail_place.tcl
# Legalization and placement checks of the top
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_stage 6_scan_stitch

set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
require_supplies
require_constrained

save_stage 7_place
