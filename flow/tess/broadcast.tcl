# ============================================================================
# broadcast.tcl
# Patch broadcast buffered once in each pocket
# ============================================================================

# The distributor's handoff word and tag reach all eight tiles. Repair
# strings buffers along such a net wherever its Steiner points fall, and
# in top-route-10 they fell into the notches, whose nets then ran east and
# west over the tiles' bodies on the few tracks that the tiles leave free
# (y 217 um, over tiles 1 and 2). Each bit instead gets one buffer in the
# spine of each pocket, which drives the four tiles and slices there.
proc pocket_broadcast {net_name pockets cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} { error "pocket_broadcast: no net $net_name" }

  # Buffers that placement hung on the net go first, as a list, since
  # remove_buffers without one strips every buffer.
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
  # The driver keeps its pin, but the net that joins it to the loads
  # afterwards may be one of the removed buffers' nets, under its name.
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { error "pocket_broadcast: $net_name has no driver" }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  set net_name [[$driver getNet] getName]

  # The tiles' pins lie on the L's edge, just outside the notch.
  set margin [expr {5 * $dbu}]
  set made 0
  foreach {name box} $pockets {
    lassign $box x0 y0 x1 y1
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
      if {$x >= $x0 - $margin && $x <= $x1 + $margin} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set label "${name}_[regsub -all {[^A-Za-z0-9]} $net_name _]"
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $loads -location $location \
      -buffer_name $label -net_name "${label}_net"
    incr made
  }
  return $made
}
