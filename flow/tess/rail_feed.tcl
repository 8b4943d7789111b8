# ============================================================================
# rail_feed.tcl
# Clock drivers on poorly fed stretches of the standard-cell rails
# ============================================================================

# The M1 and M2 rails of a row are fed from the grid only where an M5
# strap of the same net crosses them (the M2 to M5 connection of
# grid.tcl). Straps stand every 5.4 um, so a cell in the open mesh is at
# most 2.7 um from a feed on either side. Beside a macro halo the straps
# stop short, and a row runs on from its last feed as a stub fed from one
# side only. Sign-off's static IR of top-route-13 before its ECO put its
# worst VDD drop (14.2 mV, 2.03%) on three BUFx12f and five BUFx4 clock
# buffers of the bank chains stacked at x = 330.6 um, on a stub of 5.2 um
# between tile 7's halo and the first strap, and its worst VSS drop
# (12.1 mV, 1.73%) on the rows under bank 4's halo, whose straps end at
# 168.8 um, where two BUFx12f of bank chains stood 3.4 um past the last
# feed of a stub. The next squares read 9.7 mV and less.
#
# A cell's feed length on one rail is the rail resistance to the grid in
# um of rail: d on a stub at a distance d past its last feed, and
# a*b/(a+b) between two feeds a and b um away; 1.35 um at most in the open
# mesh. A clock driver, whose current is the largest and flows every
# cycle, on a rail whose feed length exceeds TOP_FEED_LIMIT (2 um) is moved
# to the nearest site within 5.4 um of rows and 10 um of row on which both
# rails have a feed length of at most 1 um, at least 1.5 um from any other
# cell that this moves, and then legalised with the rest of the ECO.

set ::top_feed_limit  2.0
set ::top_feed_target 1.0

# Feeds of each rail: for each supply net, its M2 follow-pin boxes, and
# for each box the sorted x of the M5 straps of the same net that cross it.
proc top_feed_build {block} {
  set ::top_feed_rails [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "rail feed: no net $name" }
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq "M5"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $rails] || ![llength $straps]} { error "rail feed: $name has no M2 rails or no M5 straps" }
    # Rails are kept by the y of their centre line, the row edge.
    set entries [dict create]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set feeds {}
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $rx0 && $sx1 <= $rx1 && $sy0 <= $ry0 && $sy1 >= $ry1} {
          lappend feeds [expr {($sx0 + $sx1) / 2}]
        }
      }
      dict lappend entries [expr {($ry0 + $ry1) / 2}] [list $rx0 $rx1 [lsort -integer $feeds]]
    }
    dict set ::top_feed_rails $name $entries
  }
}

# Feed length in um of the rail of NET on the row edge at Y, at X (dbu);
# empty where that edge has no rail of the net
proc top_feed_rail_length {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rails [dict get $::top_feed_rails $net]
  if {![dict exists $rails $y]} { return "" }
  foreach entry [dict get $rails $y] {
    lassign $entry rx0 rx1 feeds
    if {$x < $rx0 || $x > $rx1} continue
    if {![llength $feeds]} { return 1e9 }
    set first [lindex $feeds 0]
    set last  [lindex $feeds end]
    if {$x <= $first} { return [expr {double($first - $x) / $dbu}] }
    if {$x >= $last}  { return [expr {double($x - $last) / $dbu}] }
    set a $first
    foreach feed $feeds {
      if {$feed >= $x} {
        set b $feed
        break
      }
      set a $feed
    }
    set a [expr {double($x - $a) / $dbu}]
    set b [expr {double($b - $x) / $dbu}]
    if {$a + $b == 0} { return 0.0 }
    return [expr {$a * $b / ($a + $b)}]
  }
  return ""
}

# Worse feed length of a cell's two rails, with its box at x0..x1, y0..y1;
# empty where a row edge has no rail of either net.
proc top_feed_length {x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set worst -1
  foreach y [list $y0 $y1] {
    set found 0
    foreach net {VDD VSS} {
      set length [top_feed_rail_length $net $x $y]
      if {$length eq ""} continue
      set found 1
      set worst [expr {max($worst, $length)}]
    }
    if {!$found} { return "" }
  }
  return $worst
}

# Instances that drive a clock net: buffers, inverters and clock gates
proc top_feed_clock_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend drivers $inst
        break
      }
    }
  }
  return $drivers
}

# Clock drivers over the limit, as {inst length}
proc top_feed_misses {block} {
  set misses {}
  foreach inst [top_feed_clock_drivers $block] {
    set box [$inst getBBox]
    set length [top_feed_length [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$length eq ""} { error "rail feed: [$inst getName] stands on no rail" }
    if {$length > $::top_feed_limit} { lappend misses [list $inst $length] }
  }
  return $misses
}

# Moves each miss to its nearest well-fed site. Returns the number moved;
# a miss with no such site is an error.
proc top_feed_move {block misses} {
  set dbu [$block getDbUnitsPerMicron]
  set reach_y [expr {round(5.4 * $dbu)}]
  set reach_x [expr {round(10.0 * $dbu)}]
  set apart_x [expr {round(1.5 * $dbu)}]
  set apart_y [expr {round(0.6 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set chosen {}
  set moved 0
  foreach miss $misses {
    lassign $miss inst length
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    set best_cost 1e30
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1 site orient
      if {$ry1 - $ry0 != $height || abs($ry0 - $y) > $reach_y} continue
      set dy [expr {abs($ry0 - $y)}]
      set step [expr {4 * $site}]
      set start [expr {$rx0 + max(0, ($x - $reach_x - $rx0) / $step) * $step}]
      for {set cx $start} {$cx + $width <= $rx1 && $cx <= $x + $reach_x} {incr cx $step} {
        set cost [expr {abs($cx - $x) + $dy}]
        if {$cost >= $best_cost} continue
        set clash 0
        foreach taken $chosen {
          if {abs([lindex $taken 0] - $cx) < $apart_x && abs([lindex $taken 1] - $ry0) < $apart_y} {
            set clash 1
            break
          }
        }
        if {$clash} continue
        set here [top_feed_length $cx $ry0 [expr {$cx + $width}] $ry1]
        if {$here eq "" || $here > $::top_feed_target} continue
        set best [list $cx $ry0 $orient $here]
        set best_cost $cost
      }
    }
    if {$best eq ""} { error "rail feed: no well-fed site within reach of [$inst getName]" }
    lassign $best cx cy orient here
    puts [format "rail feed: %s (%s) from (%.3f, %.3f) at %.2f um to (%.3f, %.3f) at %.2f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $length [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $here]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lappend chosen [list $cx $cy]
    incr moved
  }
  return $moved
}
