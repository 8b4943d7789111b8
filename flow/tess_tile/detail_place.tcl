# ============================================================================
# detail_place.tcl
# Repair, legalization and placed timing at SS
# ============================================================================

source $::env(TILE_DIR)/open.tcl
tile_open $::env(TILE_DB)/6_scan_stitch.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The stitch added a load to every scan flop output, and scan_en now fans
# out to every flop.
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Ideal clocks until the tree is built. Vt swaps are left out so that the
# SLVT share stays what synthesis chose.
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
tile_check_supplies
tile_check_setup
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

set rpt $::env(TILE_REPORTS)/place_timing.rpt
report_worst_slack -max                                    > $rpt
report_tns                                                 >> $rpt
report_worst_slack -min                                    >> $rpt
report_checks -path_delay max -group_path_count 20 -format end >> $rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $rpt

# The scan_en tree ends on every flop, so register, input and output paths
# are listed apart to show the RTL's own worst paths.
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 20 -format end >> $rpt
report_checks -path_delay max -from $registers -to $registers -group_path_count 3  >> $rpt
report_checks -path_delay max -from [all_inputs] -to $registers -group_path_count 10 -format end >> $rpt
report_checks -path_delay max -from $registers -to [all_outputs] -group_path_count 10 -format end >> $rpt
puts [exec head -40 $rpt]

tile_save 7_place

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The shift SDC sets every value that the functional one does, so reading it
# on top replaces the functional constraints.
tile_read_sdc $::env(TILE_SHIFT_SDC)
tile_check_setup
set rpt $::env(TILE_REPORTS)/place_timing_shift.rpt
report_worst_slack -max > $rpt
report_worst_slack -min >> $rpt
report_checks -path_delay max -group_path_count 5 -format end >> $rpt
puts [exec cat $rpt]
