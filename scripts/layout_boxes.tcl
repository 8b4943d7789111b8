# ============================================================================
# layout_boxes.tcl
# Writes die, instance and pin boxes for a picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc microns {box scale} {
  return [format "%.3f %.3f %.3f %.3f" \
            [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
            [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

puts $out "die [microns [$block getDieArea] $scale]"

# A block whose abstract marks its outline with OVERLAP obstructions is
# drawn by those, so that an L shows as an L.
proc overlap_boxes {inst scale} {
  set lines {}
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "OVERLAP"} {
      continue
    }
    set xs {}
    set ys {}
    foreach x [list [$obstruction xMin] [$obstruction xMax]] y [list [$obstruction yMin] [$obstruction yMax]] {
      lappend xs [expr {$orient in {MY R180} ? [$box xMax] - $x : [$box xMin] + $x}]
      lappend ys [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
    }
    lassign [lsort -integer $xs] x0 x1
    lassign [lsort -integer $ys] y0 y1
    lappend lines [format "cell %.3f %.3f %.3f %.3f macro" \
                     [expr {$x0 / double($scale)}] [expr {$y0 / double($scale)}] \
                     [expr {$x1 / double($scale)}] [expr {$y1 / double($scale)}]]
  }
  if {![llength $lines] || $orient ni {R0 MY MX R180}} {
    return {}
  }
  return $lines
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set outline [overlap_boxes $inst $scale]
    if {[llength $outline]} {
      puts $out [join $outline \n]
      continue
    }
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "*ENDCAP*" [$master getName]]} {
    set kind tap
  } else {
    set kind [lindex [split [$inst getName] "./"] 0]
    if {![string match "u_*" $kind] && ![string match "g_*" $kind]} {
      set kind logic
    }
  }
  puts $out "cell [microns [$inst getBBox] $scale] $kind"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [microns $box $scale]"
    }
  }
}
close $out
