# ============================================================================
# corners.tcl
# Slow and fast sessions for the stages after placement
# ============================================================================

# Setup is repaired at SS, hold at SS and FF, so both corners are loaded
# before the database. With the tree built, the SDC's port budgets take
# the mean clock arrival as their reference.
proc tile_open_corners {database {tree_built 1}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(TILE_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TILE_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $database
  set ::clock_tree_built $tree_built
  tile_read_sdc $::env(TILE_FUNC_SDC)
  source $::env(TILE_RC_TCL)
  tile_clock_wires
}

# The platform's clock wire (51 ohm/um) is that of the lower layers. The
# tree is routed on M4 to M6 and estimated as M5.
proc tile_clock_wires {} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Slack, mean clock arrival and the registers' latencies at each corner,
# into a report. report_clock_skew is not used, because it counts the
# clock gates, which sit high in the tree, against the registers.
proc tile_report_timing {file title} {
  set text "$title\n"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append text [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps  clock arrival %6.1f ps\n" \
      $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      [mean_clock_arrival clk $corner]]
  }
  foreach corner {slow fast} {
    sta::with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
    append text "\n$corner corner\n$latency"
  }
  set report [open $file w]
  puts -nonewline $report $text
  close $report
  puts $text
}
