# ============================================================================
# global_route.tcl
# Global route on M2 to M6 with incremental repair
# ============================================================================

source $::env(TILE_DIR)/open.tcl
source $::env(TILE_DIR)/corners.tcl
tile_open_corners $::env(TILE_DB)/8_cts.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The kit's adjustment of 0.25 on every layer, and clocks from M4 up. The
# tile's pins and straps end on M6, so nothing is routed above it.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6

# Without -allow_congestion the router stops on any overflow.
global_route -verbose \
  -congestion_report_file $::env(TILE_REPORTS)/congestion.rpt

estimate_parasitics -global_routing
tile_report_timing $::env(TILE_REPORTS)/grt_before_repair.rpt "Global route, before repair"

# ----------------------------------------------------------------------------
# Incremental repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -verbose \
  -congestion_report_file $::env(TILE_REPORTS)/congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_connect
tile_check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators
tile_report_timing $::env(TILE_REPORTS)/grt_timing.rpt "Global route, after repair"
report_design_area

set rpt $::env(TILE_REPORTS)/grt_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $rpt
report_checks -path_delay min -group_path_count 10 -format end >> $rpt

tile_save 9_global_route
