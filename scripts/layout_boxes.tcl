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

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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
