# ============================================================================
# fanout_tree.tcl
# Placed buffer tree for a high-fanout net
# ============================================================================

proc fanout_tree_bins {pins size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($size * $dbu)}]
  set bins [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend bins "[expr {$x / $step}],[expr {$y / $step}]" [list $pin $x $y]
  }
  return $bins
}

proc fanout_tree_level {net_name sinks size cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inputs {}
  set index 0
  dict for {key members} [fanout_tree_bins $sinks $size] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    set name "${prefix}_$index"
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
      -location $location -buffer_name $name -net_name "${name}_net"
    # insert_buffer may add a suffix to the name, so the buffer is found
    # as the new driver of the first load.
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend inputs {*}[get_pins "[[$iterm getInst] getName]/A"] }
    }
    incr index
  }
  return $inputs
}

# Leaves serve square bins of sinks, trunks bins four times as wide, and
# one root sits at the driver. repair_design alone strings buffers along
# such a net, which cost a 3,000-pin enable more than 300 ps.
proc fanout_tree {args} {
  array set option {-net "" -leaf_cell BUFx4_ASAP7_75t_L -trunk_cell BUFx12f_ASAP7_75t_L -bin 8.0}
  array set option $args
  set block [ord::get_db_block]
  set net [$block findNet $option(-net)]
  if {$net eq "NULL"} { error "fanout_tree: no net $option(-net)" }

  # Buffers that placement already hung on the net go first. remove_buffers
  # strips every buffer of the design when it is given none, so it is only
  # called with a list.
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend buffers [get_cells [$inst getName]]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  puts "fanout_tree: [llength $buffers] buffers removed from $option(-net)"
  if {[llength $buffers]} { remove_buffers {*}$buffers }

  set sinks [get_pins -of_objects [get_nets $option(-net)] -filter "direction == input"]
  set leaves [fanout_tree_level $option(-net) $sinks $option(-bin) $option(-leaf_cell) "$option(-net)_leaf"]
  set trunks [fanout_tree_level $option(-net) $leaves [expr {4 * $option(-bin)}] $option(-trunk_cell) "$option(-net)_trunk"]

  # One root next to the port or driver
  set driver_box ""
  foreach bterm [$net getBTerms] { set driver_box [$bterm getBBox] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_box [[$iterm getInst] getBBox] }
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $option(-trunk_cell) -net $option(-net) -load_pins $trunks \
    -location [list [expr {[$driver_box xCenter] / double($dbu)}] [expr {[$driver_box yCenter] / double($dbu)}]] \
    -buffer_name "$option(-net)_root" -net_name "$option(-net)_root_net"
  return [expr {[llength $leaves] + [llength $trunks] + 1}]
}
