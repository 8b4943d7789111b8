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
set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]

# Crossbar: slice heads through the arbiter into the lanes' input
# registers, and the grants back to the slices' read pointers
set slices       [get_cells {g_tile*u_slice.*}]
set lane_inputs  [get_cells {g_lane*u_lane.input_*}]
set read_pointer [get_cells {g_tile*u_slice.read_pointer*}]
set arbiter      [get_cells {u_arbiter.*}]
set drain        [get_cells {u_drain.*}]

sta::with_output_to_variable text {
  puts "Setup at SS with 5% derates (10% on the banks) and 27 ps uncertainty"
  puts ""
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts ""
  puts "Setup violations by clock"
  report_check_types -max_delay -violators -digits 1
  puts ""
  puts "Worst paths"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  puts ""
  puts "Crossbar request and grant, slice to lane"
  report_checks -path_delay max -from $slices -to $lane_inputs -fields {fanout} -digits 1
  puts ""
  puts "Crossbar grant back to the slice"
  report_checks -path_delay max -from $arbiter -to $read_pointer -fields {fanout} -digits 1
  report_checks -path_delay max -from $slices -through $arbiter -to $read_pointer -fields {fanout} -digits 1
  puts ""
  puts "Bank read into the drain"
  report_checks -path_delay max -from $banks -to $drain -fields {fanout} -digits 1
  puts ""
  puts "Drain to the record port"
  report_checks -path_delay max -to [get_ports {rec_data[*]}] -fields {fanout} -digits 1
}
set file [open $report w]
puts $file $text
close $file
puts $text
