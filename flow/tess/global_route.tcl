# ============================================================================
# global_route.tcl
# Global route of the placed top, for congestion
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_stage 7_place

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt

estimate_parasitics -global_routing
sta::with_output_to_variable text {
  puts "Setup at SS after global route"
  report_wns -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 3 -digits 1
}
set file [open $::env(TOP_REPORTS)/timing_grt_ss.rpt w]
puts $file $text
close $file
puts $text

save_stage 9_global_route
