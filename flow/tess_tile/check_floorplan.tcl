# ============================================================================
# check_floorplan.tcl
# Placed tile held to its floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_util    58.0
set util_tolerance 5.0
set target_aspect  1.5
set chains         4
set top_layer      M6
set pin_layers     {M2 M3 M4 M5 M6}

set database [expr {[info exists ::env(TILE_CHECK_DB)] ? $::env(TILE_CHECK_DB) : "$::env(TILE_DB)/7_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set width   [$die dx]
set height  [$die dy]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
set aspect  [expr {double($height) / $width}]
verdict outline [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
  "box [um $width] x [um $height] um, aspect [format %.3f $aspect]"

proc in_notch {x1 y1 x2 y2} {
  return [expr {$x2 > $::notch_x && $y1 < $::notch_y}]
}

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders "row [$row getName]" }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders "cell [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { lappend intruders "strap of [$net getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders "wire of [$net getName]" }
  }
}
verdict notch [expr {[llength $intruders] == 0}] \
  "[um [expr {[$die xMax] - $notch_x}]] x [um [expr {$notch_y - [$die yMin]}]] um, [llength $intruders] objects inside [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set util [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]
verdict utilization [expr {$unplaced == 0 && abs($util - $target_util) <= $util_tolerance}] \
  [format "%.1f %% of %.0f um2 of rows (target %.0f +- %.0f), %d unplaced" $util [expr {$row_area / $dbu / $dbu}] $target_util $util_tolerance $unplaced]

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name (no pin)"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_layer} { lappend misplaced "$name on $layer" }
        continue
      }
      incr signal_pins
      set on_side [expr {[$box xMax] == $notch_x && [$box yMax] <= $notch_y}]
      set on_top  [expr {[$box yMin] == $notch_y && [$box xMin] >= $notch_x}]
      if {!($on_side || $on_top)} { lappend misplaced "$name at [um [$box xMin]] [um [$box yMin]]" }
      if {$layer ni $pin_layers} { lappend misplaced "$name on $layer" }
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins on the notch edges, supplies on $top_layer, [llength $misplaced] off [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_layer [expr {[info exists ::env(TILE_TOP_LAYER)] ? $::env(TILE_TOP_LAYER) : "unset"}]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} continue
      if {[$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] on [$layer getName]" }
    }
  }
}
set block_level [$block getMaxRoutingLayer]
verdict layers [expr {$flow_layer eq $top_layer && $block_level == $top_level && [llength $above] == 0}] \
  "flow top layer $flow_layer, database top level $block_level, [llength $above] shapes above $top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The loads reached from a net through buffers: SI pins and output ports.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $iterm]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}

# Every input pin reached from a net through buffers.
proc buffered_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set on_chain [dict create]
set lengths {}
set broken {}
for {set c 0} {$c < $chains} {incr c} {
  set input [$block findBTerm "scan_in\[$c\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { lappend broken "scan_in\[$c\] unconnected"; lappend lengths 0; continue }
  set net [$input getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { lappend broken "chain $c forks or stops after $length flops"; break }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$c\]"} { lappend broken "chain $c ends at [$load getName]" }
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain [$flop getName]]} { lappend broken "chain $c loops at [$flop getName]"; break }
    dict set on_chain [$flop getName] $c
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { lappend broken "chain $c stops at [$flop getName]"; break }
  }
  lappend lengths $length
}

set off_chain 0
set plain 0
set enable_net [[$block findBTerm scan_en] getNet]
set enable_reach [dict create]
foreach iterm [buffered_loads $enable_net] { dict set enable_reach $iterm 1 }
set no_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {![string match SDFH* $master]} continue
  if {![dict exists $on_chain [$inst getName]]} { incr off_chain }
  if {![dict exists $enable_reach [$inst findITerm SE]]} { incr no_enable }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan [expr {![llength $broken] && !$off_chain && !$plain && !$no_enable && $spread <= 1 && [tcl::mathfunc::min {*}$lengths] > 0}] \
  "chains $lengths, $off_chain scan flops off chain, $plain plain flops, $no_enable SE pins off scan_en [lrange $broken 0 3]"

if {$failures} {
  error "$failures floorplan checks failed on $database"
}
puts "all floorplan checks passed on $database"
