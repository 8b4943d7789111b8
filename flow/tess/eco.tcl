# ============================================================================
# eco.tcl
# Timing ECO on the routed top from extracted parasitics
# ============================================================================

source $::env(TOP_DIR)/load.tcl
source $::env(TOP_DIR)/repair.tcl
load_corners 12_final
set_propagated_clock [all_clocks]

# The final stage's own parasitics, so that the stage gives the same
# result when it runs again.
set final $::env(TOP_FINAL)
read_spef -corner slow $::env(TOP_DB)/12_final.spef
read_spef -corner fast $::env(TOP_DB)/12_final.spef
report_corners $::env(TOP_REPORTS)/eco_before.rpt "ECO, before"

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# A larger hold margin from the environment forces a round, to exercise
# the stage.
set hold_margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 4.0}]
set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_worst  1e30
foreach corner {slow fast} {
  set hold_worst [expr {min($hold_worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
# Slews are counted with scan_en free, because the case analysis of the
# functional mode hides the scan-enable tree, which shift mode drives, and
# with the tiles' inputs held to the cells' limit (repair.tcl).
top_transition_limits
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]

# An output port must not share its driver with the logic.
set block [ord::get_db_block]
set bare_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] > 1} { lappend bare_ports $bterm }
}

set repair [expr {$setup_worst < 0 || $hold_worst < $hold_margin || $electrical > 0 || [llength $bare_ports] > 0}]
puts [format "ECO: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance misses, %d bare output ports, %s" \
  $setup_worst $hold_worst $electrical [llength $bare_ports] [expr {$repair ? "repairing" : "nothing to repair"}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$repair} {
  # Placement before the edits, to find new, resized and moved cells
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Port buffers go at the pin, and legalization moves them into a row.
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index 0
  foreach bterm $bare_ports {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "eco_port_buffer_$index"]
    # The port keeps its name on its new net. A netlist written with the
    # internal net under the port's name would join the two again.
    if {[$net getName] eq [$bterm getName]} {
      $net rename "eco_port_source_$index"
    }
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect

  # The resizer estimates wires and misses some extracted slews, which
  # read up to 24 ps over the 320 ps limit at FF, so it works to a margin.
  if {$electrical > 0 || [llength $bare_ports] > 0} {
    top_repair_design -slew_margin 15 -cap_margin 10
  }
  if {$setup_worst < 0} {
    repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
  }
  top_repair_hold $hold_margin
  top_legalize
  check_placement -verbose

  # Wires of every net on a changed cell are taken up and routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [dict size $touched] nets to route again"

  # In top-route-5 the incremental route of 8,908 nets ran on one thread
  # for 2 hours 15 minutes in its overflow iterations without ending. Its
  # iterations are capped at ten, and overflow that they leave goes to the
  # detailed route, which reports what it cannot mend.
  global_route -end_incremental -verbose -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(TOP_REPORTS)/congestion_eco.rpt
}

# ----------------------------------------------------------------------------
# Hand-over to the route session
# ----------------------------------------------------------------------------

# The route runs in a session of its own (eco_route.tcl). In top-route-12
# the router met DRT-1231 in its first pass and was called again in this
# session, and its markers then stuck at 3,930 for 58 passes, with VDD and
# VSS shorts and nets of cells that the ECO had not moved among them. The
# cause was not found. A session of its own reads only the database, as
# the main route does, and can resume from a pass.
set flag [open $::env(TOP_DB)/13_eco_placed.repair w]
puts $flag [expr {$repair ? 1 : 0}]
close $flag
save_stage 13_eco_placed
