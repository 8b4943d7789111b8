# ============================================================================
# detail_route.tcl
# Detailed route and antenna check of the top
# ============================================================================

source $::env(TOP_DIR)/load.tcl

# A route that a session can't finish goes on from the database of its last
# pass, named by TOP_DRT_RESUME (drt_iterN in the passes folder). On a
# routed database the router's first three passes mend and rip up nothing
# that is routed, so the route continues rather than starting again: on the
# tile, a route resumed from its second pass (663 markers) had 572 after
# one more, where its first pass from the global route had 5,797.
set passes $::env(TOP_DB)/10_detail_route_passes
if {[info exists ::env(TOP_DRT_RESUME)] && $::env(TOP_DRT_RESUME) ne ""} {
  set resume [file rootname [file tail $::env(TOP_DRT_RESUME)]]
  if {![file exists $passes/$resume.odb]} { error "no pass database $passes/$resume.odb to resume" }
  load_corners 10_detail_route_passes/$resume
  puts "detailed route resumes from $resume"
} else {
  load_corners 9_global_route
  file delete -force $passes
}
file mkdir $passes
set_propagated_clock [all_clocks]

if {![grt::have_routes]} { error "9_global_route.odb holds no global routes" }

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The markers are written after every pass, because in the first top
# route they fell only from 6,946 to 5,518 in the third pass, and
# their places were not known. The router takes its layers from
# set_routing_layers; its own layer options are deprecated and stop it
# (DRT-0509).
#
# TOP_DRT_END_ITER is the last pass, counted from 0, so 1 gives two
# passes (the router's default is 64). A pass of the top takes 50 to 105
# minutes at twelve threads. Each pass leaves its database in the passes
# folder.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route_debug -snapshot_dir $passes
set_debug_level DRT snapshot 1
set end_iter [expr {[info exists ::env(TOP_DRT_END_ITER)] ? $::env(TOP_DRT_END_ITER) : 64}]
detailed_route \
  -output_drc           $::env(TOP_REPORTS)/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter      $end_iter \
  -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check runs for the
# record and finds nothing to judge.
check_antennas -report_file $::env(TOP_REPORTS)/route_antennas.rpt

# A route with markers fails the stage, unless TOP_DRT_ALLOW_MARKERS is 1:
# then the routed database goes on to fill, GDS and sign-off, whose drc
# check reports every marker that is left, for a first pass that must
# reach GDS however dirty. Open nets always fail.
set markers [detailed_route_num_drvs]
set allow [expr {[info exists ::env(TOP_DRT_ALLOW_MARKERS)] && $::env(TOP_DRT_ALLOW_MARKERS) eq "1"}]
if {![design_is_routed -verbose] || ($markers > 0 && !$allow)} {
  save_stage 10_detail_route_failed
  error "detailed route left $markers markers or open nets"
}
if {$markers > 0} {
  puts "WARNING: detailed route left $markers markers (TOP_DRT_ALLOW_MARKERS=1); see route_drc.rpt"
}

estimate_parasitics -global_routing
report_corners $::env(TOP_REPORTS)/route_timing.rpt "Detailed route, global-route parasitics"
report_design_area

save_stage 10_detail_route
