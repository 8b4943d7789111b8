# ============================================================================
# eco.tcl
# Timing ECO on the routed top from extracted parasitics
# ============================================================================

source $::env(TOP_DIR)/load.tcl
source $::env(TOP_DIR)/repair.tcl
source $::env(TOP_DIR)/rail_feed.tcl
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

# Repaired to 4 ps, two paths in tile 3's slice read -0.6 ps at FF in
# top-route-12's sign-off, so the ECO works to 6 ps. A larger hold margin
# from the environment forces a round, to exercise the stage.
set hold_margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 6.0}]
set setup_margin 15.0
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

# Clock nets with loads over the slew limit at TT, from the session before
# (eco_clock.tcl)
set clock_nets {}
set file [open $::env(TOP_REPORTS)/eco_clock_pins.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match " *" $line]} { lappend clock_nets [lindex $line 0] }
}
close $file

# Clock drivers on poorly fed stretches of the rails (rail_feed.tcl)
top_feed_build $block
set feed_misses [top_feed_misses $block]

set repair [expr {$setup_worst < $setup_margin || $hold_worst < $hold_margin || $electrical > 0
                  || [llength $bare_ports] > 0 || [llength $clock_nets] > 0 || [llength $feed_misses] > 0}]
puts [format "ECO: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance misses, %d bare output ports, %d clock nets over the slew limit, %d clock drivers on poorly fed rails, %s" \
  $setup_worst $hold_worst $electrical [llength $bare_ports] [llength $clock_nets] [llength $feed_misses] \
  [expr {$repair ? "repairing" : "nothing to repair"}]]

# In top-route-12, 30 of 15,021 clock pins read up to 75.3 ps at TT
# against sign-off's 60 ps, on leaves such as one BUFx12f that drove 21
# sinks over 11 by 37 um. The driver of such a net gets a twin on the same
# inputs, placed among the half of the sinks farther from it, which the
# twin takes over. Both halves stay at the same depth of the tree.
proc top_split_clock_net {block net index} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} {
    puts "ECO clock: [$net getName] is driven by a port, left as it is"
    return 0
  }
  set inst [$driver getInst]
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    puts "ECO clock: [$net getName] has [llength $sinks] sink, left as it is"
    return 0
  }
  set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]

  set twin [odb::dbInst_create $block [$inst getMaster] "eco_clock_twin_$index"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $block "eco_clock_twin_net_$index"]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink distance iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  puts "ECO clock: [$net getName] split, [llength $far] of [llength $sinks] sinks to eco_clock_twin_$index"
  return 1
}

# repair_timing -hold can leave endpoints that it does not touch
# (RSZ-0064): in top-route-12's ECO, scan_in[32] into a slice register's
# SI kept -15.6 ps at FF through two ECO runs, on a path of one buffer
# from the port. Each endpoint still under the margin at either corner
# gets an HB2xp67 delay cell ahead of its pin, one a round, while its
# setup slack stays over 60 ps. The cells are placed at the pin and
# legalised with the rest. A scan-in pin (SI) is held to scan_margin
# where that is larger. Returns the number of cells added.
proc top_hold_delay_cells {margin rounds {scan_margin 0.0}} {
  set cell [lindex [get_lib_cells HB2xp67_ASAP7_75t_L] 0]
  if {$cell eq ""} { error "no HB2xp67_ASAP7_75t_L in the libraries" }
  unset_dont_use $cell
  set setup_floor 60.0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # The path ends are read out first: a slack query or an insertion
    # frees them.
    set found {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max [expr {max($margin, $scan_margin)}]] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {$slack >= $margin && ![string match */SI $name]} continue
      lappend found [list $name $slack]
    }
    set done 0
    foreach entry $found {
      lassign $entry name hold
      if {[llength [get_ports -quiet $name]]} {
        puts [format "hold delay cell: output port %s at %.1f ps left" $name $hold]
        continue
      }
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_floor} {
        puts [format "hold delay cell: %s at %.1f ps left, setup slack %.1f ps" $name $hold $setup]
        continue
      }
      set pin [get_pins $name]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set origin [$inst getLocation]
      set x [expr {double([lindex $origin 0]) / $dbu}]
      set y [expr {double([lindex $origin 1]) / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -location [list $x $y] -buffer_name eco_hold_${round}_$done -net_name eco_hold_net_${round}_$done
      incr done
    }
    puts "hold delay cells, round $round: $done added"
    incr added $done
    if {$done == 0} break
  }
  set_dont_use $cell
  return $added
}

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
  set index 0
  foreach name $clock_nets {
    incr index [top_split_clock_net $block [$block findNet $name] $index]
  }
  # Clock drivers leave poorly fed rails ahead of the timing repair, which
  # then sees them where they will stand.
  puts "ECO: [top_feed_move $block $feed_misses] clock drivers moved to well-fed rails"
  global_connect

  # The resizer estimates wires and misses some extracted slews, which
  # read up to 24 ps over the 320 ps limit at FF, so it works to a margin.
  if {$electrical > 0 || [llength $bare_ports] > 0} {
    top_repair_design -slew_margin 15 -cap_margin 10
  }
  # New and resized cells' nets have no extracted wires in this session
  # (EST-0027), so the resizer's slack is optimistic: in top-route-12 its
  # own estimate ended at +0.6 ps and the routed, extracted top read
  # -10.2 ps. It repairs to a setup margin of 15 ps.
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
  }
  top_repair_hold $hold_margin
  puts "ECO: [top_hold_delay_cells $hold_margin 3] hold delay cells where hold repair left endpoints"
  # The functional SDC holds scan_en low, so no stage sees hold from
  # scan_en, which shift mode times: top-route-12's sign-off found it
  # 25.7 ps short at FF into the distributor's word registers, whose
  # clock follows the word gate and arrives 60 ps after the port's
  # reference. With scan_en free and its setup paths set aside (shift mode
  # gives them 10 ns, and functional mode holds the pin constant), its
  # hold misses get delay cells too. The route session reads the SDC
  # again.
  # The route after this repair takes up every wire, clock wires too, and
  # moves the arrival of each clock leaf against its neighbours: in
  # top-route-13 the ECO left every hold path at +6 ps or more on its own
  # estimate, and the routed, extracted top read -4.6 ps at FF on four
  # scan hops (a register's output straight into the next register's SI)
  # between clock leaves. Scan-in pins, whose paths have nanoseconds of
  # setup slack, are therefore held to a wider margin.
  set scan_margin [expr {[info exists ::env(TOP_ECO_SCAN_HOLD_MARGIN)] ? $::env(TOP_ECO_SCAN_HOLD_MARGIN) : 14.0}]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  puts "ECO: [top_hold_delay_cells $hold_margin 6 $scan_margin] hold delay cells with scan_en free, scan-in pins to $scan_margin ps"
  top_legalize
  check_placement -verbose
  # Legalisation can put a clock twin or a moved driver on a poorly fed
  # rail: one more move and legalisation, and what is left is listed for
  # sign-off's IR check to judge.
  set late [top_feed_misses $block]
  if {[llength $late]} {
    puts "ECO: [top_feed_move $block $late] clock drivers moved to well-fed rails after legalisation"
    top_legalize
    check_placement -verbose
  }
  set left [top_feed_misses $block]
  foreach miss $left {
    puts [format "WARNING: rail feed: %s left at %.2f um" [[lindex $miss 0] getName] [lindex $miss 1]]
  }
  puts "ECO: [llength $left] clock drivers on poorly fed rails after legalisation"

  # Wires of every net on a changed cell, and of the split clock nets,
  # are taken up and routed again.
  set touched [dict create]
  foreach name $clock_nets {
    dict set touched $name [$block findNet $name]
  }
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
