# ============================================================================
# cts.tcl
# Clock tree, setup and hold repair at SS and FF
# ============================================================================

source $::env(TILE_DIR)/open.tcl
source $::env(TILE_DIR)/corners.tcl
tile_open_corners $::env(TILE_DB)/7_place.odb 0

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers of one size keep the tree short and its branches alike. The
# top adds its own tree ahead of clk, so the tile's share is kept near
# 250 ps at SS.
clock_tree_synthesis \
  -root_buf               BUFx12f_ASAP7_75t_L \
  -buf_list               BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

estimate_parasitics -placement
set_propagated_clock [all_clocks]
tile_report_timing $::env(TILE_REPORTS)/cts_tree.rpt "After the tree, before repair"

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
tile_read_sdc $::env(TILE_FUNC_SDC)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
estimate_parasitics -placement

# Hold inside the tile reads a few picoseconds worse in flat timing at the
# top, and routed parasitics move it again.
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
tile_check_supplies
tile_check_setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
tile_report_timing $::env(TILE_REPORTS)/cts_timing.rpt "After the tree and repair"
report_design_area

set rpt $::env(TILE_REPORTS)/cts_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $rpt
report_checks -path_delay min -group_path_count 10 -format end >> $rpt
report_checks -path_delay min -group_path_count 3 >> $rpt

tile_save 8_cts
