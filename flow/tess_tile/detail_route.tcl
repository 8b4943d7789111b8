# ============================================================================
# detail_route.tcl
# Detailed route and antenna check
# ============================================================================

source $::env(TILE_DIR)/open.tcl
source $::env(TILE_DIR)/corners.tcl
tile_open_corners $::env(TILE_DB)/9_global_route.odb

if {![grt::have_routes]} { error "9_global_route.odb holds no global routes" }

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $::env(TILE_REPORTS)/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check is run for
# the record and finds nothing to judge.
check_antennas -report_file $::env(TILE_REPORTS)/route_antennas.rpt

set markers [detailed_route_num_drvs]
if {$markers > 0 || ![design_is_routed -verbose]} {
  tile_save 10_detail_route_failed
  error "detailed route left $markers markers or open nets"
}

estimate_parasitics -global_routing
tile_report_timing $::env(TILE_REPORTS)/route_timing.rpt "Detailed route, global-route parasitics"
report_design_area

tile_save 10_detail_route
