# ============================================================================
# timing.tcl
# Placed timing of the top at the slow corner
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_stage 7_place

set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
require_constrained

set report $::env(TOP_REPORTS)/timing_ss.rpt
proc title {text} {
  set file [open $::report a]
  puts $file "\n$text\n"
  close $file
}
close [open $report w]

# Crossbar: slice registers through the arbiter into the lanes' input
# registers, and the grants back to the slices' read pointers
set slices       [get_cells {g_tile*u_slice.*}]
set lane_inputs  [get_cells {g_lane*u_lane.input_*}]
set read_pointer [get_cells {g_tile*u_slice.read_pointer*}]
set arbiter      [get_cells {u_arbiter.*}]
set drain        [get_cells {u_drain.*}]
set banks        [get_cells -filter "ref_name == fakeregfile_128x64" *]

title "Setup at SS with 5% derates (10% on the banks) and 27 ps uncertainty"
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

title "Worst endpoints"
report_checks -path_delay max -group_path_count 20 -format end >> $report

title "Worst paths"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

title "Crossbar request and grant, slice to lane"
report_checks -path_delay max -from $slices -to $lane_inputs -fields {fanout} -digits 1 >> $report

title "Crossbar grant back to the slice"
report_checks -path_delay max -from $arbiter -to $read_pointer -fields {fanout} -digits 1 >> $report

title "Bank read into the drain"
report_checks -path_delay max -from $banks -to $drain -fields {fanout} -digits 1 >> $report

title "Drain to the record port"
report_checks -path_delay max -to [get_ports {rec_data[*]}] -fields {fanout} -digits 1 >> $report

title "Violating setup endpoints: [sta::endpoint_violation_count max]"
report_check_types -max_delay -violators -format slack_only >> $report
